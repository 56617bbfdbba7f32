# Layout settings and common procedures

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "$root_dir/build"}]
set build_dir [file join $build_root $level]
set platform_dir $::env(PLATFORM_DIR)
set constraint_dir [expr {[info exists ::env(CONSTRAINT_DIR)] ? [file normalize $::env(CONSTRAINT_DIR)] : "$root_dir/constraints"}]
set func_sdc $constraint_dir/$level.func.sdc
set shift_sdc $constraint_dir/$level.shift.sdc

# technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
# The power recovery stage reads the RVT cells too (VT_TAGS of "L SL R").
set vt_tags [expr {[info exists ::env(VT_TAGS)] ? $::env(VT_TAGS) : {L SL}}]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
set sram_master fakeram_256x128
set macro_lefs [list $platform_dir/lef/$sram_master.lef]
set macro_libs [list $platform_dir/lib/NLDM/$sram_master.lib]

# corners: SS for setup, FF for hold, TT for the typical timing views
set corners {ss ff}
set corner_files(ss) SS
set corner_files(ff) FF
set corner_files(tt) TT

# placement and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* ICG*}
set min_routing_layer M2
set min_clock_layer M4
set tap_distance 25

# scan
set scan_enable_port scan_en
set scan_exceptions {*rst_sync*}
set unconstrained_waived {}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_gate_pattern ICG*
set clock_gate_fanout 32
set sram_clock_pin clk
set sram_gate_cell ICGx8DC_ASAP7_75t_L
set sram_branch_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_clock_lead 40.0

# port buffers held as they are through the repairs (a level's setting)
set keep_port_buffers 0

# timing repair after the tree
set setup_margin 10.0
set hold_margin 10.0

# routing and fill
set routing_adjustment 0.25
set pin_clearance 0.1
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
set extraction_rules $platform_dir/rcx_patterns.rules

# partitions
# Partition widths and channels are whole multiples of eight sites (0.432 um), so that every
# partition lands on the top's M5 tracks.
set partition_height 168.48
set macro_step_sites 8
set partitions {vxp_bank vxp_keysort}
set block_lefs {}
set block_view_folders {}

# signal pins as revision A was released
set pin_list_file $flow_dir/pins/$level.pins

source $flow_dir/$level.tcl

# Read the technology, the cells and the macros, with the Liberty of each corner named.
proc read_cells {corner_list} {
  global tech_lef vt_tags platform_dir macro_lefs macro_libs corner_files block_lefs block_view_folders
  read_lef $tech_lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef [concat $macro_lefs $block_lefs] {
    read_lef $lef
  }

  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
  }
  foreach corner $corner_list {
    set option [expr {[llength $corner_list] > 1 ? [list -corner $corner] : {}}]
    set pvt $corner_files($corner)
    foreach tag $vt_tags {
      set vt [string map {L LVT SL SLVT R RVT} $tag]
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty {*}$option $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_$date.lib.gz
      }
      read_liberty {*}$option $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    # The top's constraints drive its inputs from an RVT buffer, which is barred from the layout.
    if {"R" ni $vt_tags} {
      read_liberty {*}$option $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_220122.lib.gz
    }
    foreach lib $macro_libs {
      read_liberty {*}$option $lib
    }
    foreach folder $block_view_folders {
      read_liberty {*}$option $folder/$corner.lib
    }
  }
}

# Read an SDC and stop if any of its object queries matched nothing.
# Behind a built tree the port budgets count from the mean clock arrival, and the clocks are propagated.
proc read_constraints {sdc {tree_built 0}} {
  set ::clock_tree_built $tree_built
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "flow stop: $sdc could not be read: $message"
  }
  set unmatched [regexp -all -line {^.*(not found|there is no clock|no objects? match).*$} $log]
  if {$unmatched > 0} {
    error "flow stop: $unmatched queries in $sdc match nothing"
  }
  puts "constraints: $sdc read, every query matched"
}

# Stop on endpoints that no constraint reaches, but for those the level's settings list.
proc check_endpoints {} {
  global unconstrained_waived
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set log [utl::teeStringEnd]
  set failing {}
  set waived {}
  set listing 0
  foreach line [split $log \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
      set match 0
      foreach pattern $unconstrained_waived {
        if {[string match $pattern $endpoint]} {
          set match 1
        }
      }
      if {$match} {
        lappend waived $endpoint
      } else {
        lappend failing $endpoint
      }
    } else {
      set listing 0
    }
  }
  if {[llength $waived] > 0} {
    puts "constraints: [llength $waived] unconstrained endpoints waived by the settings: $waived"
  }
  if {[llength $failing] > 0} {
    error "flow stop: [llength $failing] unconstrained endpoints, such as [lindex $failing 0]"
  }
  puts "constraints: every other endpoint is constrained"
}

# Read the constraints for timing with wire estimates.
# Clock wires are estimated on their own layer, since the platform's value is far above M5's.
proc setup_timing {sdc {tree_built 0}} {
  global platform_dir dont_use clock_wire_layer
  read_constraints $sdc $tree_built
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use
}

# Stop on a macro that is unplaced, movable, outside the die, off the grid or overlapping another.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [[$block getDb] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "flow stop: macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "flow stop: macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "flow stop: macro $name is off the manufacturing grid at $x $y"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {$first == $second || [$first getName] > [$second getName]} {
        continue
      }
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "flow stop: macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] placed, fixed, inside the die and apart"
}

# Stop on a supply pin without a net, and check each grid.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "flow stop: $open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "flow stop: grid of $net fails: $message"
    }
  }
  puts "supplies: every supply pin connected, VDD and VSS grids pass"
}

# Write the database and the DEF of a stage.
proc save_stage {stage} {
  global build_dir
  set folder $build_dir/$stage
  file mkdir $folder
  write_db $folder/$stage.odb
  write_def $folder/$stage.def
  write_verilog $folder/$stage.v
  puts "saved $folder/$stage.odb"
}

# Load the database of an earlier stage.
proc load_stage {stage corner_list} {
  global build_dir
  read_cells $corner_list
  read_db $build_dir/$stage/$stage.odb
}

# Report cells, area and utilization of the core.
proc report_size {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set std_area 0.0
  set macro_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match *TAPCELL* [$master getName]]} {
      set std_area [expr {$std_area + $area}]
      incr count
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($std_area + $macro_area) / $core_area}]
  puts [format "size: %d cells, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $count $std_area $macro_area $core_area $utilization]
  return [list $count $std_area $macro_area $core_area $utilization]
}

# Return the rising clock arrival at a pin, midway between early and late, in one scene.
proc clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "flow stop: no arrival of $clock at $pin in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}
