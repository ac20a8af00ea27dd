# Hold at FF on the routed layout before the ECO, on global-route estimates
# as repair saw them and on extracted wires, for the ends that extraction
# puts lowest. Arrival is the data's, required the capture clock's plus the
# hold time, so a change of required comes from the clock tree.
source flow/config.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build/routed.odb
read_corner_libraries
set ::clock_tree_built 1
read_stage_constraints
source flow/extract.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

proc hold_figures {pins} {
  set figures [dict create]
  foreach pin $pins {
    set path [find_timing_paths -path_delay min -scene fast -to $pin]
    dict set figures $pin [list [get_property $path slack] [get_property $path arrival] [get_property $path required]]
  }
  return $figures
}

extract_with_vias $build/erosion.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/erosion.spef
}
set pins {}
foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack] {
  lappend pins [get_full_name [get_property $path endpoint]]
}
set pins [lrange $pins 0 19]
set extracted [hold_figures $pins]

global_route
estimate_parasitics -global_routing
set estimated [hold_figures $pins]

puts [format "%-52s %8s %8s %8s %8s" endpoint estimate extract arrival required]
foreach pin $pins {
  lassign [dict get $estimated $pin] slack_est arrival_est required_est
  lassign [dict get $extracted $pin] slack_ext arrival_ext required_ext
  puts [format "%-52s %8.1f %8.1f %+8.1f %+8.1f" $pin $slack_est $slack_ext [expr {$arrival_ext - $arrival_est}] \
    [expr {$required_ext - $required_est}]]
}
