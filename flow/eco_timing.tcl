# Timing of an ECO's start or result

source [file join [file dirname [info script]] config.tcl]

set tag $::env(ECO_TAG)
set folder [expr {$tag eq "before" ? [file join [file normalize $::env(START_ROOT)] $level] : $build_dir}]
set reports $build_dir/eco
file mkdir $reports

# Load the database with its extracted wires
read_cells $corners
read_db $folder/final.odb
puts "eco: $tag, $level from $folder/final.odb"

# Time each mode at both corners
# The shift constraints replace the functional ones, so func goes first.
set figures [open $reports/$tag.txt w]
puts $figures "level $level"
puts $figures "database $folder/final.odb"
set setup_worst ""
set hold_worst ""
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set_mode shift
  }
  read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}] 1
  read_spef $folder/final.spef
  foreach scene $corners {
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    puts $figures "${mode}_${scene}_setup_ps $setup"
    puts $figures "${mode}_${scene}_hold_ps $hold"
    puts [format "eco: %s, %s mode at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $tag $mode \
      [string toupper $scene] $setup [sta::total_negative_slack -max -scene $scene] $hold]
    if {$mode eq "func" && ($setup_worst eq "" || $setup < $setup_worst)} {
      set setup_worst $setup
    }
    if {$hold_worst eq "" || $hold < $hold_worst} {
      set hold_worst $hold
    }
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {cap slew fanout} -format full_clock_expanded > $reports/${tag}_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded > $reports/${tag}_${mode}_hold.rpt
}
puts $figures "setup_ps $setup_worst"
puts $figures "hold_ps $hold_worst"
close $figures

# Stop on a miss in the result
if {$tag eq "after" && ($setup_worst < 0 || $hold_worst < 0)} {
  error [format "flow stop: after the ECO, setup WNS %.1f ps, hold WNS %.1f ps" $setup_worst $hold_worst]
}
puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps" $tag $setup_worst $hold_worst]
