set variant $::env(VARIANT)
set def_file $::env(FLOORPLAN_DEF)
set misses 0

proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

proc done {text} {
  puts "ok   $text"
}

# flow settings
foreach {name value} {BUILD build/$variant FUNC_SDC constraints/func.sdc} {
  if {![info exists ::env($name)]} {
    set ::env($name) [subst $value]
  }
}
source flow/config.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

# targets of the specification
set base_utilization 43.0
set wanted_utilization [dict get {base 43.0 strip 48.0} $variant]
set utilization_tolerance 2.0
set macro_keepout 30.0
set tap_free_gap 14.0
set pin_floor_share 0.25
set chain_count 8
set aclk_chain 7
set top_signal_layer M7
set macro_total 13

# The derivative has one outline of 2:1 without a strip, so no macro keeps
# clear of the south edge, and every gap beside a macro is closed or keeps
# rows wide enough for taps. Its pins keep release 1.2's order and layers.
if {$derivative eq "16k"} {
  set wanted_utilization 43.0
  set macro_keepout 0.0
  set macro_total 19
  set wanted_ratio 2.0
  set ratio_tolerance 0.1
  set released_pins flow/outline/base.def
  set macro_pin_sides {
    u_root_stage.u_table.u_macro     east
    u_top_stage.u_sram?.u_macro      east
    u_middle_stage.u_sram?.u_macro   east
    u_leaf_stage.u_sram_[ac]?.u_macro east
    u_leaf_stage.u_sram_[bd]?.u_macro west
    u_result_stage.u_sram[02].u_macro east
    u_result_stage.u_sram[13].u_macro west
  }
}

# layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  miss "the layout has no rows, so its core is unknown"
  exit 1
}

# settings
if {$core_utilization != $base_utilization} {
  miss "the floorplan is sized for $core_utilization% utilization, not $base_utilization%"
}
# the strip outline keeps the base's macro places, so only the rows that keep
# taps stay free below them
set wanted_keepout [dict get [list base $macro_keepout strip $tap_free_gap] $variant]
if {$macro_keepout_south != $wanted_keepout} {
  miss "the flow keeps $macro_keepout_south um of the south edge free of macros, not $wanted_keepout um"
}
if {$scan_chains != $chain_count} {
  miss "the flow stitches $scan_chains scan chains, not $chain_count"
}

# utilization, fill cells aside
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - $wanted_utilization) > $utilization_tolerance} {
  miss [format "utilization %.1f%%, the target is %g%% within %g points" $utilization $wanted_utilization $utilization_tolerance]
} else {
  done [format "utilization %.1f%%" $utilization]
}
if {[info exists wanted_ratio]} {
  set ratio [expr {[$core dx] / double([$core dy])}]
  if {abs($ratio - $wanted_ratio) > $ratio_tolerance} {
    miss [format "core ratio %.2f, the target is %g:1 within %g" $ratio $wanted_ratio $ratio_tolerance]
  } else {
    done [format "core ratio %.2f" $ratio]
  }
}

# macros
# R180 is the same as mirroring about both axes, so it keeps the pins on a side edge like the mirrored orientations
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    miss "macro $name is turned ($orient)"
  }
  set gap [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
  if {$variant eq "base" && $gap < $macro_keepout} {
    miss [format "macro %s lies %.2f um above the south core edge, inside the %g um keep-out" $name $gap $macro_keepout]
  }
  if {$variant eq "strip" && $gap > 0.001 && $gap < $tap_free_gap} {
    miss [format "macro %s leaves %.2f um of rows below it, which get no taps" $name $gap]
  }
}

# The derivative's macros face their channels as its floorplan table has
# them, and each gap between a macro and the core edge or the next macro is
# closed, narrower than the halo that keeps rows away, or wide enough for
# taps.
if {[info exists macro_pin_sides]} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set wanted ""
    foreach {pattern side} $macro_pin_sides {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    set side [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
    if {$wanted eq ""} {
      miss "macro $name has no side in the floorplan"
    } elseif {$side ne $wanted} {
      miss "macro $name has its pins $side, not $wanted"
    }
    set box [$inst getBBox]
    lappend boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach {edge gap} [list west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
        south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]] {
      if {$gap >= $macro_halo && $gap < $tap_free_gap} {
        miss [format "macro %s leaves %.2f um of rows to the %s core edge, which get no taps" $name $gap $edge]
      }
    }
  }
  foreach {name box} $boxes {
    lassign $box x0 y0 x1 y1
    foreach {other other_box} $boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      if {$y0 < $oy1 && $oy0 < $y1 && $x1 <= $ox0} {
        set gap [expr {$ox0 - $x1}]
      } elseif {$x0 < $ox1 && $ox0 < $x1 && $y1 <= $oy0} {
        set gap [expr {$oy0 - $y1}]
      } else {
        continue
      }
      if {$gap >= 2 * $macro_halo && $gap < $tap_free_gap + 2 * $macro_halo} {
        miss [format "macros %s and %s leave %.2f um between them, whose rows get no taps" $name $other $gap]
      }
    }
  }
  done "macros face their channels, and the rows beside them keep taps"
}

if {$macro_count != $macro_total} {
  miss "$macro_count macros, the design has $macro_total"
} else {
  done "$macro_total macros, none turned, clear of the south edge"
}

# pin sides
proc pin_side {name} {
  foreach {pattern side} {key_* west res_* east s_axi_* north clk north aclk north rst_n north aresetn north scan_* south} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set wanted [pin_side $name]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {$wanted eq ""} {
    miss "port $name has no side in the floorplan"
    continue
  }
  if {![llength $boxes]} {
    miss "port $name has no pin"
    continue
  }
  foreach box $boxes {
    set found {}
    if {[$box xMin] <= [$die xMin]} { lappend found west }
    if {[$box xMax] >= [$die xMax]} { lappend found east }
    if {[$box yMax] >= [$die yMax]} { lappend found north }
    if {[$box yMin] <= [$die yMin]} { lappend found south }
    if {$found ne $wanted} {
      miss "port $name lies on the [expr {[llength $found] ? [join $found { and }] : {inside of the}}] edge, not the $wanted"
      continue
    }
    # the strip outline keeps these pins where the base outline has them
    set floor [expr {[$die yMin] + $pin_floor_share * [$die dy]}]
    if {$variant eq "base" && $wanted in {west east} && [$box yMin] < $floor} {
      miss [format "port %s lies %.2f um up the %s edge, in the bottom quarter (%.2f um)" $name [um [expr {[$box yMin] - [$die yMin]}]] $wanted [um [expr {$floor - [$die yMin]}]]]
    }
  }
}
done "$pin_count ports checked for their edge"

# The derivative keeps release 1.2's pin order along each edge, and the
# layer of every pin, at positions of its own.
if {[info exists released_pins]} {
  set channel [open $released_pins]
  set text [read $channel]
  close $channel
  regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> rx0 ry0 rx1 ry1
  set released [dict create]
  set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+}
  append pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)}
  foreach {- name layer left bottom right top x y} [regexp -all -inline $pattern $text] {
    set edge [expr {$x + $left <= $rx0 ? "west" : $x + $right >= $rx1 ? "east" : $y + $top >= $ry1 ? "north" : "south"}]
    dict set released $name [list $layer $edge [expr {$edge in {west east} ? $y : $x}]]
  }
  if {[dict size $released] != $pin_count} {
    miss "[dict size $released] pins read from $released_pins, where the layout has $pin_count"
  }
  set edges [dict create]
  dict for {name pin} $released {
    lassign $pin layer edge position
    set bterm [$block findBTerm $name]
    set boxes [expr {$bterm eq "NULL" ? {} : [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]}]
    if {![llength $boxes]} {
      miss "port $name of release 1.2 has no pin"
      continue
    }
    set box [lindex $boxes 0]
    if {[[$box getTechLayer] getName] ne $layer} {
      miss "port $name lies on [[$box getTechLayer] getName], not $layer as in release 1.2"
    }
    set here [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    dict lappend edges $edge [list $name $position $here]
  }
  dict for {edge pins} $edges {
    set order [lmap pin [lsort -real -index 2 $pins] {lindex $pin 0}]
    set wanted [lmap pin [lsort -real -index 1 $pins] {lindex $pin 0}]
    if {$order ne $wanted} {
      foreach name $order other $wanted {
        if {$name ne $other} {
          miss "the $edge pins leave release 1.2's order at $name, where $other stands in release 1.2"
          break
        }
      }
    } else {
      done "[llength $order] $edge pins in release 1.2's order"
    }
  }
}

# routing layers, from every set_routing_layers of the flow and the pin layers
proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

set top_level [routing_level $top_signal_layer]
set ranges {}
foreach name [lsort [info vars pin_layer_*]] {
  lappend ranges $name [set $name]-[set $name]
}
foreach file [lsort [glob flow/*.tcl flow/settings/*.tcl]] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {line options} [regexp -all -inline -line {^\s*set_routing_layers\s+(.*)$} $text] {
    foreach {option range} [subst -nocommands $options] {
      lappend ranges "$option in $file" $range
    }
  }
}
if {![llength [lsearch -all -glob $ranges "-signal in *"]]} {
  miss "the flow sets no signal routing layers"
}
foreach {use range} $ranges {
  lassign [split $range -] low high
  if {[routing_level $low] < 1 || [routing_level $high] < [routing_level $low]} {
    miss "$use: $range is no range of routing layers"
  } elseif {[routing_level $high] > $top_level} {
    miss "$use: $range reaches above $top_signal_layer"
  } else {
    done "$use: $range"
  }
}

# scan chains
proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  regexp {^SDF} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc is_synchronizer {inst} {
  regexp {^u_rst_sync_(core|axi)[./]} [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[is_repeater $inst]} {
        lappend waiting [output_net $inst]
      }
    }
  }
  return $loads
}

# the port at the root of a net, through buffers, inverters and clock gates
proc root_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set next [$iterm getNet]
      }
    }
    if {![is_repeater $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set net $next
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
set on_chain [dict create]
set chain_clocks {}
for {set index 0} {$index < $chain_count} {incr index} {
  set head [$block findBTerm "scan_in\[$index\]"]
  set tail "scan_out\[$index\]"
  if {$head eq "NULL"} {
    miss "there is no port scan_in\[$index\]"
    lappend chain_clocks {}
    continue
  }
  set clocks {}
  set length 0
  set loads [scan_loads [$head getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      miss "chain $index forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {$load eq $tail} {
      break
    }
    if {[string match scan_out* $load]} {
      miss "chain $index ends at $load"
      break
    }
    if {[dict exists $on_chain [$load getName]]} {
      miss "chain $index runs into [$load getName] a second time"
      break
    }
    dict set on_chain [$load getName] $index
    incr length
    set clock [root_port [pin_net $load CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {[root_port [pin_net $load SE]] ne "scan_en"} {
      miss "the scan enable of [$load getName] does not come from scan_en"
    }
    set loads [scan_loads [output_net $load]]
  }
  if {[llength $clocks] != 1} {
    miss "chain $index holds flops of the clocks {$clocks}"
  }
  lappend chain_clocks [lindex $clocks 0]
  puts "     chain $index: $length flops on [join $clocks {, }]"
}

# the constraints time chain 7 against aclk
set aclk_chains [lsearch -all $chain_clocks aclk]
if {$aclk_chains ne $aclk_chain} {
  miss "the aclk flops are on chains {$aclk_chains}, not on chain $aclk_chain alone"
}
set loose 0
foreach inst $flops {
  set name [$inst getName]
  if {[is_synchronizer $inst]} {
    if {[dict exists $on_chain $name]} {
      miss "reset synchronizer flop $name is on chain [dict get $on_chain $name]"
    }
  } elseif {![dict exists $on_chain $name]} {
    incr loose
    if {$loose <= 10} {
      miss "flop $name ([[$inst getMaster] getName]) is on no chain"
    }
  }
}
if {$loose > 10} {
  miss "[expr {$loose - 10}] more flops are on no chain"
}
done "[dict size $on_chain] of [llength $flops] flops on $chain_count chains"

if {$misses} {
  puts "$misses misses in $def_file"
  exit 1
}
puts "floorplan and scan targets met in $def_file"
