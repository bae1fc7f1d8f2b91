#!/bin/bash
# The register-port unit testbench on damaged copies of the register block, each of which must fail with
# its own message. Exits non-zero when a copy passes, fails otherwise, or cannot be made.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_axi_regs_fails}
cd "$root"

passed=0
failed=0

# NAME CHANGE MESSAGE: CHANGE is a patch file, or a sed expression that must alter vd_axi_regs.sv
damaged() {
  local name=$1 change=$2 message=$3
  local work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  if [ -f "$change" ]; then
    patch -s -d "$work" -p1 < "$change" || { echo "FAIL $name: $change does not apply"; failed=$((failed + 1)); return; }
  else
    sed -i "$change" "$work/rtl/vd_axi_regs.sv"
  fi
  if cmp -s rtl/vd_axi_regs.sv "$work/rtl/vd_axi_regs.sv"; then
    echo "FAIL $name: the change left vd_axi_regs.sv as it was"
    failed=$((failed + 1))
    return
  fi
  RTL_DIR=$work/rtl BUILD_DIR=$work/unit DECODER_SIZES=8 SEEDS=1 sh tests/unit/run_axi_regs_unit.sh > "$work/run.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "FAIL 8 decoders" "$work/run.log" && grep -q -- "$message" "$work/unit/unit_8/seed_1.log"; then
    echo "PASS $name: fails with '$(grep -m 1 -- "$message" "$work/unit/unit_8/seed_1.log")'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, '$message' not found; see $work/run.log"
    failed=$((failed + 1))
  fi
}

# release 1.2: CONTROL[1] sends nothing
damaged release_1_2 tests/faults/release_1_2_registers.patch \
  "CONTROL write 00000002 (plain): margin_clear in 0 core cycles, expected exactly one"

# MARGIN_CLEAR taken from any CONTROL write
damaged bit_1_ignored 's/assign margin_clear_all = hit_control & write_data\[1\];/assign margin_clear_all = hit_control;/' \
  "CONTROL write 00000001 (plain): margin_clear .* in 1 core cycles, expected none"

# MARGIN_CLEAR taken from a write to any register
damaged any_register 's/assign margin_clear_all = hit_control & write_data\[1\];/assign margin_clear_all = write_data[1];/' \
  "CLOCK_GATE write ffffffff (plain): margin_clear .* expected none"

# MARGIN_CLEAR reaches decoder 0 alone
damaged first_decoder_only 's/decoder_selected | {DECODERS{hit_control}}/decoder_selected/' \
  "CONTROL write 00000002 (plain): margin_clear 01, expected ff"

# a MARGIN write selects every decoder
damaged margin_every_decoder 's/decoder_selected | {DECODERS{hit_control}}/decoder_selected | {DECODERS{hit_control | hit_margin}}/' \
  "MARGIN [0-9] write [0-9a-f]* (plain): margin_clear ff, expected"

# the command lasts the whole axi_clk cycle, two core cycles
damaged two_core_cycles 's/margin_clear <= command_start & command == COMMAND_MARGIN/margin_clear <= command_valid \& command == COMMAND_MARGIN/' \
  "margin_clear in 2 core cycles, expected exactly one"

# MARGIN_CLEAR also sets ENABLE
damaged enable_from_bit_1 's/control_enable <= write_data\[0\];/control_enable <= write_data[0] | write_data[1];/' \
  "CONTROL write 00000002 (plain): enable 1, expected 0"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
