# Routing

source [file join [file dirname [info script]] config.tcl]

load_stage cts $corners
setup_timing $func_sdc 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build_dir/route
file mkdir $reports

# Move the pins off the supply straps
# Pins placed before the grid can lie on or against a strap of their own layer, which no router
# can clear. The pins of each edge are laid again in their order on the nearest tracks that keep
# the clearance from the straps, two tracks apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clearance [expr {round($pin_clearance * $dbu)}]
set supply_boxes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

proc clear_of {box others clearance} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other u0 v0 u1 v1
    if {max($u0 - $x1, $x0 - $u1) < $clearance && max($v0 - $y1, $y0 - $v1) < $clearance} {
      return 0
    }
  }
  return 1
}

# Group the signal pins by layer and edge
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set edge [expr {$vertical ? ([$box yMax] >= [$die yMax] ? "top" : "bottom") :
                                  ([$box xMin] <= [$die xMin] ? "left" : "right")}]
      dict lappend edges [list [$layer getName] $edge] \
        [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set moved 0
dict for {key pins} $edges {
  lassign $key layer_name edge
  if {![dict exists $supply_boxes $layer_name]} {
    continue
  }
  set straps [dict get $supply_boxes $layer_name]
  set blocked 0
  foreach pin $pins {
    if {![clear_of [lrange $pin 1 end] $straps $clearance]} {
      incr blocked
    }
  }
  if {$blocked == 0} {
    continue
  }

  set layer [[[$block getDb] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set axis [expr {$vertical ? 1 : 2}]
  set last ""
  foreach pin [lsort -integer -index $axis $pins] {
    lassign $pin name x0 y0 x1 y1
    set low [expr {$vertical ? $x0 : $y0}]
    set size [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
    set start [expr {$last eq "" ? [lindex $tracks 0] - $size : $last + 2 * $pitch}]
    set placed ""
    foreach track $tracks {
      set position [expr {$track - $size / 2}]
      if {$position < $start} {
        continue
      }
      set box [expr {$vertical ? [list $position $y0 [expr {$position + $size}] $y1] :
                                 [list $x0 $position $x1 [expr {$position + $size}]]}]
      if {![clear_of $box $straps $clearance]} {
        continue
      }
      if {$position < $low} {
        set below $box
        set below_position $position
        continue
      }
      set placed $box
      if {[info exists below] && $low - $below_position < $position - $low} {
        set placed $below
      }
      break
    }
    unset -nocomplain below
    if {$placed eq ""} {
      error "flow stop: pin $name finds no track clear of the straps on the $edge edge"
    }
    set last [lindex $placed [expr {$vertical ? 0 : 1}]]
    if {$placed ne [list $x0 $y0 $x1 $y1]} {
      lassign $placed x0 y0 x1 y1
      place_pin -pin_name $name -layer $layer_name \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
      incr moved
    }
  }
  puts "route: $blocked pins of the $edge edge on $layer_name lay on straps"
}
puts "route: $moved pins moved off the straps"

# Route globally
# Overflow stops the stage here, before the detailed route is spent on it.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: after global route, WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]

# Repair timing on the global routes
global_route -start_incremental

# Repair slew on the global routes, the scan enable too
# The func constraints hold scan_en at 0 and repair leaves a constant net alone, so the case is
# lifted for this repair and the constraints are read again after it.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 10
read_constraints $func_sdc 1
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 4
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
set global_setup [sta::worst_slack -max -scene ss]
set global_hold [sta::worst_slack -min -scene ff]
puts [format "route: after repair, WNS %.1f ps at SS, hold WNS %.1f ps at FF" $global_setup $global_hold]

# Route in detail
detailed_route -output_drc $reports/drc.rpt -verbose 1
save_stage route

# Repair hold on the extracted wires
# Hold read on the global routes came out up to 12 ps better at FF than on the extracted wires. The
# ends under the margin get their buffers here, and the router joins them in a second pass. The
# extraction drops the router's patches, so the stage is saved again only behind that pass.
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/route.spef
read_spef $reports/route.spef
setup_timing $func_sdc 1
set routed_hold [sta::worst_slack -min -scene ff]
puts [format "route: after detailed route, WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [sta::worst_slack -max -scene ss] $routed_hold]
global_route -start_incremental
set repaired [expr {$routed_hold < $hold_margin}]
if {$repaired} {
  repair_timing -hold -hold_margin $hold_margin
}

# Repair hold in shift mode
# The functional constraints drop the hold checks of the scan ports, which shift mode keeps. The
# new mode replaces the functional one, whose constraints are not needed further on.
set_mode shift
read_constraints $shift_sdc 1
set shift_hold [tcl::mathfunc::min {*}[lmap scene $corners {sta::worst_slack -min -scene $scene}]]
puts [format "route: hold WNS %.1f ps in shift mode" $shift_hold]
if {$shift_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  set repaired 1
}

# Route the repairs
detailed_placement
check_placement
global_route -end_incremental
if {$repaired} {
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  save_stage route
}

# Count the violations left
set violations 0
if {[file exists $reports/drc.rpt]} {
  set file [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $violations violations after detailed route"
