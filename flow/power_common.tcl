# Procedures of the power recovery stage

# Return a dict of instance name to class: sram, partition, fill, clock, clock_gate, register,
# port_buffer, repair_buffer or logic. The clock network is traced from each clock's source port
# through buffers, inverters and the clock pins of clock gates.
proc cell_classes {} {
  set block [ord::get_db_block]
  set classes [dict create]

  # fixed kinds by master
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict set classes [$inst getName] [expr {[string match fakeram* $name] ? "sram" : "partition"}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* $name] ||
              [string match TAPCELL* $name]} {
      dict set classes [$inst getName] fill
    } elseif {[string match ICG* $name]} {
      dict set classes [$inst getName] clock_gate
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
      dict set classes [$inst getName] register
    }
  }

  # clock network
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin ne "CLK"} {
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        continue
      }
      if {![string match ICG* $master]} {
        dict set classes [$inst getName] clock
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }

  # port buffers and the rest
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $classes [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        dict set classes [$inst getName] port_buffer
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $classes $name]} {
      continue
    }
    if {[regexp {^(hold|rebuffer|load_slew|split|wire|max_length|max_cap)[0-9]} $name]} {
      dict set classes $name repair_buffer
    } else {
      dict set classes $name logic
    }
  }
  return $classes
}

# Return the threshold flavour of a master: RVT, LVT, SLVT or none.
proc cell_threshold {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    return [string map {R RVT L LVT SL SLVT} $tag]
  }
  return none
}

# Load a database with the RVT masters added, and time func and shift together, each at SS and FF.
# The start database holds only the flavours of its own layout. Each corner's Liberty files are
# recorded as they are read, for the second mode's scenes.
proc load_both_modes {database spef} {
  global corners platform_dir func_sdc shift_sdc liberty_files
  rename read_liberty read_liberty_file
  proc read_liberty {args} {
    global liberty_files
    lappend liberty_files([lindex $args [expr {[lsearch $args -corner] + 1}]]) [lindex $args end]
    read_liberty_file {*}$args
  }
  read_cells $corners
  rename read_liberty {}
  rename read_liberty_file read_liberty

  read_db $database
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  unset_dont_use [get_lib_cells *_ASAP7_75t_R]

  # Allow the smallest drives (xp sizes), which the placement bars for pin access, since every net
  # of a downsized cell is routed again and must close without a rule marker.
  set_dont_use [get_lib_cells {DFFHQx4_* ICG*}]

  # Time through the clear and preset arcs as well, with the bounds kept for them, so that a cell on
  # a reset's asynchronous assertion keeps the slack of its bound.
  set ::sta_preset_clear_arcs_enabled 1
  set_mode func
  read_constraints $func_sdc 1
  read_clear_arc_bounds $func_sdc
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty $liberty_files($corner)
  }
  read_constraints $shift_sdc 1
  read_clear_arc_bounds $shift_sdc
  read_spef $spef
  set_mode func
}

# Read the bounds through the clear arcs that go with a mode's constraints, where the level has them.
proc read_clear_arc_bounds {sdc} {
  set bounds [regsub {\.sdc$} $sdc {.clear_arcs.sdc}]
  if {[file exists $bounds]} {
    read_constraints $bounds 1
  }
}

# Return the worst setup slack of the paths through a cell, in ps.
proc through_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Return the changed cells on a path and among the loads of its nets. With wide, the cells on every
# net of the path's cells count too, since a slower driver of a side input raises the transition
# that the path's cell passes on.
proc changed_on_path {path masters {wide 0}} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set near [get_cells -quiet -of_objects $pin]
    set nets [get_nets -quiet -of_objects $pin]
    if {$wide && $near ne ""} {
      set nets [get_nets -quiet -of_objects [get_pins -of_objects $near]]
    }
    foreach net $nets {
      lappend near {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
    }
    foreach cell $near {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [get_property $cell ref_name]} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

# Return a path's changed cells (as changed_on_path), ordered so that the cells that add the most
# delay along the path come first and the loads of its nets, which add none of their own, last.
proc changed_by_delay {path masters wide} {
  set delay [dict create]
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && $previous ne ""} {
      set name [[sta::sta_to_db_inst $cell] getName]
      set sum [expr {[dict exists $delay $name] ? [dict get $delay $name] : 0.0}]
      dict set delay $name [expr {$sum + $arrival - $previous}]
    }
    set previous $arrival
  }
  set ranked {}
  foreach name [changed_on_path $path $masters $wide] {
    lappend ranked [list [expr {[dict exists $delay $name] ? [dict get $delay $name] : -1e30}] $name]
  }
  set names {}
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    lappend names [lindex $item 1]
  }
  return $names
}

# Restore changed cells on every path short of a margin, in either mode, until none is left.
# Each short path gets its changed cells back one at a time, most delay first, only until its
# endpoint meets the margin again, so that a short path costs the few changes that made it short.
# Paths that were short at the start and hold no changed cell stay as they are. With swaps_only,
# cells of another size keep theirs, so that no wire has to move. Wide is passed on.
proc restore_short_paths {masters setup_margin hold_margin {swaps_only 0} {wide 0}} {
  set block [ord::get_db_block]
  set restored 0
  for {set round 1} {$round <= 50} {incr round} {
    set short {}
    foreach {kind margin property} [list max $setup_margin slack_max min $hold_margin slack_min] {
      foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 5000 \
          -endpoint_path_count 1] {
        set names {}
        foreach name [changed_by_delay $path $masters $wide] {
          set now [[[$block findInst $name] getMaster] getName]
          if {!$swaps_only || [regsub {_ASAP7_75t_.*$} $now {}] eq [regsub {_ASAP7_75t_.*$} [dict get $masters $name] {}]} {
            lappend names $name
          }
        }
        if {[llength $names] > 0} {
          lappend short [list [get_property $path endpoint] $property $margin $names]
        }
      }
    }
    if {[llength $short] == 0} {
      break
    }
    set count 0
    foreach item $short {
      lassign $item endpoint property margin names
      foreach name $names {
        set value [get_property $endpoint $property]
        if {$value ne "INF" && $value >= $margin} {
          break
        }
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
          replace_cell [sta::db_inst_to_sta $inst] [dict get $masters $name]
          incr count
        }
      }
    }
    incr restored $count
    puts "power: round $round, [llength $short] paths short, $count cells restored"
    if {$count == 0} {
      break
    }
  }
  return $restored
}
