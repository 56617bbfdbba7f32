# Functional ECO: the overflow mark on the routed start

source [file join [file dirname [info script]] config.tcl]

set start_dir [file join [file normalize $::env(START_ROOT)] $level]
set reports $build_dir/eco
set patch_file $reports/patch.tcl
file mkdir $reports

# The new cells take LVT and the smallest drive that the layout allows, since each drives a few
# pins nearby. The output buffer of a new port copies the drive of the level's other port buffers.
set eco_threshold L
set eco_port_buffer BUFx3_ASAP7_75t_L

# Load the start
# The top reads its DEF, so that the bank's new view, with its new pin, stands for the bank.
read_cells $corners
if {$level eq "kopje_vxp"} {
  read_def $start_dir/final.def
  # Give the layers and vias the resistances that the layout stages set in their databases, which a
  # DEF does not carry. Without them the extraction read every wire of the top 15 to 50% more
  # resistive than the start's.
  source $platform_dir/setRC.tcl
} else {
  read_db $start_dir/final.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: $level from $start_dir, patch $patch_file"
set eco_reconnects {}
source $patch_file

# Record the start's cells
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Open the routes for an incremental change
# The fill is taken out so that the new cells find room, and put back after routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
remove_fillers
global_route -start_incremental

# Return the database name of a netlist name
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "flow stop: no instance $name in the start"
  }
  return $inst
}

# Tap each start net that the patch reads through one buffer beside the net's driver, so that the
# start's paths see one small load more and no long branch. The first A4 layout read such nets
# straight, and the flat setup slack of the top fell by 24 ps on a merge select net that took four
# new loads.
set eco_tap_buffer BUFx2_ASAP7_75t_L
set taps [dict create]

proc tap_net {net} {
  global taps eco_tap_buffer new_insts tap_insts added_class touched_nets
  set name [$net getName]
  if {[dict exists $taps $name]} {
    return [dict get $taps $name]
  }
  set block [ord::get_db_block]
  set index [dict size $taps]
  set tap [odb::dbNet_create $block eco_tap_$index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_tap_buffer] eco_tap_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "flow stop: the start net $name that the patch reads has no driver"
  }
  lassign [pin_center $driver] x y
  dict set tap_insts [$buffer getName] [list $x $y]
  dict set new_insts [$buffer getName] $buffer
  dict incr added_class tap_buffer
  dict set touched_nets $name $net
  dict set touched_nets [$tap getName] $tap
  dict set taps $name $tap
  puts "eco: start net $name tapped by [$buffer getName] beside [[$driver getInst] getName]"
  return $tap
}

# Return the net of a patch connection, making the nets that the patch adds
proc patch_net {key} {
  global touched_nets
  set block [ord::get_db_block]
  lassign $key kind first second
  switch $kind {
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "flow stop: no net on port $first"
      }
      return [tap_net [$bterm getNet]]
    }
    pin {
      set inst [find_inst $first]
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} {
        error "flow stop: [$inst getName] has no pin $second"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9]+} "eco_[$inst getName]_$second" _]]
        $iterm connect $net
      } elseif {![string match eco_* [$net getName]]} {
        return [tap_net $net]
      }
    }
    default {
      error "flow stop: unknown patch connection $key"
    }
  }
  dict set touched_nets [$net getName] $net
  return $net
}

# Return the smallest allowed drive of a cell's function in the ECO's threshold
proc eco_master {master} {
  global eco_threshold
  # A master given with = is taken as it is
  if {[string index $master 0] eq "="} {
    return [string range $master 1 end]
  }
  if {![regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function size suffix tag]} {
    return $master
  }
  foreach drive {1 2 3 4 5 6} {
    set name ${function}x$drive${suffix}_ASAP7_75t_$eco_threshold
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      return $name
    }
  }
  return ${function}x$size${suffix}_ASAP7_75t_$eco_threshold
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set touched_nets [dict create]
set new_insts [dict create]
set tap_insts [dict create]
set added_class [dict create]

# Make the cells of the cones
foreach cell $eco_cells {
  lassign $cell name master pins source
  set chosen [eco_master $master]
  set db_master [[ord::get_db] findMaster $chosen]
  if {$db_master eq "NULL"} {
    error "flow stop: no master $chosen for $source"
  }
  set inst [odb::dbInst_create $block $db_master $name]
  foreach {pin key} $pins {
    [$inst findITerm $pin] connect [patch_net $key]
  }
  dict set new_insts $name $inst
  dict incr added_class logic
  puts "eco: $name $chosen for $source ($master)"
}

# Make the registers, with D and QN now and the clock and chain once placed
set register_data {}
foreach register $eco_registers {
  lassign $register name master data output gate neighbours
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  [$inst findITerm D] connect [patch_net $data]
  [$inst findITerm QN] connect [patch_net $output]
  dict set new_insts [$inst getName] $inst
  dict incr added_class register
  set others {}
  foreach other $neighbours {
    lappend others [find_inst $other]
  }
  lappend register_data [list $inst $others]
  puts "eco: register $name, clock gate of [llength $others] start registers"
}

# Drive the ports that the change reaches
foreach port $eco_ports {
  lassign $port name key existing
  set net [patch_net $key]
  if {$existing} {
    # Reconnect the port buffer of an existing port
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "flow stop: port $name has no port buffer"
    }
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    dict set touched_nets [$old getName] $old
    puts "eco: port $name, buffer [$driver getName] now from [$net getName], was [$old getName]"
  } else {
    # Add a port on the bank's drain edge beside the drain data
    set port_net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $port_net $name]
    $bterm setIoType OUTPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    lassign $::env(ECO_PIN) layer_name x y
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set reference [[[$block findBTerm [lindex $::env(ECO_PIN) 3]] getBPins] getBoxes]
    set box [lindex $reference 0]
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]
    $bpin setPlacementStatus FIRM
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_buffer] eco_output_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    dict set new_insts [$buffer getName] $buffer
    dict set touched_nets $name $port_net
    dict incr added_class port_buffer
    puts "eco: new port $name on $layer_name at x $x, beside [lindex $::env(ECO_PIN) 3], buffer $eco_port_buffer"
  }
}

# Give the start pins that the patch names their new nets
foreach reconnect $eco_reconnects {
  lassign $reconnect inst_name pin key
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  set net [patch_net $key]
  $iterm disconnect
  $iterm connect $net
  dict set touched_nets [$old getName] $old
  puts "eco: $inst_name $pin now from [$net getName], was [$old getName]"
}

# Place each new cell at the mean of the pins it connects, a few rounds over the new cells
set places [dict create]
foreach item $register_data {
  lassign $item inst others
  set sum_x 0
  set sum_y 0
  foreach other $others {
    lassign [inst_center $other] cx cy
    incr sum_x $cx
    incr sum_y $cy
  }
  dict set places [$inst getName] [list [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]]
}
set core [$block getCoreArea]
dict for {name inst} $new_insts {
  if {![dict exists $places $name]} {
    dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
}
dict for {name place} $tap_insts {
  dict set places $name $place
}
for {set round 0} {$round < 20} {incr round} {
  dict for {name inst} $new_insts {
    if {[dict exists $tap_insts $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst == $inst} {
          continue
        }
        if {[dict exists $new_insts [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] px py
        } else {
          lassign [pin_center $other] px py
        }
        incr sum_x $px
        incr sum_y $py
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    # A register also leans to its clock group, whose leaf it joins.
    foreach item $register_data {
      lassign $item register others
      if {$register == $inst} {
        lassign [dict get $places $name] px py
        set weight [expr {max(1, $count)}]
        incr sum_x [expr {$px * $weight}]
        incr sum_y [expr {$py * $weight}]
        incr count $weight
      }
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {name inst} $new_insts {
  lassign [dict get $places $name] px py
  $inst setLocation [expr {$px - [[$inst getMaster] getWidth] / 2}] [expr {$py - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
# Every start cell is locked, so that only new cells move.
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement
set worst_move 0.0
dict for {name inst} $new_insts {
  lassign [dict get $places $name] px py
  lassign [inst_center $inst] cx cy
  set move [expr {(abs($cx - $px) + abs($cy - $py)) / double($dbu)}]
  set worst_move [expr {max($worst_move, $move)}]
}
puts [format "eco: %d new cells placed, at most %.2f um from their targets" [dict size $new_insts] $worst_move]

# Join each register to the nearest leaf of its clock group, and to the scan chain there
# The register goes into the chain just ahead of the nearest start register on the same leaf, so
# that the two shift on one clock arrival.
set chain_inserts {}
foreach item $register_data {
  lassign $item inst others
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e30
  foreach other $others {
    set clock [[$other findITerm CLK] getNet]
    set si [$other findITerm SI]
    if {$clock eq "NULL" || $si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "flow stop: no clocked chain register near [$inst getName]"
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  dict set touched_nets [$clock_net getName] $clock_net
  set enable_net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  dict set touched_nets [$enable_net getName] $enable_net
  set next_si [$best findITerm SI]
  set chain_net [$next_si getNet]
  [$inst findITerm SI] connect $chain_net
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  dict set touched_nets [$chain_net getName] $chain_net
  lappend chain_inserts [list [$inst getName] [$best getName]]
  puts [format "eco: [$inst getName] on leaf [$clock_net getName], ahead of [$best getName] in its chain, %.2f um apart" \
    [expr {$best_distance / double($dbu)}]]
}

# Connect the supplies of the new cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Write the chain order with the new registers
set output [open $reports/chain_inserts.txt w]
foreach insert $chain_inserts {
  puts $output [join $insert \t]
}
close $output
set output [open $reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $output $name
}
close $output
set output [open $reports/added.txt w]
dict for {class count} $added_class {
  puts $output "$class $count"
}
close $output
puts "eco: [dict size $touched_nets] nets to route, cells added: $added_class"

# Save the patched database
write_db $reports/patched.odb
write_def $reports/patched.def
puts "saved $reports/patched.odb"

# Route the new and changed nets
# A start net that gained or lost a pin is routed again whole.
set rerouted 0
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted start nets opened for routing"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Fill the rows again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement
check_supplies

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
puts "eco: $markers rule markers after the ECO"
set output [open $reports/figures.txt w]
puts $output "rule_markers $markers"
puts $output "nets_routed [dict size $touched_nets]"
puts $output "start_nets_rerouted $rerouted"
puts $output [format "worst_move_um %.2f" $worst_move]
dict for {class count} $added_class {
  puts $output "cells_added_$class $count"
}
close $output

# Extract the result for its timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
if {$markers > 0} {
  error "flow stop: $markers rule markers after the ECO"
}
puts "eco: $level written"
