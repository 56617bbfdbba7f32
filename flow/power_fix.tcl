# Power recovery: swaps restored where the new wires left a path short

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/power_common.tcl

set reports $build_dir/power
set margin $::env(POWER_SETUP_MARGIN)

# Load the stage's result with its extracted wires
load_both_modes $reports/power.odb $reports/power.spef
set block [ord::get_db_block]
puts "power: $level from $reports/power.odb, setup margin $margin ps"

# Read the stage's changes
set masters [dict create]
set classes [dict create]
set input [open $reports/changes.tsv]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line \t] name class start stage
  dict set masters $name $start
  dict set classes $name $class
}
close $input

# Restore the threshold swaps on and around every path short of the margin
# A downsized cell keeps its size, since its wires were routed for it.
set restored [restore_short_paths $masters $margin 0.0 1 1]
puts "power: $restored swaps restored after extraction"

# Time both modes at both corners
set figures [open $reports/figures.txt w]
set short {}
foreach scene [get_scenes] {
  set name [get_name $scene]
  set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
  set corner [regsub {^shift_} $name {}]
  set setup [sta::worst_slack -max -scene $name]
  set hold [sta::worst_slack -min -scene $name]
  puts $figures "${mode}_${corner}_setup_ps $setup"
  puts $figures "${mode}_${corner}_hold_ps $hold"
  puts [format "power: %s mode at %s, setup %.1f ps, hold %.1f ps" $mode [string toupper $corner] $setup $hold]
  if {($corner eq "ss" && $setup < $margin) || $hold < 0.0} {
    lappend short "$mode at [string toupper $corner]"
  }
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {cap slew fanout} -format full_clock_expanded > $reports/after_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $reports/after_hold.rpt

# Count the changes by kind, class and threshold
set counts [dict create]
set total 0
dict for {name start} $masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now eq $start} {
    continue
  }
  set kind [expr {[regsub {_ASAP7_75t_.*$} $start {}] eq [regsub {_ASAP7_75t_.*$} $now {}] ? "swap" : "smaller"}]
  dict incr counts "$kind/[dict get $classes $name]/[cell_threshold $start]/[cell_threshold $now]"
  incr total
}
dict for {key count} $counts {
  puts $figures "change $key $count"
  puts "power: $key $count"
}
puts $figures "cells_changed $total"
puts $figures "cells_restored_after_extraction $restored"
close $figures
puts "power: $total cells changed"

# Write the final database, DEF, netlist and parasitics
# A swap keeps every wire, so the stage's extraction stands.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
file copy -force $reports/power.spef $build_dir/final.spef
puts "saved $build_dir/final.odb"

# Stop on a missed margin
if {[llength $short] > 0} {
  error "flow stop: after the power recovery the margins are missed in [join $short {, }]"
}
puts "power: $level keeps $margin ps of setup slack at SS and no hold miss"
