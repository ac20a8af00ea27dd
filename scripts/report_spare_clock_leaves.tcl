source flow/config.tcl
source flow/settings/place.tcl

# One corner a session, because slews read from a session with several
# corners mix their values. The SRAM views are typical only and serve in each.
set corner $::env(CLOCK_LEAVES_CORNER)
switch -- $corner {
  SS {
    set corner_libs $slow_libs
  }
  FF {
    set corner_libs $fast_libs
  }
  TT {
    set corner_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
  }
  default {
    error "no libraries for the corner $corner"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(CLOCK_LEAVES_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc

# the layout's own parasitics, or an extraction where it has none
set spef $::env(CLOCK_LEAVES_SPEF)
if {![file exists $spef]} {
  source flow/extract.tcl
  set spef $::env(CLOCK_LEAVES_REPORT).spef
  extract_with_vias $spef
}
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(CLOCK_LEAVES_REACH)] ? $::env(CLOCK_LEAVES_REACH) : 60.0}]
set new_sink_pattern {^(u_result_stage\.lkp_err_tag\[\d+\]|u_maint\.log_tag\[\d+\]|u_maint\.log_update|spare_\w+_flop)(\$|$)}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock gate or port that a clock net hangs on, through buffers and
# inverters, with the parity of the inverters
proc clock_origin {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list none 0]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list [plain [$inst getName]] [expr {$inversions % 2}]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# clock port of a clock net, through the clock gates
proc clock_port {net} {
  while {1} {
    set origin [lindex [clock_origin $net] 0]
    set inst [$::block findInst [regsub -all {([][])} $origin {\\\1}]]
    if {$inst eq "NULL"} {
      return $origin
    }
    set net [[$inst findITerm CLK] getNet]
  }
}

proc pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max]
}

# clock leaves: every net on a flop's clock pin, with its sinks
set leaves [dict create]
set new_sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFFHQN* $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [plain [$inst getName]]
  set new [regexp $new_sink_pattern $name]
  dict lappend leaves [$net getName] [list $name [centre $inst] $new]
  if {$new} {
    lappend new_sinks [list $name [$net getName] [centre $inst]]
  }
}

proc leaf_figures {net_name} {
  set net [$::block findNet $net_name]
  set iterm [driver $net]
  set driver_place [centre [$iterm getInst]]
  set driver_name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
  set worst 0.0
  set worst_pin -
  set sinks 0
  set span 0.0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    incr sinks
    set slew [pin_slew $load]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin "[plain [[$load getInst] getName]]/[[$load getMTerm] getName]"
    }
    set span [expr {max($span, [distance $driver_place [centre [$load getInst]]])}]
  }
  lassign [clock_origin $net] origin inverted
  if {$inverted} {
    append origin " inverted"
  }
  set new {}
  if {[dict exists $::leaves $net_name]} {
    foreach sink [dict get $::leaves $net_name] {
      if {[lindex $sink 2]} {
        lappend new [lindex $sink 0]
      }
    }
  }
  return [list $net_name [clock_port $net] $origin $driver_name $sinks [llength $new] [format %.1f $span] \
    [format %.1f $worst] $worst_pin [expr {[llength $new] ? [join $new " "] : "-"}]]
}

set lines {}
lappend lines "layout\t$::env(CLOCK_LEAVES_DEF)" "parasitics\t$spef" "corner\t$corner"

# worst clock pins of the flops, as the sign-off's clock slew takes them
set pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
    lappend pins [list [get_full_name $pin] [get_property $pin slew_max] [get_full_name [get_nets -of_objects $pin]]]
  }
}
lappend lines "flop clock pins\t[llength $pins]" ""
lappend lines [join {worst pin slew_ps net} \t]
foreach entry [lrange [lsort -real -decreasing -index 1 $pins] 0 9] {
  lassign $entry pin slew net
  lappend lines [join [list worst $pin [format %.1f $slew] $net] \t]
}

# leaves of the new and spare sinks, and any named in the list
set reported [lsort -unique [lmap sink $new_sinks {lindex $sink 1}]]
if {[info exists ::env(CLOCK_LEAVES_NETS)] && $::env(CLOCK_LEAVES_NETS) ne ""} {
  set file [open $::env(CLOCK_LEAVES_NETS)]
  set listed [split [string trim [read $file]] \n]
  close $file
  set reported [lsort -unique [concat $reported $listed]]
}
lappend lines "" [join {leaf net clock origin driver sinks new span_um slew_ps worst_pin new_sinks} \t]
foreach name $reported {
  if {[$block findNet $name] eq "NULL"} {
    lappend lines [join [list leaf $name absent] \t]
    continue
  }
  lappend lines [join [list leaf {*}[leaf_figures $name]] \t]
}

# Leaves of the same origin near each new sink. The distance is taken to
# the nearest of the leaf's own sinks, as the ECO took it, and a leaf had
# room when its own sinks were under the fanout limit, so the rows show
# what the ECO could choose from. Full leaves are only counted.
set origins [dict create]
dict for {net -} $leaves {
  dict set origins $net [clock_origin [$block findNet $net]]
}
set figures [dict create]
set reach_lines [list [join {reach sink net distance_um in_reach full with_room} \t]]
set near_lines [list [join {near sink net distance_um driver_um sinks new slew_ps taken} \t]]
foreach entry [lsort -index 0 $new_sinks] {
  lassign $entry sink own place
  set near {}
  set full 0
  dict for {net members} $leaves {
    if {[dict get $origins $net] ne [dict get $origins $own]} {
      continue
    }
    set nearest Inf
    set start_sinks 0
    foreach member $members {
      if {![lindex $member 2]} {
        set nearest [expr {min($nearest, [distance $place [lindex $member 1]])}]
        incr start_sinks
      }
    }
    if {$nearest > $reach && $net ne $own} {
      continue
    }
    if {$start_sinks >= $max_fanout && $net ne $own} {
      incr full
      continue
    }
    lappend near [list $net $nearest]
  }
  set own_distance -
  foreach candidate [lsort -real -index 1 $near] {
    lassign $candidate net nearest
    if {![dict exists $figures $net]} {
      dict set figures $net [leaf_figures $net]
    }
    lassign [dict get $figures $net] - - - - sinks new - slew
    set driver_place [centre [[driver [$block findNet $net]] getInst]]
    lappend near_lines [join [list near $sink $net [format %.1f $nearest] [format %.1f [distance $driver_place $place]] \
      $sinks $new $slew [expr {$net eq $own ? "yes" : "no"}]] \t]
    if {$net eq $own} {
      set own_distance [format %.1f $nearest]
    }
  }
  set in_reach [expr {[llength $near] + $full - ($own_distance > $reach)}]
  lappend reach_lines [join [list reach $sink $own $own_distance $in_reach $full [expr {[llength $near] - 1}]] \t]
}
lappend lines "" {*}$reach_lines "" {*}$near_lines

set file [open $::env(CLOCK_LEAVES_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
