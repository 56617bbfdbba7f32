# Clock tree

source [file join [file dirname [info script]] config.tcl]

load_stage place $corners
setup_timing $func_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set reports $build_dir/cts
file mkdir $reports

# Buffer the ports
# Every port that switches must meet a buffer, and the clock and the held scan enable are left out.
buffer_ports -inputs -outputs

# Keep the port buffers where the level's settings ask
# Setup repair may remove a port buffer as a buffer on the path, which leaves the port on logic.
if {$keep_port_buffers} {
  set kept {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend kept [$inst getName]
      }
    }
  }
  set_dont_touch [get_cells $kept]
  puts "cts: [llength $kept] port buffers kept from repair"
}

# Take the SRAM clock gates off the clock
# The tree builder would balance each SRAM with the registers. The gates are hung on a branch of
# their own once the tree stands, so that the SRAMs are clocked ahead of their registers.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set gated [[$inst findITerm $sram_clock_pin] getNet]
  set gate NULL
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match $clock_gate_pattern [[$gate getMaster] getName]]} {
    error "flow stop: the clock of [$inst getName] passes no clock gate"
  }
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_net [$iterm getNet]
      $iterm disconnect
      lappend sram_gates [list [$inst getName] [$gate getName] [[$iterm getMTerm] getName]]
    }
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the clock"

# Copy the clock gates to their register groups
# A gate keeps at most clock_gate_fanout registers, found by halving its group along the longer
# side, and each copy stands at the middle of its own group, so that the gates are the leaves of
# the tree. The copies share the gate's enables.
proc halve {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 $half-1] $limit] [halve [lrange $sorted $half end] $limit]]
}

set sram_gate_names [lmap entry $sram_gates {lindex $entry 1}]
set copies 0
foreach gate [$block getInsts] {
  if {![string match $clock_gate_pattern [[$gate getMaster] getName]] || [$gate getName] in $sram_gate_names} {
    continue
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set gated [$output getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [halve $sinks $clock_gate_fanout]
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block [$gated getName]_copy$index]
      [$copy findITerm [[$output getMTerm] getName]] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
global_connect
puts "cts: $copies copies of clock gates added"

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Strengthen the SRAM clock gates
# A single-strength gate drives the 25 fF clock pin of the macro at over 300 ps of slew, and a
# buffer behind it would cost the lead.
foreach entry $sram_gates {
  [$block findInst [lindex $entry 1]] swapMaster [[ord::get_db] findMaster $sram_gate_cell]
}

# Read the constraints again behind the tree
setup_timing $func_sdc 1
estimate_parasitics -placement
report_clock_skew > $reports/skew_before_repair.rpt
foreach scene $corners {
  set register_mean($scene) [mean_clock_arrival clk $scene]
  puts [format "cts: registers at %.1f ps mean in %s" $register_mean($scene) $scene]
}

# Hang the SRAM gates on a branch of their own
# The branch buffer stands beside the root buffer on the port net, so that the registers keep
# their latency. Its size is chosen for the lead at SS, averaged over the SRAMs. The lead shrinks
# with the delays at FF.
if {[llength $sram_gates] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set gate_pins {}
  foreach entry $sram_gates {
    lassign $entry sram gate pin
    [[$block findInst $gate] findITerm $pin] connect $clock_net
    lappend gate_pins [get_pins $gate/$pin]
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set setup_scene [lindex $corners 0]
  set trials [open $reports/sram_trials.txt w]
  set best {}
  foreach cell $sram_branch_buffers {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $gate_pins -location $location \
      -buffer_name sram_branch -net_name sram_branch]
    estimate_parasitics -placement
    set lead 0.0
    foreach entry $sram_gates {
      set arrival [clock_arrival [lindex $entry 0]/$sram_clock_pin $setup_scene]
      set lead [expr {$lead + $register_mean($setup_scene) - $arrival}]
    }
    set lead [expr {$lead / [llength $sram_gates]}]
    puts $trials [format "%s %.1f" $cell $lead]
    if {$best eq "" || abs($lead - $sram_clock_lead) < abs([lindex $best 1] - $sram_clock_lead)} {
      set best [list $cell $lead]
    }
    remove_buffers [get_name $buffer]
  }
  close $trials
  lassign $best cell lead
  insert_buffer -buffer_cell $cell -load_pins $gate_pins -location $location \
    -buffer_name sram_branch -net_name sram_branch
  estimate_parasitics -placement
  puts [format "cts: SRAM branch on %s, %.1f ps ahead of the registers in %s" $cell $lead $setup_scene]
}

# Report hold before repair
foreach scene $corners {
  report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
    -format end > $reports/hold_before_repair_$scene.rpt
}

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 4
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Report timing behind the tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} \
  -format full > $reports/setup.rpt
foreach scene $corners {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
    -format full > $reports/hold_$scene.rpt
}
report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
set figures [open $reports/figures.txt w]
foreach scene $corners {
  set mean [mean_clock_arrival clk $scene]
  puts $figures "register_latency_${scene}_ps $mean"
  foreach entry $sram_gates {
    set sram [lindex $entry 0]
    set lead [expr {$mean - [clock_arrival $sram/$sram_clock_pin $scene]}]
    puts $figures "sram_lead_${scene}_ps $sram $lead"
    puts [format "cts: %s clocked %.1f ps ahead in %s" $sram $lead $scene]
  }
  set setup_wns [sta::worst_slack -max -scene $scene]
  set hold_wns [sta::worst_slack -min -scene $scene]
  puts $figures "setup_wns_${scene}_ps $setup_wns"
  puts $figures "hold_wns_${scene}_ps $hold_wns"
  puts [format "cts: %s WNS %.1f ps, hold WNS %.1f ps, registers at %.1f ps" $scene $setup_wns $hold_wns $mean]
}
lassign [report_size] cells std_area macro_area core_area utilization
puts $figures "cells $cells"
puts $figures "cell_area_um2 $std_area"
puts $figures "utilization_pct $utilization"
close $figures

save_stage cts
