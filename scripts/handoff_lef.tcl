# Top's LEF view placed in a scratch floorplan

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir scripts slot.tcl]
set handoff [file normalize $::env(HANDOFF_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set top kopje_vxp
set lef $::env(TOP_LEF)
set folder $handoff/checks/lef
file mkdir $folder
set failures {}
puts "lef: $lef"

# Read the technology, the cells and the top's view
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  error "lef: $lef holds no macro $top"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Compare the outline with the routed layout's die
set input [open $handoff/$top/$top.def]
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [read $input] -> x0 y0 x1 y1
close $input
set def_units 1000
if {[$master getType] ne "BLOCK"} {
  lappend failures "class [$master getType], not BLOCK"
}
if {$width * $def_units != ($x1 - $x0) * $dbu || $height * $def_units != ($y1 - $y0) * $dbu} {
  lappend failures "size [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um differs from the die"
}
puts [format "lef: %s is a %s of %.3f x %.3f um" $top [$master getType] [expr {$width / double($dbu)}] \
  [expr {$height / double($dbu)}]]

# Find the edge of each signal pin
set stream_pins {}
set input [open $root_dir/flow/stream_pins.txt]
foreach line [split [read $input] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend stream_pins $line
  }
}
close $input
set bits [write_slot $handoff/$top/$top.v $folder/slot.v]
set found {}
set north {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    lappend failures "pin $name has no shape"
    continue
  }
  if {$type in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    set straps [lsearch -all -inline -exact [lmap box $boxes {[$box getTechLayer] getName}] M7]
    puts "lef: supply pin $name ($type) on [join $layers {, }], [llength $straps] shapes on M7"
    if {[llength $straps] == 0} {
      lappend failures "supply pin $name has no shape on M7"
    }
    dict set found $name supply
    continue
  }
  set box [lindex $boxes 0]
  set edge other
  if {[$box yMax] == $height} {
    set edge north
    lappend north [list [$box xMin] $name]
  } elseif {[$box xMin] == 0} {
    set edge west
  }
  set expected [expr {$name in $stream_pins ? "north" : "west"}]
  if {$edge ne $expected} {
    lappend failures "pin $name on the $edge edge, not the $expected"
  }
  dict set found $name $edge
}

# Compare the pins with the netlist's ports and the stream pin order
foreach bit $bits {
  if {![dict exists $found $bit]} {
    lappend failures "port $bit has no pin"
  }
}
foreach name {VDD VSS} {
  if {![dict exists $found $name]} {
    lappend failures "no supply pin $name"
  }
}
set order [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
if {$order ne [lsearch -all -inline -not -exact $stream_pins {}]} {
  lappend failures "the north pins are not in the stream pin order"
}
puts "lef: [dict size $found] pins, [llength $north] on the north edge,\
  [llength [lsearch -all [dict values $found] west]] on the west edge"

# Check the obstructions
# The block routes up to M7, so that the SoC can route over it from M8.
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  dict set obstructed [$layer getName] [$layer getType]
}
set routing_levels {}
foreach name [dict keys $obstructed] {
  set layer [[$db getTech] findLayer $name]
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_levels [$layer getRoutingLevel]
  } elseif {[$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > 7} {
    lappend failures "obstruction on $name, above M7"
  }
}
set routing_levels [lsort -integer $routing_levels]
if {$routing_levels ne {1 2 3 4 5 6 7}} {
  lappend failures "obstructions on routing levels $routing_levels, not M1 to M7"
}
puts "lef: obstructions on [join [lsort [dict keys $obstructed]] {, }]"

# Place one instance in a scratch floorplan and check it
read_verilog $folder/slot.v
link_design vxp_slot
set margin 10.0
set die_width [expr {$width / double($dbu) + 4 * $margin}]
set die_height [expr {$height / double($dbu) + 4 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
set block [ord::get_db_block]
set instance [$block findInst u_vxp]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]
set x [expr {[$core xMin] + (([$core dx] - $width) / 2 / $site_width) * $site_width}]
set y [expr {[$core yMin] + (([$core dy] - $height) / 2 / $site_height) * $site_height}]
$instance setOrient R0
$instance setLocation $x $y
$instance setPlacementStatus FIRM
if {[catch {check_placement -verbose} message]} {
  lappend failures "the placed instance is not legal: $message"
}
# The placer's check passes a block off the site grid, so the grid is checked here.
lassign [$instance getOrigin] origin_x origin_y
if {($origin_x - [lindex [$row getOrigin] 0]) % $site_width || ($origin_y - [lindex [$row getOrigin] 1]) % $site_height} {
  lappend failures "the placed instance is off the site grid"
}
set box [$instance getBBox]
if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
    [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
  lappend failures "the placed instance leaves the core"
}
set unconnected 0
foreach iterm [$instance getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    incr unconnected
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected pins of u_vxp are not wired to the slot's ports"
}
puts [format "lef: u_vxp placed at %.3f %.3f um in a %.1f x %.1f um floorplan, [llength [$instance getITerms]] pins wired" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $die_width $die_height]
write_def $folder/slot.def

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "lef: fails: $failure"
  }
  error "lef: $lef fails [llength $failures] checks"
}
puts "lef: $lef passes"
