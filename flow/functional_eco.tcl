source flow/config.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/settings/eco.tcl
source flow/settings/functional_eco.tcl
source flow/checks.tcl
source flow/timing.tcl

# The start is the release 1.0 database of the outline, which stays as it
# is. Reports and results go to the release's own folder.
read_db $build/final.odb
set build $::env(RELEASE_BUILD)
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
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast shift_slow shift_fast}

proc extract_timing {spef} {
  extract_with_vias $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# both modes, with the 20 worst hold ends at FF
proc report_eco_timing {stage} {
  report_stage $stage
  report_stage ${stage}_shift {shift_slow shift_fast}
  foreach scene {fast shift_fast} {
    report_checks -path_delay min -scene $scene -group_path_count 20 -format end > $::build/${stage}_hold_${scene}.rpt
  }
}

extract_timing $build/start.spef
report_eco_timing start

# start cells and fillers
set start_cells [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getSourceType]]
    continue
  }
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
}
puts "functional eco: [dict size $start_cells] start cells and [llength $fillers] fillers"

# Fillers give way to the new cells. Those that no new cell covers come back
# under their own names after routing.
remove_fillers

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
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    dict set pins [$net getName] $ends
  }
  return $pins
}

# Every cell but the given ones is locked while the detailed placer runs,
# and gets its own status back after it.
proc legalize {movable} {
  set statuses {}
  foreach inst [$::block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
      continue
    }
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# no start cell may move, change its size or go, apart from the cells that
# the change itself removes
proc check_start_cells {stage} {
  set moved 0
  set resized 0
  set missing 0
  dict for {name start} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      if {![dict exists $::removed_cells $name]} {
        puts "functional eco: start cell $name is gone"
        incr missing
      }
      continue
    }
    lassign $start x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      if {$moved < 20} {
        puts "functional eco: start cell $name moved from ($x $y $orient) to ([$inst getLocation] [$inst getOrient])"
      }
      incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
      puts "functional eco: start cell $name changed from $master to [[$inst getMaster] getName]"
      incr resized
    }
  }
  puts "functional eco: $stage: $moved start cells moved, $resized resized, $missing gone"
  if {$moved + $resized + $missing > 0} {
    fail "start cells changed at $stage"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# start of a net, traced back through buffers and inverters: a flop, an
# input port or another cell, with the inversions on the way
proc net_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $driver [expr {$inversions + 1}]]
    }
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list cell $driver $inversions]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
  }
}

# clock gate or port that a clock net hangs on, with the parity of the
# inverters on the way
proc clock_origin {net} {
  lassign [net_source $net] kind object inversions
  return [list $object [expr {$inversions % 2}]]
}

# clock port of a clock net, through the clock gates
proc clock_port {net} {
  while {1} {
    lassign [net_source $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "cell" || ![string match ICG* [[$object getMaster] getName]]} {
      return ""
    }
    set net [[$object findITerm CLK] getNet]
  }
}

# scan chains, traced back from each scan output to its scan input
proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    while {1} {
      lassign [net_source $net] kind object steps
      incr inversions $steps
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_in\[$chain\]"} {
          fail "scan chain $chain starts at [$object getName]"
        }
        break
      }
      if {$kind ne "flop" || $object in $flops} {
        fail "scan chain $chain is broken before [expr {[llength $flops] ? [[lindex $flops 0] getName] : {its output}}]"
        break
      }
      set flops [linsert $flops 0 $object]
      set net [[$object findITerm SI] getNet]
      if {$net eq "NULL"} {
        fail "scan chain $chain: [$object getName] has no scan input"
        break
      }
    }
    lappend chains [list $flops $inversions]
  }
  return $chains
}

set start_chains [trace_chains]

# the change
set pins_before [net_pins]
global_route -start_incremental

# The change runs in a scope of its own, so that its variables leave the
# stage's alone.
apply {{file} {source $file}} $build/netlist_change.tcl

set removed_cells [dict create]
dict for {name start} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    dict set removed_cells $name 1
  }
}
set change_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend change_cells $inst
  }
}
puts "functional eco: the change adds [llength $change_cells] cells and removes [dict size $removed_cells]"

source flow/spares.tcl

# A new cell of the change goes to the mean place of the placed cells that
# share its nets; a cell that meets only other new cells waits until those
# have a place. Clock and scan pins say nothing of the place.
set targets $spare_targets
set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set placed [$inst getName] [centre $inst]
  }
}
set waiting $change_cells
while {[llength $waiting] > 0} {
  set found {}
  set left {}
  foreach inst $waiting {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] ne "SIGNAL" ||
          [[$iterm getMTerm] getName] in {SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
          lappend points [dict get $placed [$cell getName]]
        }
      }
    }
    if {[llength $points] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    lappend found [$inst getName] [list $x $y]
  }
  if {[llength $found] == 0} {
    error "functional eco: [join [lmap inst $left {$inst getName}]] meet no placed cell"
  }
  foreach {name point} $found {
    dict set placed $name $point
    dict set targets $name $point
  }
  set waiting $left
}

# new cells in free sites, start cells locked
dict for {name point} $targets {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
legalize $targets
global_connect
set displacement 0.0
dict for {name point} $targets {
  set moved [expr {[distance [centre [$block findInst $name]] $point] / double($dbu)}]
  set displacement [expr {max($displacement, $moved)}]
}
puts [format "functional eco: %d new cells placed, at most %.1f um from their aim" [dict size $targets] $displacement]
check_start_cells placement

# Clock and scan enable come from the nearest start flop whose net has room
# under the fanout limit. A spare flop takes an ungated clk leaf, and a flop
# of the change the nearest leaf that hangs on the same clock gate or port
# as the one that the change gave it, since a far sink breaks the clock
# slew limit.
set leaves {}
set enables {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  lappend leaves [list {*}[centre $inst] $clock [clock_origin $clock]]
  set enable [[$inst findITerm SE] getNet]
  lassign [net_source $enable] kind port
  if {$kind eq "port" && [$port getName] eq "scan_en"} {
    lappend enables [list {*}[centre $inst] $enable {}]
  }
}

proc fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc nearest_net {candidates point origin} {
  set best Inf
  set found ""
  foreach candidate $candidates {
    lassign $candidate x y net source
    set length [distance [list $x $y] $point]
    if {$length < $best && $source eq $origin && [fanout $net] < $::max_fanout} {
      set best $length
      set found $net
    }
  }
  if {$found eq ""} {
    error "no net with room near $point"
  }
  return $found
}

set clock_port [list [$block findBTerm clk] 0]
set new_flops {}
foreach inst [concat $change_cells $spare_flops] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
foreach flop $new_flops {
  set clock [$flop findITerm CLK]
  set net [$clock getNet]
  set origin $clock_port
  if {$net ne "NULL"} {
    set origin [clock_origin $net]
    $clock disconnect
  }
  $clock connect [nearest_net $leaves [centre $flop] $origin]
  if {$net ne "NULL" && [$clock getNet] ne $net} {
    puts "scan: [$flop getName] moves from the leaf [$net getName] to [[$clock getNet] getName], which lies nearer"
  }
  if {[clock_port [$clock getNet]] ne "clk"} {
    fail "scan: new flop [$flop getName] is not clocked by clk"
  }
  set enable [$flop findITerm SE]
  if {[$enable getNet] ne "NULL"} {
    fail "scan: new flop [$flop getName] already has a scan enable"
  }
  $enable connect [nearest_net $enables [centre $flop] {}]
}

# Each new flop goes into a clk chain before one of its flops, so that the
# ports keep their nets. The chains are chosen for the least added wire
# while they stay within one flop of each other: shared out in order of
# cost, then improved by exchanges.
proc added_length {flops index point} {
  set next [centre [lindex $flops $index]]
  if {$index == 0} {
    return [expr {2 * [distance $point $next]}]
  }
  set previous [centre [lindex $flops [expr {$index - 1}]]]
  return [expr {[distance $previous $point] + [distance $point $next] - [distance $previous $next]}]
}

proc best_place {flops point} {
  set best Inf
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set added [added_length $flops $index $point]
    if {$added < $best} {
      set best $added
      set place $index
    }
  }
  return [list $place $best]
}

set chains [lmap entry $start_chains {lindex $entry 0}]
set clk_chains {}
set total [llength $new_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  if {[clock_port [[[lindex $flops 0] findITerm CLK] getNet]] eq "clk"} {
    lappend clk_chains $chain
    incr total [llength $flops]
  }
}
set short_length [expr {$total / [llength $clk_chains]}]
set long_chains [expr {$total % [llength $clk_chains]}]

set costs [dict create]
set choices {}
foreach flop $new_flops {
  foreach chain $clk_chains {
    set added [lindex [best_place [lindex $chains $chain] [centre $flop]] 1]
    dict set costs $flop $chain $added
    lappend choices [list $flop $chain $added]
  }
}
set assigned [dict create]
set lengths [dict create]
foreach chain $clk_chains {
  dict set lengths $chain [llength [lindex $chains $chain]]
}
foreach choice [lsort -real -index 2 $choices] {
  lassign $choice flop chain
  set length [dict get $lengths $chain]
  if {[dict exists $assigned $flop] || $length > $short_length || ($length == $short_length && $long_chains == 0)} {
    continue
  }
  if {$length == $short_length} {
    incr long_chains -1
  }
  dict set assigned $flop $chain
  dict incr lengths $chain
}
if {[dict size $assigned] != [llength $new_flops]} {
  error "scan: [expr {[llength $new_flops] - [dict size $assigned]}] new flops found no chain"
}

# exchanges of two flops, and moves from a long chain to a short one
set improved 1
while {$improved} {
  set improved 0
  foreach first $new_flops {
    foreach second $new_flops {
      set here [dict get $assigned $first]
      set there [dict get $assigned $second]
      if {$here == $there} {
        continue
      }
      set gain [expr {[dict get $costs $first $here] + [dict get $costs $second $there] -
        [dict get $costs $first $there] - [dict get $costs $second $here]}]
      if {$gain > 0} {
        dict set assigned $first $there
        dict set assigned $second $here
        set improved 1
      }
    }
    foreach chain $clk_chains {
      set here [dict get $assigned $first]
      if {[dict get $lengths $here] == $short_length + 1 && [dict get $lengths $chain] == $short_length &&
          [dict get $costs $first $chain] < [dict get $costs $first $here]} {
        dict set assigned $first $chain
        dict incr lengths $here -1
        dict incr lengths $chain
        set improved 1
      }
    }
  }
}
set chain_flops [dict create]
foreach chain $clk_chains {
  dict set chain_flops $chain {}
}
dict for {flop chain} $assigned {
  dict lappend chain_flops $chain $flop
}

dict for {chain waiting} $chain_flops {
  set flops [lindex $chains $chain]
  while {[llength $waiting] > 0} {
    set best Inf
    foreach flop $waiting {
      lassign [best_place $flops [centre $flop]] place added
      if {$added < $best} {
        set best $added
        set chosen [list $flop $place]
      }
    }
    lassign $chosen flop place
    set next [lindex $flops $place]
    set scan_input [$next findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName].scan_out]
    }
    $scan_input connect [$output getNet]
    set flops [linsert $flops $place $flop]
    set waiting [lsearch -all -inline -exact -not $waiting $flop]
    puts [format "scan: %s joins chain %d before %s, %.1f um more wire" [$flop getName] $chain [$next getName] \
      [expr {$best / double($dbu)}]]
  }
  lset chains $chain $flops
}

# every input of a new cell is driven
foreach name [dict keys $targets] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "functional eco: $name/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# nets whose pins changed, moved or were resized lose their wires and are
# routed anew
set rerouted_nets [dict create]
proc route_changes {pins_before} {
  set count 0
  dict for {name ends} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $ends} {
      continue
    }
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted_nets $name 1
    incr count
  }
  puts "functional eco: $count nets routed anew"
  global_route -end_incremental
  detailed_route -output_drc $::build/functional_eco_drc.rpt -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer -verbose 1
}

route_changes $pins_before
extract_timing $build/eco.spef
report_eco_timing routed

# Setup must be met. Hold must keep the flow's margin after the last route.
proc failing_checks {} {
  set failing {}
  foreach scene $::scenes {
    foreach {check side aim} [list setup -max 0 hold -min $::eco_hold_margin] {
      set slack [worst_slack $side -scene $scene]
      if {$slack < $aim} {
        puts [format "functional eco: %s slack %.1f ps at %s, under %.1f ps" $check $slack $scene $aim]
        lappend failing $check
      }
    }
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
  if {$limits > 0} {
    puts "functional eco: $limits pins over their slew, load or fanout limit"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    lappend failing limits
  }
  return [lsort -unique $failing]
}

# Repair in rounds, each routed and extracted again. Start cells are kept
# from sizing and removal, so that they stay as they are, and only the
# repair's own cells are placed.
set round 0
while {1} {
  set failing [failing_checks]
  if {[llength $failing] == 0} {
    break
  }
  if {$round == $functional_eco_rounds} {
    fail "timing misses are left after $functional_eco_rounds rounds"
    break
  }
  incr round

  set pins_before [net_pins]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  dict for {name -} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  if {"limits" in $failing} {
    repair_design
  }
  if {"setup" in $failing} {
    repair_timing -setup -setup_margin $setup_margin {*}[tool_options eco_repair_setup]
  }
  if {"hold" in $failing} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options repair_hold] {*}[tool_options eco_repair_hold]
  }
  dict for {name -} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
  set added [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] 1
    }
  }
  puts "functional eco: round $round adds [dict size $added] cells"
  if {[dict size $added] == 0} {
    fail "the repair finds nothing more to mend"
    break
  }
  legalize $added
  global_connect
  check_start_cells "round $round"
  route_changes $pins_before
  extract_timing $build/eco.spef
}
puts "functional eco: $round rounds of repair"

# whole layout against the router's rules
drt::check_drc -output_file $build/final_drc.rpt
if {[file size $build/final_drc.rpt] > 0} {
  fail "router violations, see $build/final_drc.rpt"
}
if {[check_antennas -report_file $build/final_antenna.rpt] > 0} {
  fail "antenna violations, see $build/final_antenna.rpt"
}

# Fillers that no new cell covers come back in their places; the gaps left
# beside new cells get fillers of their own.
set covered [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set masters [dict create]
set removed_fillers {}
foreach filler $fillers {
  lassign $filler name master x y orient source
  if {![dict exists $masters $master]} {
    dict set masters $master [[ord::get_db] findMaster $master]
  }
  if {[dict exists $covered $y]} {
    set right [expr {$x + [[dict get $masters $master] getWidth]}]
    set overlap 0
    foreach span [dict get $covered $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      lappend removed_fillers $name
      continue
    }
  }
  set inst [odb::dbInst_create $block [dict get $masters $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType $source
}
puts "functional eco: [llength $removed_fillers] fillers gave way"
filler_placement -prefix $functional_eco_fill_prefix $fill_cells
global_connect
check_placement -verbose
check_supplies placed
check_start_cells final

# Chains from scan_in to scan_out, and the new table. Each chain holds the
# flops of one clock, and the clk chains stay within one flop of each other.
set lines [list [join {chain clock length scan_out first last} \t]]
set seen [dict create]
set clk_lengths {}
set chain 0
foreach entry [trace_chains] {
  lassign $entry flops inversions
  set clocks [lsort -unique [lmap flop $flops {clock_port [[$flop findITerm CLK] getNet]}]]
  if {[llength $clocks] != 1} {
    fail "scan chain $chain holds flops of the clocks $clocks"
  }
  foreach flop $flops {
    if {[dict exists $seen [$flop getName]]} {
      fail "scan: [$flop getName] is on chains [dict get $seen [$flop getName]] and $chain"
    }
    dict set seen [$flop getName] $chain
  }
  if {$clocks eq "clk"} {
    lappend clk_lengths [llength $flops]
  }
  lappend lines [join [list $chain [join $clocks ,] [llength $flops] [expr {$inversions % 2 ? "inverted" : "true"}] \
    [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]] \t]
  incr chain
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    fail "scan: [$inst getName] is on no chain"
  }
}
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  fail "scan: the clk chains hold $clk_lengths flops"
}
set channel [open $build/scan_chains.tsv w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# what the layout's frozen comparison will see
set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added_cells
  }
}
set channel [open $build/functional_eco_changes.rpt w]
puts $channel "cells added (fillers aside)\t$added_cells"
puts $channel "cells removed by the change\t[dict size $removed_cells]"
puts $channel "fillers that gave way\t[llength $removed_fillers]"
puts $channel "nets routed anew\t[dict size $rerouted_nets]"
puts $channel "rounds of repair\t$round"
foreach name [lsort [dict keys $removed_cells]] {
  puts $channel "removed\t$name"
}
foreach name $removed_fillers {
  puts $channel "filler\t$name"
}
close $channel
end_checks "functional eco"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

extract_timing $build/final.spef
report_eco_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.rpt
