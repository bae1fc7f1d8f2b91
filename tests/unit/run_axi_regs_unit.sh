#!/bin/sh
# Register-port unit testbench, at 3 and 8 decoders unless DECODER_SIZES names others; exits non-zero on any failure.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_axi_regs}
rtl=${RTL_DIR:-$root/rtl}

sources="$rtl/vd_pkg.sv $root/model/vd_model_pkg.sv $rtl/vd_axi_regs.sv $root/tests/unit/vd_axi_regs_tb.sv"

passed=0
failed=0
for decoders in ${DECODER_SIZES:-3 8}; do
  out=$build/unit_$decoders
  mkdir -p "$out"
  verilator --binary --timing -j 3 --timescale 1ns/1ps --assert --x-assign unique --x-initial unique \
    -Wno-lint -Wno-style --top-module vd_axi_regs_tb -GDECODERS="$decoders" \
    --Mdir "$out/obj" -o vd_axi_regs_tb $sources > "$out/build.log" 2>&1 || {
      echo "build failed at $decoders decoders, see $out/build.log"
      exit 1
    }
  for seed in ${SEEDS:-1 2}; do
    log=$out/seed_$seed.log
    if "$out/obj/vd_axi_regs_tb" +verilator+rand+reset+2 +verilator+seed+7 +seed="$seed" > "$log" 2>&1 \
        && grep -q "^1 passed, 0 failed" "$log"; then
      passed=$((passed + 1))
      echo "PASS $decoders decoders seed $seed: $(grep 'transfers' "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL $decoders decoders seed $seed, see $log"
      grep -m 5 "^ERROR\|Assertion\|%Error" "$log" || tail -5 "$log"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
