source flow/config.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/spares.tcl
source flow/checks.tcl

read_db $build/floorplan.odb
read_libraries
read_constraints $func_sdc
source $platform/setRC.tcl
source flow/settings/route.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -density $place_density
if {$spares_at_placement} {
  source flow/place_spares.tcl
}
source flow/scan_stitch.tcl

write_db $build/global.odb
write_def $build/global.def

check_macros $macro_keepout_south
check_rows $min_row_span
check_supplies global
check_timing_setup
end_checks "global placement"
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  exit
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supplies placed
end_checks "placement"

# setup at the slow corner in func, ideal clocks
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format end > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/place_paths.rpt
report_design_area

write_db $build/placed.odb
write_def $build/placed.def
