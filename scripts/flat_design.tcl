# Flat design of the top

# Read the stage of each level
# Clocks are propagated only when every level has its tree.
set propagated 1
foreach name $levels {
  set record_file $check_dir/$name/source.txt
  if {![file exists $record_file]} {
    error "flat: $record_file is missing, so the parasitics of $name were not written"
  }
  set record [open $record_file]
  set text [read $record]
  close $record
  regexp -line {^stage (\S+)} $text -> stage($name)
  regexp -line {^database (\S+)} $text -> database($name)
  regexp -line {^parasitics (.*)$} $text -> method($name)
  puts "flat: $name from its $stage($name) database, parasitics $method($name)"
  if {$stage($name) ni {final route cts}} {
    set propagated 0
  }
}
puts "flat: clocks [expr {$propagated ? {propagated} : {ideal, because a level has no tree yet}}]"

# Read the cells of the corner
# Only Liberty is read, so that each partition links from its own netlist and not from its
# timing view.
set pvt $corner_files($corner)
foreach tag $vt_tags {
  set vt [string map {SL SLVT L LVT R RVT} $tag]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
if {"R" ni $vt_tags} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_220122.lib.gz
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Link the top with the partitions' netlists
foreach name $levels {
  read_verilog $check_dir/$name/$name.v
}
if {![link_design $level]} {
  error "flat: $level does not link"
}

# Read the parasitics, each partition's once for every instance
read_spef $check_dir/$level/$level.spef
set boundary {}
set blocks {}
foreach partition $partitions {
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  if {[llength $instances] == 0} {
    error "flat: no instance of $partition in $level"
  }
  foreach instance $instances {
    set path [get_full_name $instance]
    read_spef -path $path $check_dir/$partition/$partition.spef
    lappend blocks $path
    lappend boundary {*}[get_pins -quiet $path/*]
  }
  puts "flat: parasitics of $partition read into [llength $instances] instances"
}
