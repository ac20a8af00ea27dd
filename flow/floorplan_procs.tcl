# macros by master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Macro pins lie on the west edge in R0 with the read data at the south end.
# MY turns the pins east, and R180 and MX put the read data north.
# Each macro goes to the nearest place up or down that puts its pins on the
# M4 tracks. Stacked macros keep the M4 spacing of wide metal between their
# obstructions, which the router flags otherwise.
proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
proc on_track {inst orientation y direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round($::pin_track_pitch * $dbu)}]
  set offset [expr {round($::pin_track_offset * $dbu)}]
  set master [$inst getMaster]
  set y [expr {round($y * $dbu)}]
  if {$orientation in {MX R180}} {
    set pin [expr {$y + [$master getHeight] - [pin_offset $master]}]
  } else {
    set pin [expr {$y + [pin_offset $master]}]
  }
  set miss [expr {($pin - $offset) % $pitch}]
  if {$miss != 0} {
    set y [expr {$direction eq "up" ? $y + $pitch - $miss : $y - $miss}]
  }
  return [expr {$y / double($dbu)}]
}
proc place_on_track {inst orientation y direction} {
  set y [on_track $inst $orientation $y $direction]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [dict get $::column_x [$inst getName]] $y]
  $inst setPlacementStatus FIRM
  return $y
}

# Channel widths west to east: every channel gets its least width, and the
# rest of the core width goes by weight. The channel named last takes what
# the rounding to sites left.
proc channel_widths {free_width weights least last} {
  set spare_width [expr {$free_width - [dict size $weights] * $least}]
  if {$spare_width < 0} {
    error "floorplan: the macro columns leave $free_width um for [dict size $weights] channels of $least um"
  }
  set weight_sum [tcl::mathop::+ {*}[dict values $weights]]
  set widths [dict create]
  set used_width 0.0
  foreach {channel weight} $weights {
    set width [expr {$least + $spare_width * $weight / $weight_sum}]
    set width [expr {floor($width / $::site_width) * $::site_width}]
    dict set widths $channel $width
    set used_width [expr {$used_width + $width}]
  }
  dict set widths $last [expr {[dict get $widths $last] + $free_width - $used_width}]
  return $widths
}

# west edge of each macro column, from the core's west edge; a column is
# followed by the channel that it names, or by the next column where the
# name is empty
proc column_places {columns widths} {
  set places [dict create]
  set x $::core_x0
  foreach {column channel} $columns {
    foreach inst $column {
      dict set places [$inst getName] $x
    }
    set x [expr {$x + [width_of [lindex $column 0]]}]
    if {$channel ne ""} {
      set x [expr {$x + [dict get $widths $channel]}]
    }
  }
  return $places
}

# pins of a DEF, as absolute shapes by port
proc read_def_pins {file} {
  set channel [open $file]
  set die {}
  set pins [dict create]
  set in_pins 0
  set special 1
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $::dbu} {
      error "floorplan: $file is in units of 1/$units um"
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {!$in_pins} {
      continue
    } elseif {[regexp {^\s*- (\S+) } $line -> name]} {
      set special [regexp {\+ SPECIAL} $line]
      set shapes {}
    } elseif {$special} {
      continue
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$orient ne "N"} {
        error "floorplan: pin $name of $file is turned ($orient)"
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        dict lappend pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  close $channel
  if {![llength $die] || ![dict size $pins]} {
    error "floorplan: $file has no die area or no pins"
  }
  return [list $die $pins]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_pin_row {names layer edge start pitch} {
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_x1 $position] }
      north { set location [list $position $::die_y1] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
