# Kopje-VXP synthesis

# read the words: LEVEL [OUT_DIR] [NAME=VALUE ...]
set level [lindex $argv 0]
set out_dir [lindex $argv 1]
if {$out_dir eq ""} {
    set out_dir build/$level/synth
}
set parameters [lrange $argv 2 end]
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
puts "synth: $level into $out_dir, threads $threads, parameters {$parameters}"
file mkdir $out_dir

# locate the kit
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM

# read LVT first, which sets the units and gives the flops
puts "synth: reading libraries"
foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Read SLVT for logic only, so that flops, clock gates and clock buffers stay LVT.
foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz

# The constraints drive the top's inputs from an RVT buffer. Read its library for that cell
# alone and bar every RVT cell from the netlist.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x128.lib

# read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Bar the cells that the platform bars, scan flops, which layout swaps in, and DFFHQx4,
# which has no scan twin. Latches come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Aim at 92% of the period, which is the 0.90 ns design target, to leave room for the
# revision B ECO. Price SLVT leakage high enough that it goes only where timing needs it.
set_layout_estimate -figures {leak_price 0.3 aim 0.92}

# keep registers as written for the RTL check
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the RTL, with the package first
# RTL_DIR names a patched copy of the RTL, and SDC_DIR the constraints that go with it.
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sources [list $rtl_dir/vxp_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
    if {$file ne "$rtl_dir/vxp_pkg.sv"} {
        lappend sources $file
    }
}
set rtl_options [list -top $level]
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}

# leave the partitions to their own runs at the top
if {$level eq "kopje_vxp"} {
    lappend rtl_options -blackbox vxp_bank -blackbox vxp_keysort
}
read_rtl {*}$rtl_options {*}$sources

# read the functional constraints
puts "synth: reading $sdc_dir/$level.func.sdc"
read_sdc -read_dir /opt/signoff $sdc_dir/$level.func.sdc

# keep every clock gate, enabled or not
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

# build the netlist
puts "synth: building"
synthesize -stages $out_dir/stages

# write the netlist and reports
write_netlist $out_dir/netlist.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end -as_given > $out_dir/endpoints.txt
report_checks -path_count 5 -as_given > $out_dir/paths.txt
report_check_types -violators > $out_dir/electrical.txt
report_results
puts "synth: netlist $out_dir/netlist.v"
