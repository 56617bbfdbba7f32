# Top timed from its own timing model

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir scripts slot.tcl]
source [file join $root_dir scripts port_groups.tcl]
set handoff [file normalize $::env(HANDOFF_DIR)]
set corner $::env(CORNER)
set project_sdc [file normalize $::env(PROJECT_SDC)]
set flat_figures [file normalize $::env(FLAT_FIGURES)]
set platform_dir $::env(PLATFORM_DIR)
set top kopje_vxp
set pvt [string toupper $corner]
set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set folder $handoff/checks/model
file mkdir $folder
puts "model: $top from its own $pvt model, $check"

# Read the top's views and the driving cell's Liberty
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $handoff/$top/$top.lef
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_220122.lib.gz
read_liberty $handoff/$top/$top.$corner.lib

# Link a slot with one instance of the top
write_slot $handoff/$top/$top.v $folder/slot.v
read_verilog $folder/slot.v
link_design vxp_slot

# Take the clocks, derates, crossings, drive and load from the top's functional constraints
# Lines that need a clock arrival are left out. The model's clock-to-output arcs hold underated
# delays while its setup and hold arcs hold derated ones, so the global derate is taken: it
# scales cell delays and leaves checks alone.
set input [open $project_sdc]
set text [string map [list "\\\n" " "] [read $input]]
close $input
set taken 0
foreach line [split $text \n] {
  if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate|set_driving_cell|set_load)\M} $line] ||
      [regexp {^\s*(set_max_delay|set_false_path)\M.*-from \[get_clocks} $line]} {
    eval $line
    incr taken
  }
}
set_propagated_clock [all_clocks]
puts "model: $taken lines of $project_sdc taken"

# Apply the port budgets from the slot's clock edge
set core_period [get_property [get_clocks clk] period]
set register_period [get_property [get_clocks reg_clk] period]
set shares {
  pt_inputs {clk 0.40} pt_tready {clk 0.40} vx_tready {clk 0.45} vx_outputs {clk 0.45}
  reg_inputs {reg_clk 0.50} reg_outputs {reg_clk 0.50}
}
foreach group [dict keys $port_groups] {
  lassign [dict get $port_groups $group] option names
  lassign [dict get $shares $group] clock share
  set direction [expr {$option eq "-from" ? "input" : "output"}]
  set period [expr {$clock eq "clk" ? $core_period : $register_period}]
  dict set budgets $group [expr {round($share * $period * 10.0) / 10.0}]
  set_${direction}_delay [dict get $budgets $group] -max -clock [get_clocks $clock] [get_ports $names]
  set_${direction}_delay 0.0 -min -clock [get_clocks $clock] [get_ports $names]
}
puts [format "model: budgets from a clk period of %.1f ps and a reg_clk period of %.1f ps" \
  $core_period $register_period]

# Read the flat figures and the clock arrival that the standalone constraints add to each budget
set flat [dict create]
set input [open $flat_figures]
foreach line [split [read $input] \n] {
  if {[llength $line] == 2} {
    dict set flat {*}$line
  }
}
close $input
set input [open $handoff/$top/$top.func.$corner.sdc]
set standalone [read $input]
close $input

# Compare each port group
set rows {}
foreach group [dict keys $port_groups] {
  set key port_${group}_${check}_wns_ps
  if {![dict exists $flat $key]} {
    error "model: $flat_figures holds no $key"
  }
  set model_slack [port_group_slack $group $side]
  set flat_slack [dict get $flat $key]
  set difference [expr {$model_slack - $flat_slack}]

  # The flat paths count the budget from the reference register's clock arrival, which the
  # slot's ideal edge leaves out. Its sign follows the check and the direction.
  lassign [dict get $port_groups $group] option names
  set port [get_full_name [lindex [get_ports $names] 0]]
  set direction [expr {$option eq "-from" ? "input" : "output"}]
  set suffix " -$side -add_delay \[get_ports \{$port\}\]"
  set number ""
  foreach line [split $standalone \n] {
    if {[string match "set_${direction}_delay *" $line] &&
        [string range $line end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
      regexp {^\S+ (\S+)} $line -> number
    }
  }
  if {$number eq ""} {
    error "model: no $side $direction delay of $port in the standalone constraints"
  }
  set budget [expr {$side eq "max" ? [dict get $budgets $group] : 0.0}]
  set arrival [expr {$direction eq "input" ? $number - $budget : $budget - $number}]
  set sign [expr {($direction eq "input") == ($check eq "setup") ? 1 : -1}]
  set residual [expr {$difference - $sign * $arrival}]
  lappend rows [format "%s %.2f %.2f %+.2f %.2f %+.2f" $group $model_slack $flat_slack $difference $arrival $residual]
  puts [format "model: %-11s %s %9.2f ps with the model, %9.2f ps flat, difference %+7.2f ps, clock arrival %6.2f ps, rest %+6.2f ps" \
    $group $check $model_slack $flat_slack $difference $arrival $residual]
}
set output [open $folder/$corner.txt w]
puts $output "group model_ps flat_ps difference_ps arrival_ps rest_ps"
puts $output [join $rows \n]
close $output
report_checks -path_delay $side -group_path_count 6 -format full_clock_expanded > $folder/$corner.rpt
