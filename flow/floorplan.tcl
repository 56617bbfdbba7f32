# Floorplan

source [file join [file dirname [info script]] config.tcl]

# Read the netlist
read_cells {ss}
read_verilog $build_dir/synth/netlist.v
link_design $level
read_constraints $func_sdc
check_endpoints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[$block getDb] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the synthesized area
set std_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2 in %d macros" \
  $std_area $macro_area [llength $macros]]

# Size the die
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

if {$macro_layout eq "partition_row"} {
  set channel_width [expr {ceil($channel_width / $site_width / $macro_step_sites - 1e-6) * $macro_step_sites * $site_width}]
  set row_width 0.0
  set row_top 0.0
  foreach inst $macros {
    lassign [master_size $inst] width height
    set row_width [expr {$row_width + $width}]
    set row_top [expr {max($row_top, $height)}]
  }
  set die_width [expr {$row_width + ([llength $macros] - 1) * $channel_width}]
  set die_height [expr {ceil(($row_top + $band_height) / $row_height) * $row_height}]
} else {
  set die_height $partition_height
  set core_area [expr {($std_area + $macro_area) / $utilization}]
  set die_width [expr {ceil($core_area / $die_height / $site_width / $macro_step_sites) * $macro_step_sites * $site_width}]
}
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height \
  [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAM columns
# Both columns keep their pin edge towards the middle: the macro's pins are on its west side
# in R0, so the west column is mirrored about the y axis.
if {$macro_layout eq "sram_columns"} {
  set srams [lsort -dictionary [lmap inst $macros {$inst getName}]]
  set column_size [expr {[llength $srams] / 2}]
  set index 0
  foreach name $srams {
    set inst [$block findInst $name]
    lassign [master_size $inst] width height
    set column [expr {$index / $column_size}]
    set tier [expr {$index % $column_size}]
    set y [expr {$tier == 0 ? 0.0 : $die_height - ($column_size - $tier) * $height}]
    if {$column == 0} {
      place_macro -macro_name $name -location [list 0 $y] -orientation MY -exact
    } else {
      place_macro -macro_name $name -location [list [expr {$die_width - $width}] $y] -orientation R0 -exact
    }
    puts "floorplan: $name at column $column, tier $tier"
    incr index
  }
}

# Place the partitions in one row
if {$macro_layout eq "partition_row"} {
  set middle {}
  set sides {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $row_middle} {
      lappend middle [$inst getName]
    } else {
      lappend sides [$inst getName]
    }
  }
  set sides [lsort -dictionary $sides]
  set half [expr {[llength $sides] / 2}]
  set order [concat [lrange $sides 0 $half-1] $middle [lrange $sides $half end]]
  set x 0.0
  foreach name $order {
    set inst [$block findInst $name]
    lassign [master_size $inst] width height
    place_macro -macro_name $name -location [list $x 0] -orientation R0 -exact
    puts [format "floorplan: %s at x %.3f" $name $x]
    set middle_x($name) [expr {$x + $width / 2.0}]
    set x [expr {$x + $width + $channel_width}]
  }
}

# Fix the macros and keep rows off them
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width
check_macros

# Place the stream pins in file order
proc track_x {layer_name x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[$block getDb] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridX] 0]
  set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
  set position [expr {round(($x * $dbu - $origin) / double($pitch)) * $pitch + $origin}]
  return [expr {double($position) / $dbu}]
}

if {[info exists stream_pin_file]} {
  set stream_pins {}
  set file [open $stream_pin_file]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend stream_pins $line
    }
  }
  close $file
  set point_pins [lsearch -all -inline -glob $stream_pins pt_*]
  set keysort [lindex $middle 0]
  set x [expr {$middle_x($keysort) - [llength $point_pins] * $stream_pin_pitch / 2.0}]
  foreach pin $stream_pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "flow stop: stream pin $pin is no port of $level"
    }
    place_pin -pin_name $pin -layer $pin_layer -location [list [track_x $pin_layer $x] $die_height] \
      -force_to_die_boundary
    set x [expr {$x + $stream_pin_pitch}]
  }
  puts "floorplan: [llength $stream_pins] stream pins placed in file order"
}

# Place the other pins
if {[info exists side_pin_layer]} {
  set band_bottom [expr {$row_top + $halo_y}]
  place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer \
    -exclude top:* -exclude bottom:* -exclude right:* -exclude left:0-$band_bottom
} else {
  set logic_left 0.0
  set logic_right $die_width
  foreach inst $macros {
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$center < $die_width / 2.0} {
      set logic_left [expr {max($logic_left, [$box xMax] / double($dbu) + $halo_x)}]
    } else {
      set logic_right [expr {min($logic_right, [$box xMin] / double($dbu) - $halo_x)}]
    }
  }
  place_pins -hor_layers M4 -ver_layers $pin_layer \
    -exclude left:* -exclude right:* -exclude bottom:* \
    -exclude top:0-$logic_left -exclude top:$logic_right-$die_width
}

report_size
save_stage floorplan
