source flow/config.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build/cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_stage_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# global route
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global

# repair on the global routes, hold in both modes
global_route -start_incremental
repair_design {*}$route_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_hold]
add_shift_mode
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_hold]
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage repaired

# the kit's LEF has no antenna rules, so this finds nothing to mend
check_antennas -report_file $build/antenna.rpt

# detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
end_checks "routing"

# fill, extraction and the final reports follow the ECO
write_db $build/routed.odb
