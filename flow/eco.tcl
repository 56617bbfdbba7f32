# Timing ECO on the routed database

source [file join [file dirname [info script]] config.tcl]

set start_dir [file join [file normalize $::env(START_ROOT)] $level]
set reports $build_dir/eco
file mkdir $reports

# The ECO repairs down to these margins. Setup keeps the layout stages' margin. Hold is judged at
# zero, because the period does not move a hold check and revision A met hold at sign-off, so a
# hold buffer here would change cells for nothing.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $setup_margin}]
set eco_hold_margin 0.0

# Load the start database with its extracted wires
read_cells $corners
read_db $start_dir/final.odb
read_spef $start_dir/final.spef
read_constraints $func_sdc 1
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
puts "eco: $level from $start_dir/final.odb"

# Read the start's timing
# The timing script has written the worst slack of each mode at both corners.
set start_figures [dict create]
set input [open $reports/before.txt]
foreach line [split [read $input] \n] {
  if {[llength $line] == 2} {
    dict set start_figures {*}$line
  }
}
close $input
foreach key {setup_ps hold_ps} {
  if {![dict exists $start_figures $key]} {
    error "flow stop: $reports/before.txt holds no $key"
  }
}
set figures [open $reports/figures.txt w]
puts $figures "level $level"
puts $figures "start $start_dir/final.odb"

# Decide whether the level needs a change
set setup_short [expr {[dict get $start_figures setup_ps] < $eco_setup_margin}]
set hold_short [expr {[dict get $start_figures hold_ps] < $eco_hold_margin}]
set masters [dict create]
set places [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getOrigin]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

if {$setup_short || $hold_short} {
  puts "eco: repair needed, setup [expr {$setup_short ? {short} : {met}}], hold [expr {$hold_short ? {short} : {met}}]"

  # Open the routes for an incremental repair
  # The fill is taken out so that new and resized cells find room, and put back at the end.
  remove_fillers
  global_route -start_incremental

  # Repair setup in three steps
  # Each step runs only while setup is short, so that a path gets a threshold swap before a larger
  # cell, and a larger cell before a buffer. Buffer removal, pin swaps, gate and register copies
  # and the last steps of the repair are barred, because these remove cells, rebuild logic or
  # touch the clock tree.
  set_dont_use $dont_use
  if {$setup_short} {
    foreach moves {vt_swap {vt_swap size} {vt_swap size buffer}} {
      # The repair stops a few femtoseconds short of its margin, which counts as reached.
      set setup_now [sta::worst_slack -max]
      if {$setup_now >= $eco_setup_margin - 0.1} {
        break
      }
      puts [format "eco: setup %.1f ps, repair by %s" $setup_now [join $moves {, }]]
      repair_timing -setup -setup_margin $eco_setup_margin -sequence $moves -skip_last_gasp \
        -skip_gate_cloning -copy_registers off -max_passes 6
    }
    puts [format "eco: setup %.1f ps after repair" [sta::worst_slack -max]]
  }

  # Check hold at FF after the setup repair
  # Faster cells shorten hold paths too, so hold is judged again in both modes.
  set hold_func [sta::worst_slack -min -scene ff]
  puts [format "eco: functional hold %.1f ps at FF" $hold_func]
  if {$hold_func < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  set_mode shift
  read_constraints $shift_sdc 1
  set hold_shift [sta::worst_slack -min -scene ff]
  puts [format "eco: shift hold %.1f ps at FF" $hold_shift]
  if {$hold_shift < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Legalize the changed cells alone
  # Every other cell is locked, so that only new and resized cells can move.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement

  # Reroute the nets of the changed cells
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $touched] nets to reroute"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1

  # Fill the rows again and connect the supplies
  filler_placement $fill_cells
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
  check_supplies
} else {
  puts "eco: no repair needed, the layout is kept as it is"
}

# Count the changes against the start
# Fill and taps are not logic and are left out of the count.
set added 0
set resized 0
set swapped 0
set moved 0
set kept 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
      [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    continue
  }
  incr logic
  if {[dict get $masters $name] ne [$master getName]} {
    incr resized
    if {[regsub {_ASAP7_75t_[A-Z]+$} [dict get $masters $name] {}] eq [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]} {
      incr swapped
    }
  } elseif {[dict get $places $name] ne [$inst getOrigin]} {
    incr moved
  } else {
    incr kept
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $master]} {
    incr removed
  }
}
set start_logic [expr {$logic + $removed}]
set share [expr {100.0 * ($added + $resized + $moved + $removed) / $start_logic}]
puts [format "eco: %d added, %d resized (%d of them threshold swaps), %d moved, %d removed of %d logic cells (%.2f%%)" \
  $added $resized $swapped $moved $removed $start_logic $share]
foreach {name value} [list cells_added $added cells_resized $resized cells_swapped $swapped cells_moved $moved \
    cells_removed $removed start_logic_cells $start_logic changed_pct $share] {
  puts $figures "$name $value"
}

# Write the final database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "saved $build_dir/final.odb"

# Check the rules on the filled layout
drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts $figures "rule_markers $markers"
puts "eco: $markers rule markers after the ECO"

# Extract the result for its timing
# The timing script times it in both modes.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
close $figures
if {$markers > 0} {
  error "flow stop: $markers rule markers after the ECO"
}
puts "eco: $level written"
