# Outline and floorplan settings of the 64-carrier derivative (level hsync64)

# Design: hsync64, the RTL under HSYNC64, with 512x64 SRAMs at 137.5 MHz
set top hsync64
set design_json design_hsync64.json
set defines {HSYNC64}
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set func_period 7.27

# The read of the 512x64 macro takes 1.27 ns longer than that of the 256x64 at the slow corner,
# so its clock pins are planned 1.05 ns ahead of the registers, not 0.8 ns.
set sram_clock_advance 1.05

# The smallest core on the site and row grid that holds the hsync64 netlist (639,119 um2 of
# cells with flops as scan flops, and 1,050,717 um2 of SRAMs) at a starting utilization of 0.56,
# with the die 3:2 within a site: 4447 sites by 374 rows, a die of 3,095,040 um2.
set core_sites 4447
set core_rows 374
set target_utilization 0.56
set aspect_ratio 1.5
set die_area_max 3150000

# Pins keep the names, layers, sizes, edges and order of release 1.2, and bist_addr[8] follows
# bist_addr[7]; scripts/pin_rule.py places them on this outline's edges.
set pins_table pins_hsync64.tsv
set pins_added {bist_addr[8] bist_addr[7]}

# The channels are closed as in release 3.0: only the read-data registers of SRAMs 0, 1 and 5
# stand in them.
set channel_north 50.0
set channel_south 50.0
set channels_closed 1
set street_min 130.0
set band_min 150.0
set place_density 0.60
set south_street_density 20
set margins_blocked 1
