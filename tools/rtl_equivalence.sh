#!/usr/bin/env bash
# eqcheck of a synthesized netlist against the RTL of another commit, in functional mode
# usage: tools/rtl_equivalence.sh WORK_DIR TOP SRAM NETLIST STAGES RTL_FILES..
# The RTL files are paths below the project's root, such as a commit's RTL extracted into build/.
# Synthesis keeps scan_out as a port tied low, so a copy of the netlist without it goes to
# tools/equivalence.sh, which takes scan_out off the reference too.
set -euo pipefail

work=$1
top=$2
sram=$3
netlist=$4
stages=$5
shift 5

copy="$work.netlist.v"
mkdir -p "$(dirname "$copy")"
sed -e 's/, scan_out);/);/' -e 's/^\( *\)output \(\[7:0\] scan_out;\)/\1wire \2/' "$netlist" > "$copy"
if grep -q '^ *output .*scan_out' "$copy"; then
    echo "rtl-equivalence: scan_out is still a port of the netlist copy"
    exit 1
fi

"$(dirname "$0")/equivalence.sh" "$work" "$top" "$sram" "$copy" "$stages" "$@"
echo "rtl-equivalence: the synthesized $top proved equal to the RTL of ${1%/rtl/*}"
