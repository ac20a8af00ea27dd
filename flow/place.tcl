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

# Logic that belongs in a channel between two macro columns is drawn there by
# a region: the registers that the settings name and the logic of their
# inputs back to other registers, macros and ports. The placer keeps every
# other cell out of a region, so the region takes the whole cone. The box
# spans the channel between the halos of the two macros and their height.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}
proc input_cone {seeds} {
  set cone [dict create]
  set waiting $seeds
  while {[llength $waiting]} {
    set waiting [lassign $waiting inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && ![is_register $source] && ![dict exists $cone [$source getName]]} {
          dict set cone [$source getName] $source
          lappend waiting $source
        }
      }
    }
  }
  return [dict values $cone]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name west east pattern} $channel_regions {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$west_box xMax] + round($macro_halo * $dbu)}] \
    [expr {min([$west_box yMin], [$east_box yMin])}] [expr {[$east_box xMin] - round($macro_halo * $dbu)}] \
    [expr {max([$west_box yMax], [$east_box yMax])}]
  set group [odb::dbGroup_create $region $name]
  set seeds {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend seeds $inst
    }
  }
  set cone [input_cone $seeds]
  foreach inst [concat $seeds $cone] {
    $group addInst $inst
  }
  puts "region $name: [llength $seeds] registers and [llength $cone] cells of their inputs"
}

global_placement -timing_driven -density $place_density

# The regions guide the global placement alone. Repair buffers join no
# region, and legalization moved those that fell in one by up to 117 um.
foreach {name west east pattern} $channel_regions {
  odb::dbGroup_destroy [$block findGroup $name]
  odb::dbRegion_destroy [$block findRegion $name]
}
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
if {$place_repair_setup} {
  repair_timing -setup
}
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
