# Exception coverage of one level

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set check_dir [file normalize $::env(CHECK_DIR)]
set mode $::env(MODE)
set corner $::env(CORNER)
set session ${mode}_$corner
set folder $check_dir/exceptions/$level
file mkdir $folder
set sdc $constraint_dir/$level.$mode.sdc
set clear_arcs_sdc $constraint_dir/$level.$mode.clear_arcs.sdc
puts "exceptions: $level in $mode mode at the [string toupper $corner] corner, from $sdc and $clear_arcs_sdc"

# Read the final layout with its parasitics
read_cells [list $corner]
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_constraints $sdc 1
read_constraints $clear_arcs_sdc 1
set_propagated_clock [all_clocks]

# Time through the asynchronous clear and preset arcs, which the layout and the sign-off leave out
# Without them a raw reset seems to reach only the synchronizers' own pins.
set sta_preset_clear_arcs_enabled 1

# Collect the path options of a bound or false path
proc path_options {args} {
  set options {}
  set sides {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-from -to -through}} {
      incr index
      lappend options $word [lindex $args $index]
    } elseif {$word in {-setup -hold}} {
      lappend sides $word
    }
  }
  return [list $options $sides]
}

# Count the endpoints that a set of path options reaches
proc count_endpoints {options side} {
  set paths [find_timing_paths -path_delay $side {*}$options -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set ends [dict create]
  set worst ""
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list [dict size $ends] $worst [dict keys $ends]]
}

# Sort an endpoint into output ports, reset synchronizer pins, partition pins and register pins
proc endpoint_kind {name} {
  global partitions
  if {[string first / $name] < 0} {
    return ports
  }
  set instance [file dirname $name]
  if {[string match *rst_sync* $instance]} {
    return synchronizers
  }
  set cell [get_cells -quiet $instance]
  if {$cell ne "" && [get_property $cell ref_name] in $partitions} {
    return partitions
  }
  return registers
}

# Read the exceptions from both files
set exceptions {}
foreach file_name [list $sdc $clear_arcs_sdc] {
  set input [open $file_name]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_max_delay|set_false_path|set_multicycle_path)\s+(.*)$} $line -> command rest]} {
      lappend exceptions [list $command $rest [string trim $line]]
      incr found
    }
  }
  if {$found == 0} {
    error "exceptions: $file_name holds no bound or false path"
  }
}

# Count the endpoints and the worst slack under each exception
# A hold false path removes the paths it names from the hold report, so its endpoints are counted
# on the setup side of the same paths. An exception that matches no path or leaves a negative
# slack fails.
set report [open $folder/$session.txt w]
puts $report "level $level"
puts $report "mode $mode"
puts $report "corner $corner"
set failed 0
set all_ends [dict create]
set number 0
foreach exception $exceptions {
  lassign $exception command rest line
  incr number
  lassign [path_options {*}[eval list $rest]] options sides
  lassign [count_endpoints $options max] count worst ends
  set kinds [dict create ports 0 synchronizers 0 partitions 0 registers 0]
  foreach end $ends {
    dict set all_ends $end 1
    dict incr kinds [endpoint_kind $end]
  }
  set shown [expr {$worst eq "" ? "none" : [format "%.1f" $worst]}]
  set split [join [lmap {kind number_of} $kinds {format "%s %d" $kind $number_of}] ", "]
  puts $report [format "exception %d endpoints %d (%s) worst_slack_ps %s : %s" $number $count $split $shown $line]
  puts [format "exceptions: %5d endpoints (%s), worst %s ps, under %s" $count $split $shown $line]
  if {$count == 0} {
    puts "exceptions: no path matches $line"
    incr failed
  } elseif {[string is double -strict $worst] && $worst < 0} {
    puts "exceptions: negative slack of $shown ps under $line"
    incr failed
  }
}
puts $report "excepted_endpoints [dict size $all_ends]"
puts "exceptions: [dict size $all_ends] endpoints under some exception"

# Time the deassertion paths from the reset synchronizers' clocks
# These start at the synchronizers' last stages and must keep ordinary setup and hold checks.
set synchronizers [get_cells -quiet {*rst_sync.stage2*}]
if {$level eq "kopje_vxp" && [llength $synchronizers] == 0} {
  error "exceptions: no reset synchronizer found at the top"
}
foreach cell $synchronizers {
  set name [get_full_name $cell]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -from $cell -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count [llength $paths]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$count == 0 || $worst eq "INF"} {
      puts "exceptions: deassertion from $name has no timed $side path"
      incr failed
      set shown none
    } else {
      set shown [format "%.1f" $worst]
      if {$worst < 0} {
        incr failed
      }
    }
    puts $report [format "deassertion %s %s endpoints %d worst_slack_ps %s" $name $side $count $shown]
    puts [format "exceptions: deassertion from %s, %s: %d endpoints, worst %s ps" $name $side $count $shown]
  }
  set tag [lindex [split $name .] 0]
  report_checks -path_delay max -from $cell -format full_clock_expanded > $folder/${session}_${tag}_setup.rpt
  report_checks -path_delay min -from $cell -format full_clock_expanded > $folder/${session}_${tag}_hold.rpt
}
close $report

# Stop on a failure
if {$failed > 0} {
  error "exceptions: $failed items fail in $level $session"
}
puts "exceptions: $level $session passes"
