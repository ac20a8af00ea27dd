source flow/config.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/settings/eco.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build/routed.odb
read_corner_libraries
set ::clock_tree_built 1
read_stage_constraints
set_max_fanout $max_fanout [current_design]
add_shift_mode
source flow/extract.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set scenes {slow fast shift_slow shift_fast}

proc read_parasitics {spef} {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

proc extract_timing {spef} {
  extract_with_vias $spef
  read_parasitics $spef
}

# clock arrival at a pin, midway between early and late, as the clock report
# takes it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_clock_gate {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc add_port_register {pin port} {
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst ne ""} {
    dict set ::port_registers [get_full_name $inst] [get_name $port]
  }
}

# Offset of each port register from the mean arrival of its clock at both
# corners, with its clock pin. The mean counts every register of the clock,
# macros and clock gates aside.
proc port_register_offsets {} {
  set found [dict create]
  dict for {clock registers} $::clock_registers {
    set offsets [dict create]
    foreach scene {slow fast} {
      set times [dict create]
      dict for {name pin} $registers {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
          dict set times $name $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
      dict for {name time} $times {
        if {[dict exists $::port_registers $name]} {
          dict lappend offsets $name [expr {$time - $mean}]
        }
      }
    }
    dict for {name pair} $offsets {
      dict set found $name [list [dict get $registers $name] $clock {*}$pair]
    }
  }
  return $found
}

proc report_offset {name offset} {
  lassign $offset pin clock slow fast
  puts [format "eco: %s (%s) lies %+.1f ps (slow) and %+.1f ps (fast) from the mean arrival of %s" \
    $name [dict get $::port_registers $name] $slow $fast $clock]
}

# Setup must keep the repair's margin. Hold must keep the flow's margin,
# which routing erodes after the repair on global routes.
proc failing_checks {} {
  set failing {}
  foreach scene $::scenes {
    foreach {check side aim} [list setup -max $::setup_margin hold -min $::eco_hold_margin] {
      set slack [worst_slack $side -scene $scene]
      if {$slack < $aim} {
        puts [format "eco: %s slack %.1f ps at %s, under %.1f ps" $check $slack $scene $aim]
        lappend failing $check
      }
    }
  }
  return [lsort -unique $failing]
}

# worst slack of an endpoint, and worst hold through a pin in both fast scenes
proc endpoint_setup {pin} {
  set paths [find_timing_paths -path_delay max -scene slow -to $pin]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : Inf}]
}
proc hold_through {pin} {
  set worst Inf
  foreach scene {fast shift_fast} {
    set paths [find_timing_paths -path_delay min -scene $scene -through $pin]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Along each path short of the setup margin, hold buffers take the next
# faster threshold one at a time; a swap stands if the hold through the
# buffer keeps the margin and the endpoint gains.
proc trade_hold_buffers {} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -scene slow -slack_max $::setup_margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![string match hold* [get_full_name $cell]] || ![regexp {^(BUF\S+_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        continue
      }
      set before [endpoint_setup $end]
      replace_cell $cell $stem[expr {$vt eq "R" ? "L" : "SL"}]
      if {[hold_through $pin] < $::eco_hold_margin || [endpoint_setup $end] <= $before} {
        replace_cell $cell $master
        continue
      }
      incr swapped
      if {[endpoint_setup $end] >= $::setup_margin} {
        break
      }
    }
  }
  return $swapped
}

# pins of every signal net, with the master and place of their cells
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
        [$inst getOrient]
    }
    dict set pins [$net getName] $ends
  }
  return $pins
}

# worst hold ends at FF in both modes
proc report_hold_ends {stage} {
  foreach scene {fast shift_fast} {
    report_checks -path_delay min -scene $scene -group_path_count 20 -format end > $::build/${stage}_hold_${scene}.rpt
  }
}

extract_timing $build/eco.spef
report_stage routed
report_stage routed_shift {shift_slow shift_fast}
report_hold_ends routed

# registers of each clock, and those on port paths
set clock_registers [dict create]
foreach clock [all_clocks] {
  set registers [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [is_clock_gate $inst]} {
      continue
    }
    dict set registers [get_full_name $inst] [get_full_name $pin]
  }
  dict set clock_registers [get_name $clock] $registers
}
set port_registers [dict create]
foreach port [get_ports -filter "direction == input"] {
  foreach path [find_timing_paths -from $port -path_delay max -scenes {slow fast} -group_path_count 1000 \
      -endpoint_path_count 1] {
    if {[get_property $path startpoint_clock] ne ""} {
      add_port_register [get_property $path endpoint] $port
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach path [find_timing_paths -to $port -path_delay max -scenes {slow fast} -group_path_count 100 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
    add_port_register [get_property $path startpoint] $port
  }
}
dict for {clock registers} $clock_registers {
  set ports 0
  foreach name [dict keys $registers] {
    if {[dict exists $port_registers $name]} {
      incr ports
    }
  }
  puts "eco: $clock clocks [dict size $registers] registers, $ports of them on port paths"
}

# Port registers that are early at both corners, and beyond the aim at one,
# get a buffer of their own ahead of the clock pin, placed at the register.
# The delay then hardly depends on where the leaf's other registers lie. Misses
# of setup or hold are repaired. Each round is routed and extracted again, and
# the next one starts from what it left. A port register that is late, or
# early at one corner only, is reported and left, since a delay would push
# it further out at the other corner.
set round 0
set mended [dict create]
while {1} {
  set offsets [port_register_offsets]
  set outlying 0
  set early {}
  dict for {name offset} $offsets {
    lassign $offset pin clock slow fast
    if {abs($slow) > $eco_port_aim || abs($fast) > $eco_port_aim} {
      report_offset $name $offset
      incr outlying
    }
    if {($slow < -$eco_port_aim || $fast < -$eco_port_aim) && $slow < 0 && $fast < 0} {
      lappend early $pin
      dict set mended $name 1
    }
  }
  set failing [failing_checks]
  if {[llength $early] == 0 && [llength $failing] == 0} {
    break
  }
  if {$round == $eco_rounds} {
    puts "eco: misses are left after $eco_rounds rounds"
    break
  }
  incr round

  set pins_before [net_pins]
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $early {
    set leaf [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_clock_delay_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clock_delay -net_name eco_clock_delay]

    # The delay is kept out of later repairs, which may size or remove a cell
    # that was put in by hand. Its net is a clock net like the leaf.
    set_dont_touch $buffer
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    [sta::sta_to_db_net [get_nets -of_objects $output]] setSigType [$leaf getSigType]
    puts "eco: round $round puts [get_full_name $buffer] between [$leaf getName] and $pin"
  }
  if {"setup" in $failing} {
    repair_timing -setup -setup_margin $setup_margin {*}[tool_options eco_repair_setup]
  }
  if {"setup" in $failing && $eco_hold_trade} {
    puts "eco: round $round gives [trade_hold_buffers] hold buffers a faster threshold"
  }
  if {"hold" in $failing} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options repair_hold] {*}[tool_options eco_repair_hold]
  }
  detailed_placement
  check_placement -verbose

  # nets whose pins changed, moved or were resized lose their wires and are
  # routed anew
  set rerouted 0
  dict for {name ends} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $ends} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: round $round routes $rerouted nets anew"
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  extract_timing $build/eco.spef
}
if {$round == 0 && $outlying == 0} {
  puts "eco: no port register beyond $eco_port_aim ps, setup met and hold above $eco_hold_margin ps, so the routed layout is kept as it is"
} elseif {$round == 0} {
  puts "eco: no edit can mend the port registers above, so the routed layout is kept as it is"
} else {
  dict for {name -} $mended {
    report_offset $name [dict get $offsets $name]
  }
  puts "eco: $round rounds"
}

# whole layout against the router's rules
drt::check_drc -output_file $build/final_drc.rpt
if {[file size $build/final_drc.rpt] > 0} {
  fail "router violations, see $build/final_drc.rpt"
}
if {[check_antennas -report_file $build/final_antenna.rpt] > 0} {
  fail "antenna violations, see $build/final_antenna.rpt"
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies placed
end_checks "eco"

# the router's patches go with extraction, so the layout is written first
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

extract_timing $build/final.spef
report_clock_skew
report_stage final
report_stage final_shift {shift_slow shift_fast}
report_hold_ends final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.rpt
report_groups final slow
