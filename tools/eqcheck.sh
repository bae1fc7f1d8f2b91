#!/usr/bin/env bash
# tools/eqcheck.sh WORK_DIR NETLIST STAGES_DIR DECODERS|rtl [scan] -- RTL..
set -euo pipefail

work=$1 netlist=$2 stages=$3 decoders=$4
shift 4
scan=0
if [ "${1:-}" = scan ]; then scan=1; shift; fi
[ "${1:-}" = -- ] && shift
top=liskeard_vd

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in RVT LVT SLVT; do
    libs+=("$nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
           "$nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
libs+=("$nldm/fakeregfile_128x64.lib" "$nldm/fakeregfile_64x64.lib" "$nldm/fakeregfile_32x46.lib")

# reference from the RTL
ref_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.found")
if [ "$decoders" != rtl ]; then ref_options+=(-G "DECODERS=$decoders"); fi
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
# scan_out is driven by the chains, which the RTL lacks
if [ "$scan" = 1 ]; then ref_options+=(--remove-port scan_out); fi
TMPDIR=/tmp gatesyn ref "${ref_options[@]}" "$@" > "$work/ref.log" 2>&1

# netlist, with scan_out turned into a wire where the chains drive it
if [ "$scan" = 1 ]; then
    python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+liskeard_vd\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("eqcheck.sh: no single scan_out declaration in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON
else
    cp "$netlist" "$work/in/net.v"
fi
if [ -d "$stages" ]; then cp -r "$stages" "$work/in/stages"; fi

# an x in the RTL may take any value that serves
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then golden_x=dont_care; fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
    printf "'%s']\n" "${libs[-1]}"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'axi_clk']"
    # two clocks: glitches and crossings are left to timing and to sign-off's crossing check
    echo "control_rule: off"
    if [ "$scan" = 1 ]; then echo "constants: {scan_en: 0}"; fi
    if [ -d "$work/in/stages" ]; then echo "hints: ['in/stages']"; fi
    echo "report_json: 'report.json'"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h "Verdict:" eqcheck.log || true
exit $status
