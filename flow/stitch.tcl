# Scan chain stitching

set block [ord::get_db_block]

# scan ports of each clock domain, one chain a port
set chain_ports [dict create \
  vxp_bank {clk {0 1}} \
  vxp_keysort {clk {0 1 2 3}} \
  kopje_vxp {clk {12 13 14} reg_clk {15}}]
if {![dict exists $chain_ports $level]} {
  error "flow stop: no scan chains are planned for $level"
}

# Follow a clock pin back through clock gates and buffers to its port.
# An inverter on the way makes a domain of its own, which the plan then lacks.
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return "gate $master"
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    set iterm [lindex $inputs 0]
  }
  return "too deep"
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order units in stripes along the long axis of their box, every other stripe reversed.
# The stripe width that keeps the path shortest is about sqrt(3 area / count).
proc serpentine {units flip_stripes flip_first} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$width >= $height} {
    set along 0
    set across 1
    set low [tcl::mathfunc::min {*}$ys]
    set span $height
  } else {
    set along 1
    set across 0
    set low [tcl::mathfunc::min {*}$xs]
    set span $width
  }
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $units])}]
  set count [expr {max(1, int(round($span / $pitch)))}]
  set stripes [lrepeat $count {}]
  foreach unit $units {
    set index [expr {min($count - 1, int(([lindex $unit $across] - $low) * $count / double($span)))}]
    lset stripes $index [concat [lindex $stripes $index] [list $unit]]
  }
  if {$flip_stripes} {
    set stripes [lreverse $stripes]
  }
  set order {}
  set reverse $flip_first
  foreach stripe $stripes {
    set sorted [lsort -integer -index $along $stripe]
    if {$reverse} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set reverse [expr {!$reverse}]
  }
  return $order
}

# Pick the serpentine that runs from nearest the scan input to nearest the scan output.
proc best_route {units in_point out_point} {
  set best {}
  foreach flip_stripes {0 1} {
    foreach flip_first {0 1} {
      set order [serpentine $units $flip_stripes $flip_first]
      set cost [expr {[distance $in_point [lrange [lindex $order 0] 0 1]] + \
        [distance [lrange [lindex $order end] 0 1] $out_point]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $order]
      }
    }
  }
  return $best
}

# Remove a net that drives nothing, with the tie or buffer chain in front of it.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master]} {
      error "flow stop: [$inst getName] ($master) drives a scan output"
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Clear the tie net for the scan inputs
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  error "flow stop: $level has no net scan_tie_low from the scan swap"
}
$tie_net setDoNotTouch 0

# Sort the scan flops into clock domains
set domains [dict create]
set flop_count 0
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SI"} {
    continue
  }
  set inst [$iterm getInst]
  set source [clock_source [$inst findITerm CLK]]
  dict lappend domains $source $inst
  incr flop_count
}
foreach source [dict keys $domains] {
  if {![dict exists $chain_ports $level $source]} {
    error "flow stop: [llength [dict get $domains $source]] scan flops are clocked from $source,\
      which has no chain, such as [[lindex [dict get $domains $source] 0] getName]"
  }
}
puts "scan: $flop_count scan flops in [dict size $domains] clock domains"

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex $vt_tags 0]]
file mkdir $build_dir/place
set chain_file [open $build_dir/place/scan_chains.txt w]
set stitched_count 0

foreach {source ports} [dict get $chain_ports $level] {
  if {![dict exists $domains $source]} {
    error "flow stop: no scan flop is clocked from $source"
  }

  # Keep each synchronizer's two stages together
  # A chain must never end on a first stage, and its output may feed only the second stage.
  set flops [dict get $domains $source]
  set names [dict create]
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regsub {\.stage1\y} $name {.stage2} partner] && [dict exists $names $partner]} {
      set members [list $inst [dict get $names $partner]]
    } elseif {[regexp {\.stage[12]\y} $name]} {
      if {[regsub {\.stage2\y} $name {.stage1} partner] && [dict exists $names $partner]} {
        continue
      }
      error "flow stop: synchronizer stage $name has no partner on $source"
    } else {
      set members [list $inst]
    }
    lappend units [concat [center $inst] [list $members]]
  }

  # Cut the domain into balanced groups along its long axis
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set units [lsort -integer -index $along $units]
  set chain_count [llength $ports]
  set total [llength $flops]
  set groups {}
  set group {}
  set filled 0
  foreach unit $units {
    lappend group $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= round(double([llength $groups] + 1) * $total / $chain_count) && [llength $groups] < $chain_count - 1} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  set group_indices {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lappend group_indices $index
  }

  # Give each group the scan ports that suit it best
  set costs [dict create]
  foreach port $ports {
    foreach name [list scan_in\[$port\] scan_out\[$port\]] {
      if {[$block findBTerm $name] eq "NULL"} {
        error "flow stop: $level has no port $name"
      }
    }
    set in_point [center [$block findBTerm scan_in\[$port\]]]
    set out_point [center [$block findBTerm scan_out\[$port\]]]
    foreach group_index $group_indices {
      dict set costs $port $group_index [best_route [lindex $groups $group_index] $in_point $out_point]
    }
  }
  set best {}
  foreach order [permutations $group_indices] {
    set cost 0
    foreach port $ports group_index $order {
      set cost [expr {$cost + [lindex [dict get $costs $port $group_index] 0]}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $order]
    }
  }

  foreach port $ports group_index [lindex $best 1] {
    set route [lindex [dict get $costs $port $group_index] 1]
    set chain {}
    foreach unit $route {
      lappend chain {*}[lindex $unit 2]
    }

    # Connect the scan input to the first flop
    set in_port [$block findBTerm scan_in\[$port\]]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_in\[$port\]]
      $in_port connect $net
    }
    set wire [distance [center $in_port] [center [lindex $chain 0]]]

    # Connect each flop to the output of the one before
    foreach inst $chain {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $net
      }
    }
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set wire [expr {$wire + [distance [center [lindex $chain $index-1]] [center [lindex $chain $index]]]}]
    }

    # Move the scan output from its constant to a buffer beside the last flop
    # The buffer keeps the port's load off the last flop's functional paths.
    set out_port [$block findBTerm scan_out\[$port\]]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_unloaded $old_net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port]
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER {$iterm connect [$block findNet VDD]}
        GROUND {$iterm connect [$block findNet VSS]}
        default {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          } else {
            set out_net [odb::dbNet_create $block scan_out\[$port\]]
            $iterm connect $out_net
            $out_port connect $out_net
          }
        }
      }
    }
    set wire [expr {$wire + [distance [center [lindex $chain end]] [center $out_port]]}]

    set length [llength $chain]
    incr stitched_count $length
    puts [format "scan: chain %d on %s, %d flops, %.0f um from scan_in\[%d\] to scan_out\[%d\]" \
      $port $source $length [expr {double($wire) / $dbu}] $port $port]
    puts $chain_file "chain $port $source $length"
    foreach inst $chain {
      puts $chain_file "  [$inst getName]"
    }
  }
}
close $chain_file

# Remove the tie once every scan input has left it
set left [llength [$tie_net getITerms]]
if {$left != 1 || $stitched_count != $flop_count} {
  error "flow stop: $stitched_count of $flop_count scan flops stitched, [expr {$left - 1}] scan inputs still tied"
}
foreach iterm [$tie_net getITerms] {
  odb::dbInst_destroy [$iterm getInst]
}
odb::dbNet_destroy $tie_net
puts "scan: $stitched_count flops stitched, tie removed, chains in $build_dir/place/scan_chains.txt"
