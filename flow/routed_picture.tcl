# Routed layout picture

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(PLATFORM_DIR)

# Read the views and the final design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$level eq "kopje_vxp"} {
  foreach partition {vxp_bank vxp_keysort} {
    read_lef $root_dir/build/$partition/abstract/$partition.lef
  }
}
read_def $root_dir/build/$level/final.def

# Save a small picture of the signal wires without the supplies
file mkdir $root_dir/runs/img
set options {}
foreach layer {M1 V1} {
  lappend options -display_option [list Layers/$layer false]
}
foreach nets {Power Ground} {
  lappend options -display_option [list Nets/$nets false]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
# Draw the top wider, so that the key-and-sort column is wide enough for its instance name
set width [expr {$level eq "kopje_vxp" ? 1400.0 : 500.0}]
set resolution [expr {max([$die dx] / $width, [$die dy] / 700.0) / $dbu}]
save_image -resolution $resolution {*}$options $root_dir/runs/img/${level}_routed.png
puts "picture: runs/img/${level}_routed.png"
