# Top settings

# partition abstracts
foreach partition $partitions {
  lappend block_lefs $build_root/$partition/abstract/$partition.lef
  lappend block_view_folders $build_root/$partition/abstract
}

# The routed partition views check their scan inputs against clk, while the top bounds the paths
# from its scan ports by a path delay alone, which the endpoint check does not count.
set unconstrained_waived {u_*/scan_in*}

# floorplan
set macro_layout partition_row
set row_middle vxp_keysort
set channel_width 11.6
set band_height 24.0
set macro_halo {1.0 1.0}
# core held back from the die edges, south and north: the partitions stand on the south edge, and
# the grid's straps run to the core's edges (specification, Floorplan)
set row_inset {1 1}
set pin_layer M5
set side_pin_layer M4
set max_routing_layer M7

# Drop the rows of the channels, which carry wires only.
set row_min_width [expr {$channel_width + 1.0}]

# grid
set supply_pin_layer M7
set strap_pitch 5.4
set top_strap_pitch 10.8

# placement
set place_density 0.60

# Keep the port buffers: setup repair took the buffer of reg_req out of A2's first layout, and the
# sign-off then failed the port there (runs/layout_rev2.rst).
set keep_port_buffers 1
