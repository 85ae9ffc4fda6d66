# Endpoint slacks of a final database, setup at slow and hold at fast
# Environment: ENDPOINT_DB, ENDPOINT_SPEF (a file, or extract), ENDPOINT_OUT, and ENDPOINT_PARASITICS as corner (each
# corner at its own capacitance, constraints read again on the parasitics, as the flow now times)
# or nominal (one SPEF for both corners, as the flow timed up to run 08).

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/settings_backend.tcl

set thread_count 4
set ::clock_tree_built 1
read_views
read_db $::env(ENDPOINT_DB)
read_constraints
set_propagated_clock [all_clocks]

# ENDPOINT_SPEF=extract extracts the database afresh, with the cut resistance that the flow now
# sets, and writes that SPEF beside the output.
set build_dir [file dirname [file normalize $::env(ENDPOINT_OUT)]]
set spef $::env(ENDPOINT_SPEF)
if {$spef eq "extract"} {
    set_cut_resistance
    extract_parasitics -ext_model_file $rcx_rules
    set spef [file rootname $::env(ENDPOINT_OUT)].spef
    write_spef $spef
}
switch -- $::env(ENDPOINT_PARASITICS) {
    corner {
        time_extracted $spef
    }
    nominal {
        read_spef $spef
    }
    default {
        error "endpoint_slacks: no parasitics kind $::env(ENDPOINT_PARASITICS)"
    }
}
write_endpoint_slacks $::env(ENDPOINT_OUT)
