source flow/config.tcl
source flow/settings/floorplan.tcl
source flow/checks.tcl
source flow/floorplan_procs.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design
read_sdc $func_sdc

source flow/scan_swap.tcl

# area of the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# outline, macros and pins of the level
source flow/arrangement/$design.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl

# outline record
set tap_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr tap_count
    set tap_area [expr {$tap_area + [width_of $inst] * [height_of $inst]}]
  }
}
set outline_height [expr {$core_height - $strip_depth}]
set core_area [expr {$core_width * $outline_height}]
set record {}
lappend record [format "die       %8.3f x %8.3f um" $die_x1 [expr {$die_y1 - $die_y0}]]
lappend record [format "core      %8.3f x %8.3f um  (%8.3f %8.3f %8.3f %8.3f), ratio %.2f" \
  $core_width $outline_height $core_x0 $core_south $core_x1 $core_y1 [expr {$core_width / $outline_height}]]
lappend record [format "cells     %8d  %10.1f um2 (scan netlist)" $cell_count $cell_area]
lappend record [format "taps      %8d  %10.1f um2" $tap_count $tap_area]
lappend record [format "macros    %8d  %10.1f um2" [llength $macros] $macro_area]
lappend record [format "utilization %.1f %% of %.1f um2" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
lappend record {*}$outline_notes
foreach inst $macros {
  set box [$inst getBBox]
  lappend record [format "%-34s %-12s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set file [open $build/outline.rpt w]
puts $file [join $record \n]
close $file
puts [join $record \n]

write_db $build/floorplan.odb
write_def $build/floorplan.def

check_macros $macro_keepout_south
check_rows $min_row_span
check_supplies floorplan
end_checks floorplan
