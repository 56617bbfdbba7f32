# Placement

source [file join [file dirname [info script]] config.tcl]

load_stage grid $corners
setup_timing $func_sdc
check_endpoints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place globally
global_placement -timing_driven -density $place_density
check_macros
source $flow_dir/stitch.tcl

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Buffer the scan enable
# The func constraints hold scan_en by case analysis, and repair leaves a constant net as it is.
# Lift the case for one more repair and read the constraints again.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_constraints $func_sdc

# Legalize
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Repair setup where it misses
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_last_gasp -max_passes 2
  detailed_placement
  check_placement
}

# Report timing at placement
set reports $build_dir/place
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} \
  -format full > $reports/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
  -format full > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
set setup_wns [sta::worst_slack -max -scene ss]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min -scene ff]
lassign [report_size] cells std_area macro_area core_area utilization
set figures [open $reports/figures.txt w]
foreach {name value} [list level $level cells $cells cell_area_um2 $std_area macro_area_um2 $macro_area \
    core_area_um2 $core_area utilization_pct $utilization setup_wns_ps $setup_wns \
    setup_tns_ps $setup_tns hold_ff_wns_ps $hold_wns] {
  puts $figures "$name $value"
}
close $figures
puts [format "place: WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_wns $setup_tns $hold_wns]

save_stage place
