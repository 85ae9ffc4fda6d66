# Global placement

source [file join [file dirname [info script]] settings.tcl]

load_checkpoint 3_pdn
set_sram_clock_advance
set_routing_layers -signal $signal_layers

# input buffers; synthesis already drives every output through one
buffer_ports -inputs

global_placement -timing_driven -density $place_density

save_checkpoint 4_global
