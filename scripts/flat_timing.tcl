# Flat timing across the hierarchy

set ::env(LEVEL) kopje_vxp
source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set check_dir [file normalize $::env(CHECK_DIR)]
set mode $::env(MODE)
set corner $::env(CORNER)
set session ${mode}_$corner
set reports $check_dir/flat/$session
file mkdir $reports
set levels [concat $partitions [list $level]]
puts "flat: $mode mode at the [string toupper $corner] corner"

# Read the netlists and parasitics of every level
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# Read the constraints
read_constraints $constraint_dir/$level.$mode.sdc $propagated
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Derate the SRAMs
# The top's constraints hold no SRAM, so the partitions' derate for the typical-only view is
# repeated here.
set srams [get_lib_cells -quiet */$sram_master]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# Read the top's parasitics again
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $check_dir/$level/$level.spef

# Stop on timed drivers without parasitics
# Unloaded outputs and constant nets carry none and do not count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_ports -quiet -of_objects $net]]
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other ne $pin && [get_property $other direction] eq "input"} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "flat: [llength $missing] timed drivers have no parasitics, such as [lindex $missing 0]"
}
puts "flat: every timed driver has parasitics"

# Report slack
set figures [open $reports/figures.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "clocks [expr {$propagated ? {propagated} : {ideal}}]"
foreach name $levels {
  puts $figures "stage_$name $stage($name)"
  puts $figures "database_$name $database($name)"
}
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  puts $figures [format "%s_ps %.2f" $name $value]
}
puts [format "flat: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "flat: hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {cap slew fanout} -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {cap slew fanout} -format full_clock_expanded > $reports/hold.rpt

# Report the worst paths across the partitions' edges
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "flat: no $check path crosses a partition's edge"
  }
  puts $figures [format "boundary_%s_wns_ps %.2f" $check [get_property [lindex $ends 0] slack]]
  puts "flat: worst $check paths across a partition's edge"
  foreach end [lrange $ends 0 4] {
    puts [format "  %8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {cap slew fanout} -format full_clock_expanded > $reports/boundary_$check.rpt
}

# Report the worst path of each port group
source [file join [file dirname [file normalize [info script]]] port_groups.tcl]
foreach group [dict keys $port_groups] {
  foreach {side check} {max setup min hold} {
    puts $figures [format "port_%s_%s_wns_ps %.2f" $group $check [port_group_slack $group $side]]
  }
}

# Report the worst path of each known risk class
# The classes are the sort network's cross-stage wiring, the distribution and drain buses across
# the top band, and each bank's same-voxel merge loop beside its SRAMs.
set network [get_cells -quiet u_keysort/u_bitonic*]
set classes [list \
  sort_network [list -from $network -to $network] \
  distribution_bus [list -through [get_pins -quiet u_bank*/dist_*]] \
  drain_bus [list -through [get_pins -quiet u_bank*/drn_*]] \
  merge_loop [list -to [get_cells -quiet u_bank*/u_rmw*]]]
foreach {name options} $classes {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "flat: no $check path in the class $name"
    }
    set path [lindex $paths 0]
    puts $figures [format "class_%s_%s_wns_ps %.2f" $name $check [get_property $path slack]]
    puts [format "flat: %s, worst %s %.1f ps, %s -> %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max {*}$options -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {cap slew fanout} -format full_clock_expanded > $reports/class_$name.rpt
}

# Report the clock latency at the registers of each level
# Macros and clock gates are no sinks of the tree and are left out. An ideal clock has no
# latency to report.
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
foreach clock [expr {$propagated ? [all_clocks] : {}}] {
  set clock_name [get_name $clock]
  array unset latencies
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell eq $sram_master || [string match ICG* $cell]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "INF" || $late eq "INF"} {
      continue
    }
    set head [lindex [split [get_full_name $pin] /] 0]
    set owner [expr {$head in $blocks ? $head : $level}]
    lappend latencies($owner) [expr {($early + $late) / 2.0}]
  }
  foreach owner [lsort [array names latencies]] {
    set values $latencies($owner)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $figures [format "latency %s %s registers %d min_ps %.2f mean_ps %.2f max_ps %.2f" \
      $clock_name $owner [llength $values] $low $mean $high]
    puts [format "flat: %s at the %d registers of %s: %.1f to %.1f ps, mean %.1f ps" \
      $clock_name [llength $values] $owner $low $high $mean]
  }
}
foreach block [expr {$propagated ? $blocks : {}}] {
  set pin [get_pins $block/clk]
  puts $figures [format "clock_pin %s arrival_ps %.2f" $block \
    [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]]
}
close $figures

# Stop on a miss
if {$setup_wns < 0 || $hold_wns < 0} {
  error [format "flat: %s misses, setup WNS %.1f ps, hold WNS %.1f ps" $session $setup_wns $hold_wns]
}
puts "flat: $session meets setup and hold"
