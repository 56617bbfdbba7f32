# Partition abstract and timing view

source [file join [file dirname [info script]] config.tcl]

set corner $::env(CORNER)
load_stage place [list $corner]
set folder $build_dir/abstract
file mkdir $folder

# Strip the driving cells from the constraints
# The timing view would count the driver of the clock port into every arc.
set input [open $func_sdc]
set text [string map [list "\\\n" " "] [read $input]]
close $input
set model_sdc $folder/model_$corner.sdc
set output [open $model_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $output

# Write the timing view of this corner
read_constraints $model_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/$corner.lib
puts "abstract: $folder/$corner.lib written"

# Write the LEF once
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  puts "abstract: $folder/$level.lef written"
}
