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

# Hold the rows back from the die edges that the level's settings name, by whole rows, so that
# the outer rails, their via stacks and the cells' own drawing stay inside the die.
lassign $row_inset inset_south inset_north
set core_bottom [expr {$inset_south * $row_height}]
set core_top [expr {$die_height - $inset_north * $row_height}]
puts [format "floorplan: core from y %.3f to %.3f um, rows held back %d south and %d north" \
  $core_bottom $core_top $inset_south $inset_north]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Place a macro with its lower left corner at x, y by the database. The SRAMs and the partitions
# stand flush with the die edges, across the bands that the rows and the grid keep clear, where the
# macro placer refuses a place outside the core.
proc place_exact {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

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
      place_exact $inst 0 $y MY
    } else {
      place_exact $inst [expr {$die_width - $width}] $y R0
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
    place_exact $inst $x 0 R0
    puts [format "floorplan: %s at x %.3f" $name $x]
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

# Place the signal pins from the level's pin list
# The list holds every signal pin's layer, place and box as revision A was released, so that the
# SoC and the top see the same pins on every layout; it stops on a port that it does not hold.
set listed [dict create]
set file [open $pin_list_file]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lassign $line name direction layer x y x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flow stop: listed pin $name is no port of $level"
  }
  if {[$bterm getIoType] ne $direction} {
    error "flow stop: pin $name is [$bterm getIoType] in the netlist and $direction in the list"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  dict set listed $name 1
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    error "flow stop: port [$bterm getName] of $level is not in $pin_list_file"
  }
}
puts "floorplan: [dict size $listed] signal pins placed from the pin list"

report_size
save_stage floorplan
