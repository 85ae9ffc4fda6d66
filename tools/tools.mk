# Commands of the tools behind the Makefile

THREADS := 8

# synthesis: tools/synth.tcl OUT_DIR TOP SRAM SDC [-define NAME].. RTL_FILES..
SYNTHESIS = gatesyn tools/synth.tcl

# layout stages: one Tcl script each, in OpenROAD's commands
LAYOUT = laypnr -exit

# Messages that a constraint matched nothing, in synthesis and layout logs
NO_MATCH_PATTERN = \[SDC-002\].*(nothing is named|names nothing)|STA-0(349|363|364|365|366|367|471)

# equivalence of the placed netlist with the RTL:
# tools/equivalence.sh WORK_DIR TOP SRAM NETLIST STAGES [-define NAME].. RTL_FILES..
EQUIVALENCE = tools/equivalence.sh

# equivalence of a synthesized netlist with the RTL of another commit, extracted below build/:
# tools/rtl_equivalence.sh WORK_DIR TOP SRAM NETLIST STAGES RTL_FILES..
RTL_EQUIVALENCE_CHECK = tools/rtl_equivalence.sh

# sign-off before routing
SIGNOFF_EARLY = signoff run -j $(THREADS)
