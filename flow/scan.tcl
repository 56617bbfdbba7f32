# Scan flip-flop swap

source [file join [file dirname [info script]] config.tcl]

load_stage floorplan {ss}
set block [ord::get_db_block]

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    if {[set master [$lib findMaster $name]] ne "NULL"} {
      return $master
    }
  }
  return NULL
}

proc listed {name} {
  foreach pattern $::scan_exceptions {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the scan enable and make the tie for the scan inputs
# The scan inputs share one tie net until the chains are stitched after global placement.
set scan_port [$block findBTerm $scan_enable_port]
if {$scan_port eq "NULL"} {
  error "flow stop: $level has no port $scan_enable_port"
}
set scan_enable [$scan_port getNet]
set tie [odb::dbInst_create $block [find_master $tie_low_master] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
foreach iterm [$tie getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $tie_net
  }
}

# Swap every flop that has a scan twin
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> size suffix] || [listed $name]} {
    continue
  }
  set twin [find_master SDFHx${size}_$suffix]
  if {$twin eq "NULL"} {
    error "flow stop: no scan twin for $master_name"
  }

  set new [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  [$new findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $new rename $name
  incr swapped
}

# Keep repair off the tie net
# Repair would buffer a net that the stitching removes. The stitch must clear the mark first.
$tie_net setDoNotTouch 1

# Stop on a flop off the chains that is not listed
set kept {}
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    if {[listed [$inst getName]]} {
      lappend kept [$inst getName]
    } else {
      lappend plain [$inst getName]
    }
  }
}
puts "scan: $swapped flops swapped, [llength $kept] kept off the chains as listed"
foreach name $kept {
  puts "scan: kept $name"
}
if {[llength $plain] > 0} {
  error "flow stop: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

save_stage scan
