# Taps and power grid

source [file join [file dirname [info script]] config.tcl]

load_stage scan {ss}
set block [ord::get_db_block]

# Place taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# Stop on a row without a tap
set tap_x [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tap_x [$box yMin] [$box xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $tap_x [$box yMin]]} {
    foreach x [dict get $tap_x [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr bare
  }
}
if {$bare > 0} {
  error "flow stop: $bare rows have no tap"
}
puts "grid: [llength [$block getRows]] rows, each with taps"

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add the top straps
# The cut pitch keeps the V6 cuts 45 nm apart, which the DRC deck wants and the default via array misses.
if {$max_routing_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $top_strap_pitch -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# Join the SRAMs from the M5 straps
if {[llength [get_cells -quiet -filter "ref_name == $sram_master" *]] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Join the partitions from the M7 straps
if {[llength $block_lefs] > 0} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partitions -halo $macro_halo
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
check_supplies -floorplanning

save_stage grid
