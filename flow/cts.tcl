source flow/config.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build/placed.odb
read_corner_libraries
read_stage_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# A buffer at every port. buffer_ports leaves out inputs that drive one
# inverter, and repair would fold some buffers into the logic behind them.
buffer_ports -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk aclk} ||
      [llength [$net getITerms]] == 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[[lindex $iterms 0] getInst] getMaster] getName] ne $port_buffer} {
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}port -net_name ${name}port
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
detailed_placement

# clock gates in the tree's threshold, where the settings ask for it
if {[info exists clock_gate_master]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_master]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "clock tree: $swapped clock gates made $clock_gate_master"
}

# the tree's buffer, barred from repair elsewhere
unset_dont_use [concat $clock_root_buffer $clock_buffers]

# The SRAM clock pins stay on the clock net. Under the skew bound each SRAM
# gets a leaf of its own on a branch of the register tree and is balanced
# with the registers beside it. Taken off the net and joined to the nearest
# leaf after the tree was built, the results SRAMs, whose clock pins lie far
# from any register, came out 85 to 95 ps late.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]

# a clock whose port still drives its sinks directly got no tree
foreach port {clk aclk} {
  set net [[$block findBTerm $port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    puts "clock tree: $port has no buffer, one is put behind the pin"
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_root
  }
}

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree gives arrivals.
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement

# The two clocks rise together at their pins and every path between them
# has one core period, so the shorter tree waits at its root for the other.
lassign $clock_balance early_clock late_clock
set port_net [[$block findBTerm $early_clock] getNet]
set gap [expr {[mean_arrival $late_clock] - [mean_arrival $early_clock]}]
set step 0.0
set count 0
while {$gap > $step / 2 && $step >= 0} {
  insert_buffer -net [$port_net getName] -buffer_cell $clock_root_buffer -buffer_name ${early_clock}_wait \
    -net_name ${early_clock}_wait
  incr count
  set left [expr {[mean_arrival $late_clock] - [mean_arrival $early_clock]}]
  set step [expr {$gap - $left}]
  set gap $left
}
puts [format "clock tree: %s waits behind %d buffers, %.1f ps from %s" $early_clock $count $gap $late_clock]

# The staging registers drive the SRAM write data, whose hold time is 50 ps,
# so their clock gates get one buffer more.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp $late_gate_pattern [$inst getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name late_gate -net_name late_gate
  }
}

set_dont_use $dont_use_cells
read_stage_constraints
estimate_parasitics -placement
report_clock_skew
report_stage tree

# repair at both corners; the functional repair leaves shift little to mend
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_hold]
add_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_hold]
detailed_placement
check_placement -verbose
check_supplies placed
end_checks "clock tree"

estimate_parasitics -placement
report_clock_skew
report_stage cts
report_stage cts_shift {shift_slow shift_fast}
report_design_area

write_db $build/cts.odb
write_def $build/cts.def
