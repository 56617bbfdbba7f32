# Key-and-sort partition settings

# floorplan
set utilization 0.50
set macro_layout none
set macro_halo {1.0 1.0}
# rows held back from the die edges, south and north (specification, Floorplan)
set row_inset {1 1}
set row_min_width 2.0
set pin_layer M5
set max_routing_layer M6

# grid
set supply_pin_layer M6
set strap_pitch 5.4

# placement
set place_density 0.60
