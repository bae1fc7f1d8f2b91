#!/bin/sh
# Decoder unit testbench, at 3 and 6 decoders unless DECODER_SIZES names others; exits non-zero on any failure.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_decoder}
rtl=${RTL_DIR:-$root/rtl}
gate="$root/rtl/vd_clock_gate.sv $root/model/cells/ICGx1_ASAP7_75t_R.v"
if [ ! -f "$root/rtl/vd_clock_gate.sv" ]; then
  gate=$build/scratch/vd_clock_gate.sv
fi

sources="$rtl/vd_pkg.sv $root/model/vd_model_pkg.sv $gate
  $rtl/vd_decoder.sv $rtl/vd_branch_metric.sv $rtl/vd_acs.sv
  $rtl/vd_traceback.sv $rtl/vd_reslice.sv $rtl/vd_margin_monitor.sv
  $rtl/vd_ring_ram.sv $rtl/vd_survivor_ram.sv $rtl/vd_reverse_ram.sv
  $root/model/macros/fakeregfile_128x64.v $root/model/macros/fakeregfile_64x64.v
  $root/model/macros/fakeregfile_32x46.v $root/tests/unit/vd_decoder_tb.sv"

default_runs="noise=0 gap=0 gating=0 seed=1
noise=15 gap=30 gating=1 seed=2
noise=40 gap=10 gating=1 early=1 seed=3
noise=60 gap=0 gating=0 seed=4
noise=30 gap=50 gating=1 slow=6 seed=5
zero=1 gap=20 gating=1 early=1 seed=6
constant=1 gap=0 gating=1 seed=7"

passed=0
failed=0
for decoders in ${DECODER_SIZES:-3 6}; do
  out=$build/unit_$decoders
  mkdir -p "$out"
  verilator --binary --timing -j 3 --timescale 1ns/1ps --assert --x-assign unique --x-initial unique \
    -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module vd_decoder_tb -GDECODERS="$decoders" \
    --Mdir "$out/obj" -o vd_decoder_tb $sources > "$out/build.log" 2>&1 || {
      echo "build failed at $decoders decoders, see $out/build.log"
      exit 1
    }
  echo "${RUNS:-$default_runs}" | tr ';' '\n' > "$out/runs.txt"
  while read -r run; do
    [ -n "$run" ] || continue
    name=$(echo "$run" | tr ' =' '_-')
    # shellcheck disable=SC2046
    if "$out/obj/vd_decoder_tb" +verilator+rand+reset+2 +verilator+seed+7 $(printf '+%s ' $run) \
        > "$out/$name.log" 2>&1 && grep -q "^1 passed, 0 failed" "$out/$name.log"; then
      passed=$((passed + 1))
      echo "PASS $decoders decoders $run: $(grep 'symbols checked' "$out/$name.log")"
    else
      failed=$((failed + 1))
      echo "FAIL $decoders decoders $run, see $out/$name.log"
    fi
  done < "$out/runs.txt"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
