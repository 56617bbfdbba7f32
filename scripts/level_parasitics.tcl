# Parasitics and netlist of one level

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

# Pick the database
# The latest stage that holds one is taken, unless CHECK_STAGE names a stage.
set check_dir [file normalize $::env(CHECK_DIR)]
set stages {final route cts place}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stages [list $::env(CHECK_STAGE)]
}
set database ""
foreach stage $stages {
  set path [expr {$stage eq "final" ? "$build_dir/final.odb" : "$build_dir/$stage/$stage.odb"}]
  if {[file exists $path]} {
    set database $path
    break
  }
}
if {$database eq ""} {
  error "parasitics: no database of $level at stage [join $stages {, }]"
}
puts "parasitics: $level from $database ($stage)"

read_cells ss
read_db $database
set folder $check_dir/$level
file mkdir $folder

# Extract the routed wires, or estimate them from the placement
if {$stage in {final route}} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $folder/$level.spef
  set method "extracted with $extraction_rules"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $folder/$level.spef
  set method "estimated from the placement"
}
if {![file exists $folder/$level.spef] || [file size $folder/$level.spef] == 0} {
  error "parasitics: $folder/$level.spef was not written"
}
puts "parasitics: $folder/$level.spef $method"

# Write the netlist of the same database
write_verilog $folder/$level.v
set record [open $folder/source.txt w]
puts $record "level $level"
puts $record "stage $stage"
puts $record "database $database"
puts $record "parasitics $method"
close $record
puts "parasitics: $folder/$level.v written"
