# Fill and final database

source [file join [file dirname [info script]] config.tcl]

load_stage route $corners
set block [ord::get_db_block]
set reports $build_dir/finish
file mkdir $reports

# Fill the rows and connect the supplies
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
check_supplies

# Stop on a row with a gap
set gaps 0
set cells_at [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    dict lappend cells_at [$box yMin] [list [$box xMin] [$box dx]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set filled 0
  if {[dict exists $cells_at [$box yMin]]} {
    foreach cell [dict get $cells_at [$box yMin]] {
      lassign $cell x width
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        incr filled $width
      }
    }
  }
  if {$filled < [$box dx]} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "flow stop: $gaps rows keep gaps after fill"
}
puts "finish: [llength [$block getRows]] rows filled"

# Write the final database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "saved $build_dir/final.odb"

# Check the rules on the filled layout
drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "finish: $markers rule markers after fill"

# Time the extracted layout
# The extraction drops the router's patches, so the database is not written after it.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
setup_timing $func_sdc 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/setup.rpt
foreach scene $corners {
  report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/hold_$scene.rpt
}
report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# Record the figures
set figures [open $reports/figures.txt w]
puts $figures "level $level"
puts $figures "rule_markers $markers"
foreach scene $corners {
  set mean [mean_clock_arrival clk $scene]
  set setup_wns [sta::worst_slack -max -scene $scene]
  set setup_tns [sta::total_negative_slack -max -scene $scene]
  set hold_wns [sta::worst_slack -min -scene $scene]
  set hold_tns [sta::total_negative_slack -min -scene $scene]
  foreach {name value} [list register_latency $mean setup_wns $setup_wns setup_tns $setup_tns \
      hold_wns $hold_wns hold_tns $hold_tns] {
    puts $figures "${name}_${scene}_ps $value"
  }
  puts [format "finish: %s WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, registers at %.1f ps" \
    $scene $setup_wns $setup_tns $hold_wns $mean]
  foreach inst [get_cells -quiet -filter "ref_name == $sram_master" *] {
    set sram [get_full_name $inst]
    set lead [expr {$mean - [clock_arrival $sram/$sram_clock_pin $scene]}]
    puts $figures "sram_lead_${scene}_ps $sram $lead"
  }
}
lassign [report_size] cells std_area macro_area core_area utilization
foreach {name value} [list cells $cells cell_area_um2 $std_area macro_area_um2 $macro_area \
    core_area_um2 $core_area utilization_pct $utilization] {
  puts $figures "$name $value"
}
close $figures
