# Standalone hand-off constraints

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
source [file join $root_dir scripts port_groups.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set step $::env(STEP)
set handoff [file normalize $::env(HANDOFF_DIR)]
set standalone_sdc $handoff/$level/$level.$mode.$corner.sdc
set record_dir $handoff/checks/sdc/$level
file mkdir $record_dir
puts "handoff: $level in $mode mode at the [string toupper $corner] corner, step $step"

# Stop on a written file that still leans on the helper
proc check_standalone {sdc} {
  set input [open $sdc]
  set text [read $input]
  close $input
  set found [regexp -all -line -inline {^[^#]*(\msource\M|sdc\.tcl|at_mean_arrival|mean_clock_arrival|-reference_pin).*$} $text]
  if {[llength $found] > 0} {
    error "handoff: $sdc still uses the helper: [lindex $found 0]"
  }
}

if {$step eq "read"} {
  check_standalone $standalone_sdc
  if {[info procs at_mean_arrival] ne ""} {
    error "handoff: the helper is loaded before the standalone constraints are read"
  }
}

# Load the final layout and its parasitics
# The top is read flat, with the partitions' netlists and parasitics, as the project's flat
# timing reads it.
if {$level eq "kopje_vxp"} {
  set check_dir [file normalize $::env(CHECK_DIR)]
  set levels [concat $partitions [list $level]]
  source [file join $root_dir scripts flat_design.tcl]
  set spef $check_dir/$level/$level.spef
} else {
  read_cells [list $corner]
  read_db $build_dir/final.odb
  set spef $build_dir/final.spef
  read_spef $spef
}

# Read the constraints
set sdc [expr {$step eq "write" ? "$constraint_dir/$level.$mode.sdc" : $standalone_sdc}]
read_constraints $sdc 1

# Add the top's bounds through the clear arcs, so that the standalone file carries them
if {$step eq "write" && $level eq "kopje_vxp"} {
  read_constraints $constraint_dir/$level.$mode.clear_arcs.sdc 1
}

set_propagated_clock [all_clocks]

# Derate the SRAMs at the top
# The top's constraints hold no SRAM, so the partitions' derate is repeated as flat timing does.
if {$level eq "kopje_vxp"} {
  set srams [get_lib_cells -quiet */$sram_master]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
  set_timing_derate -late -cell_check 1.10 $srams
}

# Read the parasitics again, since the loads were set after them
read_spef $spef

# Record the slack, worst of all, of each port group of the top and of each port
proc record_slack {file_name} {
  global level port_groups
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  set output [open $file_name w]
  foreach {side check} {max setup min hold} {
    puts $output [format "%s_wns_ps %.4f" $check [sta::worst_slack -$side]]
    if {$level eq "kopje_vxp"} {
      foreach group [dict keys $port_groups] {
        puts $output [format "port_%s_%s_wns_ps %.4f" $group $check [port_group_slack $group $side]]
      }
    }
    foreach port $ports {
      set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths -path_delay $side $option $port -sort_by_slack]
      set slack [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "INF"}]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack INF
      } else {
        set slack [format %.4f $slack]
      }
      puts $output [list $check:[get_full_name $port] $slack]
    }
  }
  close $output
}

proc read_figures {file_name} {
  set input [open $file_name]
  set figures [dict create]
  foreach line [split [read $input] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $input
  return $figures
}

if {$step eq "write"} {
  record_slack $record_dir/$mode.$corner.project.txt

  # Write the constraints as read, with the helper's reference pins
  set reference_sdc $record_dir/$mode.$corner.reference.sdc
  write_sdc -digits 6 $reference_sdc

  # Turn each reference pin into a number at this corner
  # A budget counts from the clock arrival at the reference register, late for an input's max
  # delay and an output's min delay, early otherwise. The timer also credits the pessimism of
  # the clock path that the reference register shares with the port's worst path, which no
  # number carries by itself, so that credit goes into the number too.
  set input [open $reference_sdc]
  set lines [split [read $input] \n]
  close $input
  set port_delays 0
  set numbers {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    incr port_delays
    if {![string match *-reference_pin* $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(\S+)\}\]$} \
        $line -> direction value clock side reference port]} {
      error "handoff: port delay not understood: $line"
    }
    set pin [get_pins $reference]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $side $option [get_ports $port] -sort_by_slack]
    set credit [expr {[llength $paths] > 0 ? [sta::time_sta_ui [[lindex $paths 0] check_crpr]] : 0.0}]
    if {$direction eq "input"} {
      set number [expr {$value + ($side eq "max" ? $late : $early) - $credit}]
    } else {
      set number [expr {$value - ($side eq "max" ? $early : $late) - $credit}]
    }
    lappend numbers [list $direction $number $clock $side $port]
  }

  # Replace the port delays
  foreach entry $numbers {
    lassign $entry direction number clock side port
    set_${direction}_delay $number -clock [get_clocks $clock] -$side [get_ports $port]
  }
  puts "handoff: [llength $numbers] of $port_delays port delays rewritten from their reference pins"

  write_sdc -digits 6 $standalone_sdc
  check_standalone $standalone_sdc
  set input [open $standalone_sdc]
  set written [regexp -all -line {^set_(input|output)_delay } [read $input]]
  close $input
  if {$written != $port_delays} {
    error "handoff: $standalone_sdc holds $written port delays, the project's constraints $port_delays"
  }
  puts "handoff: $standalone_sdc written"
  exit
}

# Compare with the project's constraints
record_slack $record_dir/$mode.$corner.standalone.txt
set project [read_figures $record_dir/$mode.$corner.project.txt]
set standalone [read_figures $record_dir/$mode.$corner.standalone.txt]
set failed {}
dict for {name value} $project {
  set other [dict get $standalone $name]
  if {$value eq "INF" || $other eq "INF"} {
    if {$value ne $other} {
      lappend failed $name
    }
    continue
  }
  set difference [expr {$other - $value}]
  if {![string match *:* $name]} {
    puts [format "handoff: %-28s project %10.2f ps, standalone %10.2f ps, difference %+.2f ps" \
      $name $value $other $difference]
  }
  if {abs($difference) > 0.01} {
    lappend failed $name
  }
}
puts "handoff: [dict size $project] figures compared"
if {[llength $failed] > 0} {
  error "handoff: $standalone_sdc changes the slack of [llength $failed] figures, such as [lrange $failed 0 4]"
}
puts "handoff: $level $mode [string toupper $corner] standalone constraints give the same worst slack"
