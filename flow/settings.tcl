# Layout settings of the flow, by stage

# paths
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir $root_dir/build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir [file normalize $::env(FLOW_BUILD)]
}

# Level of the layout (the sign-off level): top, SRAM, period, outline, pins and densities.
# hsync_compact is release 3.0, hsync_160 the 2.x outline (and the 137.5 MHz level hsync), and
# hsync64 the 64-carrier derivative with 512x64 SRAMs.
set level hsync_compact
if {[info exists ::env(HSYNC_LEVEL)]} {
    set level $::env(HSYNC_LEVEL)
}
if {![file exists $flow_dir/level_$level.tcl]} {
    error "settings: no floorplan settings for level $level"
}
source $flow_dir/level_$level.tcl

set synth_netlist $root_dir/build/synth/$top.v
if {[info exists ::env(SYNTH_NETLIST)]} {
    set synth_netlist [file normalize $::env(SYNTH_NETLIST)]
}
set sdc_file $root_dir/constraints/hsync.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set sdc_file [file normalize $::env(FLOW_SDC)]
}

# The constraints read the level's period from the environment, so that one file serves every
# speed grade.
set ::env(HSYNC_FUNC_PERIOD) $func_period

# the layout tool's own commands and options, behind procedures
source $root_dir/tools/layout_hooks.tcl

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram_master.lef
set site CoreSite

# Corners: cells, then the SRAM, whose fast view is characterized at -55 C. The SRAM views are
# the kit's own: the flow platform's copies write the A_DOUT capacitance limit in farads.
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib] \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]]
set place_corners {slow fast}

set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sdfbbp_1 sg13g2_antennanp
}

set thread_count 8

# floorplan
set site_width 0.48
set row_height 3.78
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 5.0

# pins
# Pins keep clear of the SRAM corners, where the macros block Metal1 to Metal4 and the routes
# from a crowded edge have nowhere to go (at 10 um the west pins next to SRAM 2 overflowed most).
set pin_edge_clearance 30.0

# power grid
set rail_width 0.44
# Metal5 straps lie midway between two rails, clear of the via stacks from the rails up to
# TopMetal1 (at 1.6 um the stacks of one net no longer fit beside them). VDD and VSS alternate
# every four rows.
set strap_m5_width 1.2
set strap_m5_pitch 30.24
set strap_m5_spacing [expr {30.24 / 2 - 1.2}]
set strap_m5_offset [expr {3.78 / 2 - 1.2 / 2}]
set sram_m5_width 2.0
set sram_m5_pitch 20.0
set strap_tm1_width 4.0
set strap_tm1_pitch 60.0
set strap_tm1_offset 15.0

# scan
set scan_chains 8
# a chain runs up and down columns about this wide (um)
set scan_column_width 30.0
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
# first stages of synchronizers, which no chain may end on
set synchronizer_first_stages {*u_reset_sync.stage1*}

# placement
set port_buffer sg13g2_buf_4
# Repairs keep slew under 0.63 ns, 75% below the library's 2.5 ns and near the SRAM inputs' own
# 0.595 ns. With 1 ns, small cells drove up to 250 fF on the SRAM buses at about 1 ns a stage,
# and nets that only met the limit made hold depend on the wire.
set slew_margin 75
# Channels CN and CS and the north street carry the SRAM buses. A partial blockage keeps the lane
# logic out of them but for a strip along each pin edge, which the capture registers and the hold
# cells at the SRAM inputs need.
set channel_density 20
set capture_strip 30.0
set signal_layers Metal2-Metal5

# views and checkpoints
proc read_views {} {
    global tech_lef cell_lef sram_lef corner_libs place_corners thread_count
    set_thread_count $thread_count
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    define_corners {*}$place_corners
    foreach corner $place_corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Sign-off extracts the slow corner with 1.12 times the nominal capacitance and the fast corner
# with 0.88 times. Estimates and extracted parasitics in the flow follow it corner by corner. The
# platform's wire values stay as fitted otherwise, its low via resistance too: with the LEF's
# 20 ohm a cut, routes estimated 0.7 ns worse than they extracted.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_constraints {} {
    global sdc_file dont_use_cells
    read_sdc $sdc_file
    set_corner_rc
    set_dont_use $dont_use_cells
}

# The platform's wire values, scaled for each corner
proc set_corner_rc {} {
    global platform place_corners capacitance_scale
    source $platform/setRC.tcl
    set handle [open $platform/setRC.tcl]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach corner $place_corners {
        set scale [dict get $capacitance_scale $corner]
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
            set words [regexp -all -inline {\S+} $line]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                incr index
                lset words $index [expr {[lindex $words $index] * $scale}]
            }
            {*}$words -corner $corner
        }
    }
}

# Copy of a SPEF whose capacitance unit is scaled, which scales every capacitance in it
proc scaled_spef {source target scale} {
    set in [open $source]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        close $in
        close $out
        error "scaled_spef: no *C_UNIT line in $source"
    }
    fcopy $in $out
    close $in
    close $out
}

# An extracted SPEF read for each corner at that corner's capacitance
proc read_corner_spef {spef} {
    global place_corners capacitance_scale build_dir
    foreach corner $place_corners {
        set copy $build_dir/parasitics_[pid]_$corner.spef
        scaled_spef $spef $copy [dict get $capacitance_scale $corner]
        read_spef -corner $corner $copy
        file delete $copy
    }
}

proc load_checkpoint {name} {
    global build_dir
    read_views
    read_db $build_dir/$name.odb
    read_constraints
}

proc save_checkpoint {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

proc set_sram_clock_advance {} {
    global sram_clock_advance
    set_clock_latency [expr {-$sram_clock_advance}] [get_pins */A_CLK]
}

# SRAM outlines in um, {x0 y0 x1 y1} by the last number in the instance name
proc sram_outlines {} {
    global sram_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set outlines [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        regexp {(\d+)\D*$} [string map {\\ {}} [$inst getName]] -> index
        set box [$inst getBBox]
        dict set outlines $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $dbu}
        }]
    }
    return $outlines
}

# The street between SRAMs 5 and 6, inside the halos
proc south_street_region {} {
    global macro_halo
    set outlines [sram_outlines]
    lassign [dict get $outlines 5] - south1_y0 west_x1 south1_y1
    lassign [dict get $outlines 6] east_x0
    list [expr {$west_x1 + $macro_halo}] $south1_y0 [expr {$east_x0 - $macro_halo}] \
        [expr {$south1_y1 + $macro_halo}]
}
