# Supply shapes cut to the die

source [file join [file dirname [info script]] config.tcl]

set start_dir [file join [file normalize $::env(START_ROOT)] $level]
set reports $build_dir/trim
file mkdir $reports

read_cells $corners
read_db $start_dir/final.odb
set block [ord::get_db_block]
set tech [[$block getDb] getTech]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
puts "supplies: $level from $start_dir/final.odb"

# Measure how far a box stands past the die, and cut a box to the die
proc overhang {box} {
  global die_x0 die_y0 die_x1 die_y1
  return [tcl::mathfunc::max 0 [expr {$die_x0 - [$box xMin]}] [expr {$die_y0 - [$box yMin]}] \
    [expr {[$box xMax] - $die_x1}] [expr {[$box yMax] - $die_y1}]]
}
proc clipped {box} {
  global die_x0 die_y0 die_x1 die_y1
  return [list [expr {max([$box xMin], $die_x0)}] [expr {max([$box yMin], $die_y0)}] \
    [expr {min([$box xMax], $die_x1)}] [expr {min([$box yMax], $die_y1)}]]
}

# List the parts of a box outside the die
proc outside_parts {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set parts {}
  if {$x0 < $die_x0} { lappend parts [list $x0 $y0 [expr {min($x1, $die_x0)}] $y1] }
  if {$x1 > $die_x1} { lappend parts [list [expr {max($x0, $die_x1)}] $y0 $x1 $y1] }
  set mx0 [expr {max($x0, $die_x0)}]
  set mx1 [expr {min($x1, $die_x1)}]
  if {$mx0 < $mx1} {
    if {$y0 < $die_y0} { lappend parts [list $mx0 $y0 $mx1 [expr {min($y1, $die_y0)}]] }
    if {$y1 > $die_y1} { lappend parts [list $mx0 [expr {max($y0, $die_y1)}] $mx1 $y1] }
  }
  return $parts
}

# Find a box that contains the rectangle
proc contained {rect boxes} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
      return 1
    }
  }
  return 0
}

# Collect the via shapes outside the die by net and layer
set via_boxes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach shape [$sbox getViaBoxes] {
          if {[overhang $shape] > 0} {
            dict lappend via_boxes [list [$net getName] [[$shape getTechLayer] getName]] \
              [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }
}

# Decide for each supply shape outside the die
# A wire is cut only where the cut keeps the layer's width and no via pad of the same net draws the
# part outside, because cutting the outer rails and their stacks would leave the outer rows unfed.
set log [open $reports/shapes.txt w]
puts $log "# level $level, die $die_x0 $die_y0 $die_x1 $die_y1 (database units)"
puts $log "# action net kind layer shape x0 y0 x1 y1 overhang"
set summary [dict create]
set cuts {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach shape [$sbox getViaBoxes] {
          set past [overhang $shape]
          if {$past > 0} {
            set layer [[$shape getTechLayer] getName]
            set reason "via at the edge rail"
            dict update summary [list kept $name via $layer $reason] entry {
              lassign [expr {[info exists entry] ? $entry : {0 0}}] count worst
              set entry [list [incr count] [expr {max($worst, $past)}]]
            }
            puts $log "kept $name via $layer [$sbox getWireShapeType] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $past"
          }
        }
        continue
      }
      set past [overhang $sbox]
      if {$past == 0} {
        continue
      }
      set layer [$sbox getTechLayer]
      set layer_name [$layer getName]
      lassign [clipped $sbox] cx0 cy0 cx1 cy1
      set cut_width [expr {min($cx1 - $cx0, $cy1 - $cy0)}]
      set covered 1
      set pads [expr {[dict exists $via_boxes [list $name $layer_name]] ? [dict get $via_boxes [list $name $layer_name]] : {}}]
      foreach part [outside_parts $sbox] {
        if {![contained $part $pads]} {
          set covered 0
        }
      }
      if {$cut_width < [$layer getWidth]} {
        set action kept
        set reason "the cut would leave it under the layer's minimum width"
      } elseif {$covered} {
        set action kept
        set reason "a via of the same net draws the part outside"
      } else {
        set action cut
        set reason "cut to the die edge"
        lappend cuts [list $swire $sbox $layer $cx0 $cy0 $cx1 $cy1 [$sbox getWireShapeType]]
      }
      dict update summary [list $action $name wire $layer_name $reason] entry {
        lassign [expr {[info exists entry] ? $entry : {0 0}}] count worst
        set entry [list [incr count] [expr {max($worst, $past)}]]
      }
      puts $log "$action $name wire $layer_name [$sbox getWireShapeType] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $past"
    }
  }
}

# Cut the wires
foreach cut $cuts {
  lassign $cut swire sbox layer x0 y0 x1 y1 shape
  odb::dbSBox_destroy $sbox
  set new [odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape]
  if {$new eq "NULL"} {
    error "flow stop: a cut wire on [$layer getName] could not be drawn again"
  }
}

# Cut the supply pins the same way
# A pin box is cut where it stands past the die and the cut keeps the layer's minimum width. The
# pin is drawn again with its boxes, its status kept.
set pins_cut 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set change 0
    set keep_pin 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set past [overhang $box]
      lassign [clipped $box] x0 y0 x1 y1
      if {$past > 0 && min($x1 - $x0, $y1 - $y0) >= [$layer getWidth]} {
        set change 1
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
        puts $log "cut [$net getName] pin [$layer getName] PIN [$box xMin] [$box yMin] [$box xMax] [$box yMax] $past"
        dict update summary [list cut [$net getName] pin [$layer getName] "cut to the die edge"] entry {
          lassign [expr {[info exists entry] ? $entry : {0 0}}] count worst
          set entry [list [incr count] [expr {max($worst, $past)}]]
        }
      } else {
        if {$past > 0} {
          set keep_pin 1
          puts $log "kept [$net getName] pin [$layer getName] PIN [$box xMin] [$box yMin] [$box xMax] [$box yMax] $past"
          dict update summary [list kept [$net getName] pin [$layer getName] "the cut would leave it under the layer's minimum width"] entry {
            lassign [expr {[info exists entry] ? $entry : {0 0}}] count worst
            set entry [list [incr count] [expr {max($worst, $past)}]]
          }
        }
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$change} {
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set new [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $new {*}$box
      }
      $new setPlacementStatus $status
      incr pins_cut
    }
  }
}
close $log

# Report what was cut and what was kept
set out [open $reports/summary.txt w]
puts $out "level $level"
dict for {key entry} $summary {
  lassign $key action net kind layer reason
  lassign $entry count worst
  set line [format "%s %s %s on %s: %d shapes, up to %d nm past the die (%s)" $action $net $kind $layer \
    $count [expr {$worst * 1000 / [$block getDbUnitsPerMicron]}] $reason]
  puts $out $line
  puts "supplies: $line"
}
puts $out "wires_cut [llength $cuts]"
puts $out "pins_cut $pins_cut"
close $out
puts "supplies: [llength $cuts] wires and $pins_cut pins cut to the die edge"

# Check that both grids still reach every supply pin
check_supplies

# Write the database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "saved $build_dir/final.odb"

# Run the router's rule check
drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "supplies: $markers rule markers after the cut"
set figures [open $reports/figures.txt w]
puts $figures "level $level"
puts $figures "start $start_dir/final.odb"
puts $figures "wires_cut [llength $cuts]"
puts $figures "pins_cut $pins_cut"
puts $figures "rule_markers $markers"
close $figures

# Extract the layout again, as the final stage does
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
puts "supplies: $build_dir/final.spef written"
