#!/usr/bin/env bash
# eqcheck of the netlist of the RTL against a patched copy of the RTL, from reset
# usage: tools/mutant_proof.sh WORK_DIR THREADS TOP SRAM NETLIST STAGES PATCH HINTS [-define NAME].. RTL_FILES..
# eqcheck refuses paths through links and inputs in its working folder, so WORK_DIR is a real
# path and the inputs go one folder below it.
set -euo pipefail

work=$1
threads=$2
top=$3
sram=$4
netlist=$5
stages=$6
patch_file=$7
hints=$8
shift 8
root=$(pwd -P)
platform=$FLOW_HOME/platforms/ihp-sg13g2
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$platform/lib/${sram}_slow_1p08V_125C.lib
defines=()
while [ "${1:-}" = "-define" ]; do
    defines+=("-D" "$2")
    shift 2
done

rm -rf "$work"
mkdir -p "$work/inputs/copy"
cp -r "$root/rtl" "$work/inputs/copy/"
patch -p1 -d "$work/inputs/copy" < "$patch_file" > "$work/patch.log"
cp "$netlist" "$work/inputs/netlist.v"
cp -r "$stages" "$work/inputs/stages"
cp "$hints" "$work/inputs/hints.lec"
sources=()
for file in "$@"; do
    sources+=("$work/inputs/copy/$file")
done

# The patched copy is the golden (design A of the hints).
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" --threads "$threads" \
    ${defines[@]+"${defines[@]}"} --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" \
    "${sources[@]}" > "$work/reference.log" 2>&1

# Registers are free and both designs start from a reset, because a mutant can differ in states
# that no run reaches. Functional mode holds scan_en and test_mode low, as in equivalence.sh.
# A proof that holds takes under a minute. On a mutant that changes the reports eqcheck traced
# the difference after 4 to 8 minutes at 7 or 8 threads, so MUTANT_BUDGET gives such runs more.
budget=${MUTANT_BUDGET:-300}
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
mode: reset
reset: {rst_n: 0}
reset_cycles: 3
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['inputs/stages', 'inputs/hints.lec']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
trace_vcd: 'difference.vcd'
JOB

cd "$work"
status=0
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -v 'the search is at work' eqcheck.log | tail -n 12
if [ "$status" -ne 0 ]; then
    echo "mutant proof: eqcheck ended with $status after $seconds s (only 0 is a proof), see $work/eqcheck.log"
    exit 1
fi
echo "mutant proof: the netlist is equal to the RTL with $(basename "$patch_file") from reset, in $seconds s"
