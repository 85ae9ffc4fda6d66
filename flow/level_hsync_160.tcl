# Outline and floorplan settings of the 2.x macro (levels hsync and hsync_160)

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
