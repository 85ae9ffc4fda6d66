# gatesyn script: SYNTH_THREADS=N gatesyn tools/mutant_synth.tcl OUT_DIR TOP SRAM SDC [-define NAME].. RTL_FILES..

# synth.tcl fixes its own thread count. The netlist is the same at any count, so the mutant
# proofs cap it to run beside other jobs.
rename set_thread_count script_set_thread_count
proc set_thread_count {count} {
    script_set_thread_count [expr {min($count, $::env(SYNTH_THREADS))}]
}

source [file join [file dirname [info script]] synth.tcl]
