# Top timing from the hand-off views

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set handoff [file normalize $::env(HANDOFF_DIR)]
set corner $::env(CORNER)
set flat_figures [file normalize $::env(FLAT_FIGURES)]
set platform_dir $::env(PLATFORM_DIR)
set top kopje_vxp
set partitions {vxp_bank vxp_keysort}
set pvt [string toupper $corner]
puts "model: $top from $handoff at the $pvt corner"

# Read the technology, the cells and the partitions' LEF views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach partition $partitions {
  read_lef $handoff/$partition/$partition.lef
}

# Read the cells' Liberty and the partitions' timing models
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
foreach partition $partitions {
  read_liberty $handoff/$partition/$partition.$corner.lib
}

# Read the top's routed DEF, parasitics and constraints
read_def $handoff/$top/$top.def
read_spef $handoff/$top/$top.$corner.spef
read_sdc $handoff/$top/$top.func.$corner.sdc
set_propagated_clock [all_clocks]

# Collect the partitions' pins
set boundary {}
file delete -force $handoff/model_setup.rpt $handoff/model_hold.rpt
foreach partition $partitions {
  foreach instance [get_cells -filter "ref_name == $partition" *] {
    lappend boundary {*}[get_pins [get_full_name $instance]/*]
  }
}
if {[llength $boundary] == 0} {
  error "model: no partition instance found in $top"
}

# Time the paths across the partitions' edges
set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
# A model's input pin ends a path and its output pin lies on one.
set inputs [lsearch -all -inline -not [lmap pin $boundary {
  expr {[get_property $pin direction] eq "input" ? $pin : ""}}] {}]
set outputs [lsearch -all -inline -not [lmap pin $boundary {
  expr {[get_property $pin direction] eq "output" ? $pin : ""}}] {}]
set model_slack ""
foreach {option pins} [list -to $inputs -through $outputs] {
  set paths [find_timing_paths -path_delay $side $option $pins -group_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack ne "INF" && ($model_slack eq "" || $slack < $model_slack)} {
      set model_slack $slack
    }
  }
  report_checks -path_delay $side $option $pins -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded >> $handoff/model_${check}.rpt
}
if {$model_slack eq ""} {
  error "model: no $check path crosses a partition's edge"
}

# Compare with flat timing
set flat_slack ""
set input [open $flat_figures]
foreach line [split [read $input] \n] {
  if {[lindex $line 0] eq "boundary_${check}_wns_ps"} {
    set flat_slack [lindex $line 1]
  }
}
close $input
if {$flat_slack eq ""} {
  error "model: $flat_figures holds no boundary_${check}_wns_ps"
}
set difference [expr {$model_slack - $flat_slack}]
set output [open $handoff/model_${check}.txt w]
puts $output [format "model_%s_wns_ps %.2f" $check $model_slack]
puts $output [format "flat_%s_wns_ps %.2f" $check $flat_slack]
puts $output [format "difference_ps %.2f" $difference]
close $output
puts [format "model: %s WNS across the partitions' edges %.1f ps with the views, %.1f ps flat, difference %+.1f ps" \
  $check $model_slack $flat_slack $difference]
