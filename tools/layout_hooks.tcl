# Layout steps that need laypnr's own commands, sourced by flow/settings_backend.tcl

# Count of opens, loops and dangling wires in the routed design
proc wiring_fault_count {} {
    check_wiring
}
