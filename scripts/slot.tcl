# Slot netlist around the top

# Write a netlist with one instance of the top, its ports wired to ports of the same names,
# and return the names of the top's port bits
proc write_slot {netlist file_name} {
  set input [open $netlist]
  set text [read $input]
  close $input
  if {![regexp {module kopje_vxp \(([^;]*)\);\n(.*?)\n\n} $text -> names declarations]} {
    error "slot: no port list of kopje_vxp in $netlist"
  }
  set names [string map {, " "} $names]
  set bits {}
  foreach line [split $declarations \n] {
    if {[regexp {^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);} $line -> high low name]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } elseif {[regexp {^\s*(?:input|output|inout)\s+(\S+);} $line -> name]} {
      lappend bits $name
    }
  }
  set output [open $file_name w]
  puts $output "module vxp_slot ([join $names {, }]);"
  puts $output $declarations
  puts $output "  kopje_vxp u_vxp ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $output "endmodule"
  close $output
  return $bits
}
