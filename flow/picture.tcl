source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, and the signal wires of a routed layout; the supply
# straps would hide them
set routing [expr {[info exists ::env(PICTURE_ROUTING)] ? "true" : "false"}]
# cells named in a list, such as those an ECO added, in highlight group 0
set highlight {}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  set list [open $::env(PICTURE_HIGHLIGHT)]
  set highlight [split [string trim [read $list]] "\n"]
  close $list
}
# The viewer leaves out cells under one pixel, so a row of 0.27 um gets at
# least 1.08 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {max(1600, int(ceil([$die dx] / 250.0)))}]
set view {
  foreach name $highlight {
    gui::highlight_inst $name 0
  }
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible $routing
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::width $::env(PICTURE_OUT)
}
gui::show $view false
