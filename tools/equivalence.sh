#!/usr/bin/env bash
# eqcheck of the placed netlist against the RTL, in functional mode
# usage: tools/equivalence.sh WORK_DIR TOP SRAM NETLIST STAGES [-define NAME].. RTL_FILES..
# eqcheck refuses paths through links and inputs in its working folder, so WORK_DIR is a real
# path and the inputs go one folder below it.
set -euo pipefail

work=$1
top=$2
sram=$3
netlist=$4
stages=$5
shift 5
root=$(pwd -P)
platform=$FLOW_HOME/platforms/ihp-sg13g2
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$platform/lib/${sram}_slow_1p08V_125C.lib
defines=()
while [ "${1:-}" = "-define" ]; do
    defines+=("-D" "$2")
    shift 2
done
sources=()
for file in "$@"; do
    sources+=("$root/$file")
done

rm -rf "$work"
mkdir -p "$work/inputs"
cp "$netlist" "$work/inputs/netlist.v"
cp -r "$stages" "$work/inputs/stages"

# The RTL ties scan_out low and the layout drives it from the chains: it is left out of both.
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --threads 8 ${defines[@]+"${defines[@]}"} --findings "$work/inputs/findings.txt" \
    -o "$work/inputs/reference.v" \
    "${sources[@]}" > "$work/reference.log" 2>&1

# Functional mode holds scan_en and test_mode low. test_mode would also move the reset bypass,
# whose mux synthesis builds of gates, and eqcheck's pulse rule refuses that.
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
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -n 20 eqcheck.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck ended with $status (only 0 is a proof), see $work/eqcheck.log"
    exit 1
fi
echo "equivalence: placed netlist proved equal to the RTL, scan_en and test_mode held low"
