# Slack of the paths through the cells of a functional ECO

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $build_dir/eco
puts "eco_paths: $level from $build_dir/final.odb, $mode mode at [string toupper $corner]"

# Load the routed level at one corner, with its extracted wires
read_cells [list $corner]
read_db $build_dir/final.odb
read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}] 1
read_spef $build_dir/final.spef
set block [ord::get_db_block]

# Collect the cells that the ECO added
source $reports/patch.tcl
set names {}
foreach register $eco_registers {
  lappend names [string map {[ \\[ ] \\]} [lindex $register 0]]
}
foreach cell $eco_cells {
  lappend names [lindex $cell 0]
}
foreach inst [$block getInsts] {
  if {[string match eco_output_* [$inst getName]] || [string match eco_tap_buffer_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_paths: no cell $name in $build_dir/final.odb"
  }
  lappend cells [sta::db_inst_to_sta $inst]
}
set pins [get_pins -of_objects $cells]

# Take the worst setup and hold slack over their pins
set worst [dict create setup INF hold INF]
foreach pin $pins {
  foreach {kind property} {setup slack_max hold slack_min} {
    set value [get_property $pin $property]
    if {$value ne "INF" && ([dict get $worst $kind] eq "INF" || $value < [dict get $worst $kind])} {
      dict set worst $kind $value
    }
  }
}
set output [open $reports/paths_${mode}_$corner.txt w]
puts $output "level $level"
puts $output "cells [llength $cells]"
puts $output "setup_ps [dict get $worst setup]"
puts $output "hold_ps [dict get $worst hold]"
puts $output "level_setup_ps [sta::worst_slack -max]"
puts $output "level_hold_ps [sta::worst_slack -min]"
close $output
report_checks -path_delay max -through $pins -format full_clock_expanded -fields {cap slew} \
  > $reports/paths_${mode}_${corner}_setup.rpt
report_checks -path_delay min -through $pins -format full_clock_expanded \
  > $reports/paths_${mode}_${corner}_hold.rpt
puts "eco_paths: [llength $cells] cells, worst setup [dict get $worst setup] ps, worst hold [dict get $worst hold] ps, level [sta::worst_slack -max] and [sta::worst_slack -min] ps"
