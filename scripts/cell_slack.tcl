# Class, threshold and setup slack of every cell of one level

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
source $flow_dir/power_common.tcl

set output [file normalize $::env(SLACK_TABLE)]
file mkdir [file dirname $output]
puts "slack: $level from $build_dir/final.odb"

# Load the routed level at SS alone
read_cells ss
read_db $build_dir/final.odb

# Take each cell's worst setup slack over its pins in each mode
# The shift constraints replace the functional ones, so func goes first.
set slack [dict create]
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set_mode shift
  }
  read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}] 1
  read_spef $build_dir/final.spef
  if {$mode eq "func"} {
    set classes [cell_classes]
  }
  foreach inst [get_cells *] {
    set worst INF
    foreach pin [get_pins -of_objects $inst] {
      set value [get_property $pin slack_max]
      if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} {
        set worst $value
      }
    }
    dict set slack [string map {\\ {}} [get_full_name $inst]] $mode $worst
  }
  puts [format "slack: %s mode, worst setup %.1f ps at SS" $mode [sta::worst_slack -max]]
}

# Write the table
set table [open $output w]
puts $table "instance\tcell\tclass\tthreshold\tfunc_setup_ps\tshift_setup_ps"
dict for {name class} $classes {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  # Names are written without escapes, as the sign-off's power table has them.
  set name [string map {\\ {}} $name]
  set func INF
  set shift INF
  if {[dict exists $slack $name]} {
    set func [dict get $slack $name func]
    set shift [dict get $slack $name shift]
  }
  puts $table [join [list $name $master $class [cell_threshold $master] $func $shift] \t]
}
close $table
puts "slack: [dict size $classes] cells written to $output"
