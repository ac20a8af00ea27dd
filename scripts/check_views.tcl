source flow/config.tcl

set view_dir $::env(VIEW_DIR)
set misses 0

proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

proc done {text} {
  puts "ok   $text"
}

# shapes of a pin as layer and box, in database units
proc shapes {boxes {dx 0} {dy 0}} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
  }
  return [lsort $found]
}

# database
read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# abstract: outline, pins and obstructions against the DEF, counted from the
# die's lower-left corner
read_lef -library $view_dir/lpm_slice.lef
set master [[ord::get_db] findMaster lpm_slice]
if {$master eq "NULL"} {
  miss "LEF: no macro lpm_slice in $view_dir/lpm_slice.lef"
} else {
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    miss [format "LEF: size %.3f by %.3f um, the die %.3f by %.3f um" [expr {[$master getWidth] / double($dbu)}] \
      [expr {[$master getHeight] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  }
  set matched 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      miss "LEF: no pin $name"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set wanted [shapes $boxes [$die xMin] [$die yMin]]
    set found {}
    foreach mpin [$mterm getMPins] {
      lappend found {*}[shapes [$mpin getGeometry]]
    }
    set found [lsort $found]
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      miss "LEF: pin $name is [$mterm getIoType], [$bterm getIoType] in the DEF"
    } elseif {[lmap shape $found {lindex $shape 0}] ne [lmap shape $wanted {lindex $shape 0}]} {
      miss "LEF: pin $name is on [lsort -unique [lmap shape $found {lindex $shape 0}]],\
        on [lsort -unique [lmap shape $wanted {lindex $shape 0}]] in the DEF"
    } elseif {$found ne $wanted} {
      lassign [lindex $found 0] layer x y
      lassign [lindex $wanted 0] layer wanted_x wanted_y
      miss [format "LEF: pin %s at (%.3f %.3f) um, at (%.3f %.3f) in the DEF" $name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$wanted_x / double($dbu)}] [expr {$wanted_y / double($dbu)}]]
    } else {
      incr matched
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      miss "LEF: pin [$mterm getName] is not in the DEF"
    }
  }
  done "LEF: $matched of [llength [$block getBTerms]] pins on the DEF's layers and places"

  # every routing layer up to the highest supply strap is closed over the
  # whole outline
  set top_layer 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set top_layer [expr {max($top_layer, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set closed {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die dx] || [$box yMax] > [$die dy]} {
      miss "LEF: obstruction on [$layer getName] outside the outline"
    }
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die dx] && [$box yMax] == [$die dy]} {
      lappend closed [$layer getName]
    }
  }
  set open {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_layer && [$layer getName] ni $closed} {
      lappend open [$layer getName]
    }
  }
  if {$top_layer == 0 || [llength $open]} {
    miss "LEF: layers not closed over the outline: $open"
  } else {
    done "LEF: routing layers up to level $top_layer closed over the outline"
  }
}

# timing views: the port list of the DEF, the corner of the kit's libraries,
# the estimate note, and clock-to-output falling from SS to FF
set largest_delays {}
foreach {corner voltage temperature} {ss 0.63 100 tt 0.7 25 ff 0.77 0} {
  set file $view_dir/lpm_slice_$corner.lib
  if {[catch {read_liberty $file} message]} {
    miss "Liberty $corner: $message"
    continue
  }
  set cell [get_lib_cells -quiet lpm_slice_$corner/lpm_slice]
  if {$cell eq ""} {
    miss "Liberty $corner: no cell lpm_slice in a library lpm_slice_$corner"
    continue
  }
  set pins [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  set faults 0
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      miss "Liberty $corner: no pin $name"
      incr faults
    } elseif {[dict get $pins $name] ne $direction} {
      miss "Liberty $corner: pin $name is [dict get $pins $name], $direction in the DEF"
      incr faults
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      miss "Liberty $corner: pin $name is not in the DEF"
      incr faults
    }
  }
  if {!$faults} {
    done "Liberty $corner: [dict size $pins] pins as in the DEF"
  }

  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage : ([0-9.]+);} $text -> found_voltage] || $found_voltage != $voltage
      || ![regexp {nom_temperature : ([-0-9.]+);} $text -> found_temperature] || $found_temperature != $temperature} {
    miss "Liberty $corner: not at $voltage V and $temperature C"
  }
  if {![regexp {comment : "Estimate: [^"]*typical-only SRAM views} $text]} {
    miss "Liberty $corner: no note that the SRAM arcs are estimates"
  }

  # largest delay of the clock-to-output tables
  set largest 0.0
  set arc ""
  set table 0
  foreach line [split $text \n] {
    if {[regexp {^\s*timing\s*\(} $line]} {
      set arc ""
    }
    regexp {timing_type : (\S+);} $line -> arc
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set table [expr {$arc eq "rising_edge"}]
    } elseif {[regexp {^\s*\}} $line]} {
      set table 0
    } elseif {$table} {
      foreach value [regexp -all -inline {[0-9.]+} $line] {
        set largest [expr {max($largest, $value)}]
      }
    }
  }
  lappend largest_delays $corner $largest
}
lassign $largest_delays - slow - typical - fast
if {[llength $largest_delays] == 6} {
  set text [format "clock-to-output up to %.1f (SS), %.1f (TT) and %.1f ps (FF)" $slow $typical $fast]
  if {$slow > $typical && $typical > $fast && $fast > 0} {
    done "Liberty: $text"
  } else {
    miss "Liberty: $text, not falling from SS to FF"
  }
}

# constraints of each mode, read back into the design
foreach mode {func shift} {
  set file $view_dir/lpm_slice_$mode.sdc
  utl::teeStringBegin
  set status [catch {read_sdc -mode $mode $file} message]
  set log [utl::teeStringEnd]
  set faults 0
  if {$status} {
    miss "SDC $mode: $message"
    incr faults
  }
  foreach line [split $log \n] {
    if {[regexp {^\[(WARNING|ERROR)|^(Warning|Error):} $line]} {
      miss "SDC $mode: $line"
      incr faults
    }
  }
  if {!$faults} {
    done "SDC $mode: read back without warnings"
  }
}

if {$misses} {
  puts "$misses misses between the views in $view_dir and $::env(VIEW_DEF)"
  exit 1
}
puts "views in $view_dir match $::env(VIEW_DEF)"
