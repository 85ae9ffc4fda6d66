# Outline and floorplan settings of the 2.x macro (levels hsync and hsync_160)

# Design: hsync with the 256x64 SRAMs, laid out at 160 MHz
set top hsync
set design_json design.json
set defines {}
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set func_period 6.25

# The SRAM clock pins will run ahead of the registers by this much once the tree is built. Until
# then the flow sets it as a pin latency of its own; the sign-off constraints do not carry it.
set sram_clock_advance 0.8

# The outline is frozen since the RTL freeze: a core of 3861 sites by 327 rows, sized then for a
# starting utilization of 0.56 at an aspect ratio of 1.5.
set core_sites 3861
set core_rows 327
set target_utilization 0.56
set aspect_ratio 1.5
set die_area_max {}

# Pins stand where release 1.2 has them, so that every 2.x release is a drop-in for 1.2.
set pins_table pins_release12.tsv

set channel_north 80.0
set channel_south 80.0
set street_min 100.0
set band_min 150.0
set place_density 0.60
set channels_closed 0
set south_street_density {}
set margins_blocked 0
