# Partition abstract and timing view

source [file join [file dirname [info script]] config.tcl]

set corner $::env(CORNER)
read_cells [list $corner]
read_db $build_dir/final.odb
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

# Write the timing view of this corner from the extracted layout
read_spef $build_dir/final.spef
read_constraints $model_sdc 1
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/$corner.lib
puts "abstract: $folder/$corner.lib written"

# Write the LEF once
if {$corner ne [lindex $corners 0]} {
  exit
}
write_abstract_lef -bloat_occupied_layers $folder/$level.lef

# Clip the obstructions to the die and add the supply shapes that cross its edge
# The rails and the via stacks at the straps stand up to 23 nm outside the die, and a blockage
# bloated over them would close the pins at the edge to the top's wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_shapes [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $boxes {
        if {[$shape xMin] < [$die xMin] || [$shape yMin] < [$die yMin] ||
            [$shape xMax] > [$die xMax] || [$shape yMax] > [$die yMax]} {
          dict set edge_shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]] 1
        }
      }
    }
  }
}
set input [open $folder/$level.lef]
set lines [split [read $input] \n]
close $input
set output [open $folder/$level.lef w]
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent \
      [expr {max($x0, [$die xMin] / double($dbu))}] [expr {max($y0, [$die yMin] / double($dbu))}] \
      [expr {min($x1, [$die xMax] / double($dbu))}] [expr {min($y1, [$die yMax] / double($dbu))}]]
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    dict for {shape flag} $edge_shapes {
      lassign $shape layer x0 y0 x1 y1
      puts $output "    LAYER $layer ;"
      puts $output [format "     RECT %.3f %.3f %.3f %.3f ;" [expr {$x0 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    set in_obstruction 0
  }
  puts $output $line
}
close $output
puts "abstract: $folder/$level.lef written, [dict size $edge_shapes] supply shapes at the edge kept"
