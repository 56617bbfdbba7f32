# Power recovery on the routed database

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/power_common.tcl

set start_dir [file join [file normalize $::env(START_ROOT)] $level]
set reports $build_dir/power
file mkdir $reports

# A change stays only while every path through the cell keeps the working margin of setup slack at
# SS, read by the layout's own timer. The result must keep the stage's margin after its wires are
# extracted again, and hold must stay non-negative at FF and SS.
set power_setup_margin $::env(POWER_SETUP_MARGIN)
set power_working_margin [expr {$power_setup_margin + $::env(POWER_SETUP_GUARD)}]
set power_hold_margin 0.0

# Load the start with its extracted wires
load_both_modes $start_dir/final.odb $start_dir/final.spef
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
puts "power: $level from $start_dir/final.odb, setup margin $power_setup_margin ps, working margin $power_working_margin ps"

# Sort the cells into classes
# Only logic and repair buffers change. Port buffers are held by dont_touch as well.
set classes [cell_classes]
set candidates {}
set held 0
set start_masters [dict create]
dict for {name class} $classes {
  set inst [$block findInst $name]
  dict set start_masters $name [[$inst getMaster] getName]
  if {$class eq "port_buffer"} {
    $inst setDoNotTouch 1
    incr held
  } elseif {$class in {logic repair_buffer} && ![$inst isDoNotTouch] &&
            [cell_threshold [[$inst getMaster] getName]] in {LVT SLVT}} {
    lappend candidates [sta::db_inst_to_sta $inst]
  }
}
puts "power: [llength $candidates] cells may change, $held port buffers held"

# Return the other thresholds of a master that the stage may take, slowest first.
proc slower_thresholds {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base tag]} {
    return {}
  }
  return [expr {$tag eq "SL" ? [list ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L] : [list ${base}_ASAP7_75t_R]}]
}

# Return the smaller drives of the same function and threshold that fit in the cell's outline,
# smallest first.
proc smaller_drives {master} {
  if {![regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function size suffix tag]} {
    return {}
  }
  set own [string map {p .} $size]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set sized {}
  foreach cell [get_lib_cells -quiet ${function}x*_ASAP7_75t_$tag] {
    set name [get_name $cell]
    if {[get_property $cell dont_use] ||
        ![regexp "^${function}x(\[0-9p\]+)(f?)_ASAP7_75t_$tag\$" $name -> other other_suffix] ||
        $other_suffix ne $suffix} {
      continue
    }
    set other [string map {p .} $other]
    set other_master [[ord::get_db] findMaster $name]
    if {$other < $own && $other_master ne "NULL" && [$other_master getWidth] <= $width} {
      lappend sized [list $other $name]
    }
  }
  set choices {}
  foreach item [lsort -real -increasing -index 0 $sized] {
    lappend choices [lindex $item 1]
  }
  return $choices
}

# Return the worst transition at a cell's output pins and their loads, in ps.
proc output_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    set pins [concat [list $pin] [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]]
    foreach other $pins {
      set value [get_property $other slew_max]
      if {$value ne "INF" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# Put in the first choice that keeps the working margin, and a transition under the bound if one is
# given, or leave the cell as it is.
proc try_choices {cell choices margin {slew_bound ""}} {
  set own [get_property $cell ref_name]
  foreach choice $choices {
    if {![replace_cell $cell $choice]} {
      continue
    }
    if {[through_slack $cell] >= $margin && ($slew_bound eq "" || [output_slew $cell] <= $slew_bound)} {
      return 1
    }
    replace_cell $cell $own
  }
  return 0
}

# Keep the wires of a level that starts inside the working margin
# Rerouting can move wires of critical nets around the changed ones, which the stage cannot hold,
# so such a level gets threshold swaps alone.
set start_setup [sta::worst_slack -max]
set downsizing [expr {$start_setup >= $power_working_margin}]
puts [format "power: worst setup slack %.1f ps at the start, %s" $start_setup \
  [expr {$downsizing ? "cells may be downsized" : "threshold swaps alone"}]]

# Work to the stage's margin itself in a level of swaps alone
# The guard above the margin covers new wires. Such a level keeps every wire and the start's
# parasitics, and on unchanged wires the layout's timer read no endpoint better than the sign-off.
if {!$downsizing} {
  set power_working_margin $power_setup_margin
  puts "power: working margin $power_working_margin ps, since no wire is routed again"
}

# Rank the cells by their slack, most first
# A cell that no timed path passes, such as a buffer of the held scan enable, keeps its master,
# because neither mode shows its transitions.
set ranked {}
set untimed 0
foreach cell $candidates {
  set slack [through_slack $cell]
  if {$slack >= 1e30} {
    incr untimed
    continue
  }
  lappend ranked [list $slack $cell]
}
puts "power: $untimed cells on no timed path are left as they are"
set ranked [lsort -real -decreasing -index 0 $ranked]

# Swap thresholds
# Swaps keep each cell's outline and pins, so the routing stays as it is.
set swapped 0
foreach item $ranked {
  lassign $item slack cell
  if {$slack >= $power_working_margin} {
    incr swapped [try_choices $cell [slower_thresholds [get_property $cell ref_name]] $power_working_margin]
  }
}
puts "power: $swapped threshold swaps kept in func"

# Downsize
# A smaller drive keeps the cell's origin, and its nets are routed again below. Every path through
# those nets, not only through the cell, must keep the working margin, since new wires can slow a
# critical net of high fanout that merely feeds the cell. Its transitions stay within 80% of the
# cells' 320 ps limit, and any pin over its capacitance limit afterwards has its driver restored.
set power_slew_bound 256.0

# Return the worst setup slack on the nets of a cell, in ps.
proc net_slack {cell} {
  set worst 1e30
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set value [get_property $pin slack_max]
      if {$value ne "INF" && $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
set downsized 0
foreach item $ranked {
  lassign $item slack cell
  if {$downsizing && [through_slack $cell] >= $power_working_margin && [net_slack $cell] >= $power_working_margin} {
    incr downsized [try_choices $cell [smaller_drives [get_property $cell ref_name]] $power_working_margin \
      $power_slew_bound]
  }
}
puts "power: $downsized cells downsized in func"


# Restore the downsized drivers of pins over a limit
for {set round 1} {$round <= 10} {incr round} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)/[^/\s]+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> cell]} {
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
      }
      if {$inst ne "NULL" && [dict get $start_masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend names [$inst getName]
      }
    }
  }
  if {[llength $names] == 0} {
    break
  }
  foreach name [lsort -unique $names] {
    replace_cell [sta::db_inst_to_sta [$block findInst $name]] [dict get $start_masters $name]
  }
  puts "power: limits, round $round, [llength [lsort -unique $names]] drivers restored"
}

# Check every path in both modes
set restored [restore_short_paths $start_masters $power_working_margin $power_hold_margin]
puts "power: $restored cells restored to their own masters"

# List the changes against the start
set resized {}
set table [open $reports/changes.tsv w]
puts $table "instance\tclass\tstart\tstage"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set own [dict get $start_masters $name]
  set now [[$inst getMaster] getName]
  if {$own eq $now} {
    continue
  }
  puts $table [join [list $name [dict get $classes $name] $own $now] \t]
  if {[regsub {_ASAP7_75t_.*$} $own {}] ne [regsub {_ASAP7_75t_.*$} $now {}]} {
    lappend resized $inst
  }
}
close $table
set figures [open $reports/stage.txt w]
puts $figures "level $level"
puts $figures "start $start_dir/final.odb"
puts $figures "setup_margin_ps $power_setup_margin"
puts $figures "working_margin_ps $power_working_margin"
puts $figures "cells_downsized [llength $resized]"

# Route the nets of the downsized cells again
set touched [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts $figures "nets_rerouted [dict size $touched]"
puts "power: [llength $resized] cells downsized, [dict size $touched] nets to reroute"

# Open the routes only now, so that the threshold swaps, which keep their pins, keep their wires,
# and take out the wires of the downsized cells' nets
if {[dict size $touched] > 0} {
  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

# Fill the gaps and connect the supplies
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
check_supplies

# Save the stage's database
write_db $reports/power.odb
write_def $reports/power.def
puts "saved $reports/power.odb"

# Check the rules on the filled layout
drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts $figures "rule_markers $markers"
puts "power: $markers rule markers"

# Extract the result
# The stage's next script times it and restores the swaps on any path that the new wires left short.
# With no net routed again every wire is the start's, so the start's extraction stands.
if {[dict size $touched] > 0} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $reports/power.spef
} else {
  file copy -force $start_dir/final.spef $reports/power.spef
}
close $figures
if {$markers > 0} {
  error "flow stop: $markers rule markers after the power recovery"
}
puts "power: $level written"
