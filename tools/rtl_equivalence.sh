#!/usr/bin/env bash
# eqcheck of a synthesized netlist against the RTL of another commit, in functional mode
# usage: tools/rtl_equivalence.sh WORK_DIR NETLIST STAGES TOP SRAM GOLDEN_DIR RTL_FILES..
# RTL_FILES are relative to GOLDEN_DIR. The netlist comes from the head's RTL, so the proof says
# that the head builds the same logic as the golden RTL.
set -euo pipefail

work=$1
netlist=$2
stages=$3
top=$4
sram=$5
golden=$6
shift 6
platform=$FLOW_HOME/platforms/ihp-sg13g2
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$platform/lib/${sram}_slow_1p08V_125C.lib

rm -rf "$work"
mkdir -p "$work/inputs"
work=$(cd "$work" && pwd -P)
cp -r "$stages" "$work/inputs/stages"

# scan_out is tied low in the RTL and driven by the chains in layout: out of both sides
sed -e 's/, scan_out);/);/' -e 's/^\( *\)output \(\[7:0\] scan_out;\)/\1wire \2/' "$netlist" > "$work/inputs/netlist.v"
if grep -q '^ *output .*scan_out' "$work/inputs/netlist.v"; then
    echo "rtl-equivalence: scan_out is still a port of the netlist copy"
    exit 1
fi

(cd "$golden" && gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --threads 4 --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" "$@") \
    > "$work/reference.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['inputs/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -n 5 eqcheck.log
if [ "$status" -ne 0 ]; then
    echo "rtl-equivalence: eqcheck ended with $status (only 0 is a proof), see $work/eqcheck.log"
    exit 1
fi
echo "rtl-equivalence: netlist proved equal to the RTL in $golden, scan_en and test_mode held low"
