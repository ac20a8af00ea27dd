# usual cell of each kind among the start cells
set usage [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict incr usage [[$inst getMaster] getName]
  }
}
set spare_masters [dict create]
foreach {kind pattern} $spare_kinds {
  set chosen ""
  set most 0
  dict for {name used} $usage {
    if {![string match $pattern $name] || $used <= $most} {
      continue
    }
    set barred 0
    foreach barred_pattern $dont_use_cells {
      if {[string match $barred_pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      set chosen $name
      set most $used
    }
  }
  if {$chosen eq ""} {
    error "spares: no cell of the design matches $pattern"
  }
  dict set spare_masters $kind [[ord::get_db] findMaster $chosen]
  puts "spares: $kind is $chosen, used $most times"
}

# The count comes from the rows of the strip outline. The base holds the
# same rows above the strip, since the strip keeps its coordinates there.
# A level without a strip takes its count from the settings.
if {[info exists spare_unit_groups]} {
  set spare_groups $spare_unit_groups
  puts "spares: $spare_groups groups by unit"
} else {
  set strip_outline_depth [apply {{} {
    source flow/variant/strip.tcl
    return $strip_depth
  }}]
  set strip_floor [expr {[[$block getCoreArea] yMin] + round(($strip_outline_depth - $strip_depth) * $dbu)}]
  set strip_row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_floor} {
      set strip_row_area [expr {$strip_row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    }
  }
  set spare_groups [expr {max(1, round($strip_row_area / ($spare_pitch * $spare_pitch)))}]
  puts [format "spares: %d groups for %.0f um2 of the strip's rows" $spare_groups $strip_row_area]
}

# scan flops of each unit, by the unit's instance name
set unit_flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [string match SDFH* [[$inst getMaster] getName]] &&
      [regexp {^u_([a-z0-9_]+)\.} $name -> unit]} {
    lassign [$inst getLocation] x y
    dict lappend unit_flops $unit [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# groups shared out by register count, the largest remainders first
set total 0
dict for {unit points} $unit_flops {
  incr total [llength $points]
}
set unit_groups [dict create]
set remainders {}
set given 0
foreach unit [lsort [dict keys $unit_flops]] {
  set share [expr {double($spare_groups) * [llength [dict get $unit_flops $unit]] / $total}]
  dict set unit_groups $unit [expr {int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $unit [expr {$share - int($share)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_groups - $given - 1}]] {
  dict incr unit_groups [lindex $entry 0]
}

# k-means over the unit's flops, started from points evenly spread in x
proc cluster_centres {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set best Inf
      set index 0
      foreach centre $centres {
        set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      lassign [lindex $sums $nearest] sum_x sum_y members
      lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y members
      lappend moved [expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

# The group goes beside the flop nearest the centre, so that it lands in the
# unit's rows and never on a macro between them.
proc nearest_point {points centre} {
  lassign $centre cx cy
  set best Inf
  foreach point $points {
    set distance [expr {([lindex $point 0] - $cx) ** 2 + ([lindex $point 1] - $cy) ** 2}]
    if {$distance < $best} {
      set best $distance
      set found $point
    }
  }
  return $found
}

# groups: the cells side by side, every input on the tie cell
proc spare_group {prefix place} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width 0
  dict for {kind master} $::spare_masters {
    incr width [$master getWidth]
  }
  set x [expr {round([lindex $place 0] * $dbu) - $width / 2}]
  set y [expr {round([lindex $place 1] * $dbu)}]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  dict for {kind master} $::spare_masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    dict set ::spare_targets [$inst getName] [list $x $y]
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || $pin in {CLK SE SI}} {
        continue
      }
      if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $tie_net
      }
    }
    if {$kind eq "flop"} {
      lappend ::spare_flops $inst
    }
  }
  puts [format "spares: %s near (%.1f, %.1f)" $prefix {*}$place]
}

set spare_flops {}
set spare_targets [dict create]
foreach unit [lsort [dict keys $unit_groups]] {
  set count [dict get $unit_groups $unit]
  if {$count == 0} {
    continue
  }
  set points [dict get $unit_flops $unit]
  set places [lmap centre [cluster_centres $points $count] {nearest_point $points $centre}]
  set index 0
  foreach place [lsort -real -index 0 $places] {
    spare_group spare_${unit}_$index $place
    incr index
  }
}

# A second group of the result stage goes beside the registers that drive
# the east ports, found through the port buffers and inverters.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {$spare_east_group} {
  set points {}
  foreach bterm [$block getBTerms] {
    if {[string match res_* [$bterm getName]]} {
      set flop [port_register $bterm]
      if {$flop eq ""} {
        error "spares: no register drives [$bterm getName]"
      }
      lassign [$flop getLocation] x y
      lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  spare_group spare_result_stage_east [nearest_point $points $centre]
}

# One group stands in the middle of each channel that a pair of macro
# columns faces, among the rows between their pins. The results stage
# registers its word after a mux of all four macros, so none of its
# registers lies in either results channel.
foreach {unit pair names} $spare_channel_groups {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set centre [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  spare_group spare_${unit}_$pair $centre
}
