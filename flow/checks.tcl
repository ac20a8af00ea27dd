proc fail {message} {
  puts "CHECK FAIL: $message"
  incr ::check_faults
}
set check_faults 0

# a constraint whose object list matches nothing
proc read_constraints {file args} {
  utl::teeStringBegin
  read_sdc {*}$args $file
  set log [utl::teeStringEnd]
  foreach line [split $log \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      fail "constraints: $line"
    }
  }
}

# an endpoint counts as unconstrained when no setup check reaches it, since
# hold may be cut by an exception (the first stage of a reset synchronizer)
proc check_timing_setup {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [utl::teeStringEnd]
  set listed 0
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set listed 1
    } elseif {[regexp {^Warning} $line]} {
      set listed 0
      fail "timing setup: $line"
    } elseif {$listed && [regexp {^\s+(\S+)$} $line -> name]} {
      set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
      set slack [get_property $object slack_max]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        fail "timing setup: no setup check reaches $name"
      }
    }
  }
}

# legal macros
proc check_macros {keepout} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro $name is turned ([$inst getOrient])"
    }
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name leaves the core"
    }
    if {[$box yMin] - [$core yMin] < $keepout * [$block getDbUnitsPerMicron]} {
      fail "macro $name lies in the south keep-out"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# rows beside macros narrower than the least span get no taps
proc check_rows {min_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $min_span * $dbu} {
      fail [format "row %s is %.2f um wide at (%.2f %.2f)" [$row getName] [expr {[$box dx] / double($dbu)}] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
}

# supplies; before legalisation only the grid and the macros can be judged
proc check_supplies {stage} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      fail "power grid $net: $message"
    }
  }
}

proc end_checks {stage} {
  if {$::check_faults > 0} {
    puts "$stage: $::check_faults checks failed"
    exit 1
  }
  puts "$stage: checks passed"
}
