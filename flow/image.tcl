# Layout picture

set level $::env(FLOW_LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl

# Read the placed DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
set stage place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_def $build_dir/$stage.def

# Draw macros, pins and the upper signal wires
# The supply nets and the lower layers are left out, since they hide the
# rest at this scale.
set options {}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
foreach layer {M1 M2 M3 M4 M5} {
  lappend options -display_option [list Layers/$layer false]
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set image $build_dir/$level.$stage.png
if {[info exists ::env(IMAGE_OUT)]} {
  set image $::env(IMAGE_OUT)
}
set resolution [expr {max(0.1, $die_width / double($width))}]
save_image -resolution $resolution {*}$options $image
puts "image: wrote $image"
