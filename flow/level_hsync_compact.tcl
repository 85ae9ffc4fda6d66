# Outline and floorplan settings of the compact derivative (level hsync_compact, release 3.0)

# Design: hsync with the 256x64 SRAMs at 160 MHz
set top hsync
set design_json design.json
set defines {}
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set func_period 6.25

# The SRAM clock pins will run ahead of the registers by this much once the tree is built. Until
# then the flow sets it as a pin latency of its own; the sign-off constraints do not carry it.
set sram_clock_advance 0.8

# The largest outline on the site and row grid whose die is 3:2 within a site and at most
# 2,004,448 um2: 3568 sites by 300 rows, a starting utilization of 0.661 on the 2.2 netlist.
set core_sites 3568
set core_rows 300
set target_utilization 0.661
set aspect_ratio 1.5
set die_area_max 2004448

# Pins keep the names, layers, sizes, edges and order of release 1.2; scripts/pin_rule.py places
# them on this outline's edges.
set pins_table pins_compact.tsv

# Channels CN and CS hold only the read-data registers of SRAMs 0, 1 and 5 and carry those SRAMs'
# buses to the street and the band, about 140 nets each, for which 50 um gives some 160 horizontal
# tracks. Every other cell north of row N2 would cost a track of the north street.
set channel_north 50.0
set channel_south 50.0
set channels_closed 1
set street_min 130.0
set band_min 150.0
set place_density 0.60

# The south street keeps room for the routes of the 161 pins.
set south_street_density 20

# Routes that skirt rows N1 and N2 through the die margins overflowed them, so the margins beside
# those rows take no signal wires on Metal2 to Metal4.
set margins_blocked 1
