# a LEF abstract is placed at 0 0 for the base, and at the given point in um
# for the strip
lassign $argv base_file strip_file strip_x strip_y
set misses 0

proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

proc done {text} {
  puts "ok   $text"
}

# units, die and signal pin shapes of a DEF
proc read_def {file} {
  set channel [open $file]
  set units ""
  set die {}
  set pins [dict create]
  set in_pins 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^\s*PINS \d+} $line]} {
      set in_pins 1
      continue
    }
    if {!$in_pins} {
      continue
    }
    if {[regexp {^\s*END PINS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)(.*)$} $line -> name rest]} {
      if {[regexp {\+ SPECIAL|\+ USE (POWER|GROUND)} $rest]} {
        set name ""
      }
      set shapes {}
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$orient ne "N"} {
        error "$file: pin $name has orientation $orient"
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        dict lappend pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    } elseif {[regexp {\+ (LAYER|FIXED|PLACED|COVER)} $line]} {
      error "$file: unread line of pin $name: $line"
    }
  }
  close $channel
  if {$units eq "" || ![llength $die] || ![dict size $pins]} {
    error "$file: no units, die area or signal pins"
  }
  return [dict create units $units die $die pins $pins]
}

# units, outline and signal pin shapes of a LEF abstract placed at x y
proc read_lef {file x y} {
  set channel [open $file]
  set units ""
  set die {}
  set pins [dict create]
  set name ""
  set layer ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*DATABASE MICRONS (\d+)} $line -> units]} {
      set dx [expr {round($x * $units)}]
      set dy [expr {round($y * $units)}]
      continue
    }
    if {[regexp {^\s*SIZE (\S+) BY (\S+)} $line -> width height]} {
      set die [list $dx $dy [expr {$dx + round($width * $units)}] [expr {$dy + round($height * $units)}]]
    } elseif {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set layer ""
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^\s*USE (POWER|GROUND)} $line]} {
      dict unset pins $name
      set name ""
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      continue
    } elseif {[regexp {^\s*RECT (\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend pins $name [list $layer [expr {$dx + round($x0 * $units)}] [expr {$dy + round($y0 * $units)}] \
        [expr {$dx + round($x1 * $units)}] [expr {$dy + round($y1 * $units)}]]
    } elseif {[regexp {^\s*END (\S+)} $line -> ended] && $ended eq $name} {
      set name ""
    } elseif {[regexp {^\s*(POLYGON|VIA|PATH|MASK)} $line]} {
      error "$file: unread line of pin $name: $line"
    }
  }
  close $channel
  if {$units eq "" || ![llength $die] || ![dict size $pins]} {
    error "$file: no units, size or signal pins"
  }
  return [dict create units $units die $die pins $pins]
}

proc read_layout {file x y} {
  if {[string match *.lef $file]} {
    return [read_lef $file $x $y]
  }
  return [read_def $file]
}

# edges of the die that a shape touches
proc edges {shape die} {
  lassign $shape layer x0 y0 x1 y1
  lassign $die die_x0 die_y0 die_x1 die_y1
  set found {}
  if {$x0 <= $die_x0} { lappend found west }
  if {$y1 >= $die_y1} { lappend found north }
  if {$x1 >= $die_x1} { lappend found east }
  if {$y0 <= $die_y0} { lappend found south }
  return $found
}

proc um {value} {
  format %.3f [expr {double($value) / $::units}]
}

set base [read_layout $base_file 0 0]
set strip [read_layout $strip_file [expr {$strip_x eq "" ? 0 : $strip_x}] [expr {$strip_y eq "" ? 0 : $strip_y}]]
set units [dict get $base units]
if {[dict get $strip units] != $units} {
  miss "$strip_file has [dict get $strip units] units to the micron, $base_file has $units"
  exit 1
}

# die edges
lassign [dict get $base die] base_x0 base_y0 base_x1 base_y1
lassign [dict get $strip die] strip_x0 strip_y0 strip_x1 strip_y1
foreach {edge base_value strip_value} [list west $base_x0 $strip_x0 north $base_y1 $strip_y1 east $base_x1 $strip_x1] {
  if {$base_value != $strip_value} {
    miss "the $edge edge of the die moved from [um $base_value] to [um $strip_value] um"
  }
}
if {$strip_y0 < $base_y0} {
  miss "the strip die reaches [um [expr {$base_y0 - $strip_y0}]] um below the base die"
}
done "strip of [um [expr {$strip_y0 - $base_y0}]] um, die from y = [um $strip_y0] um"

# pins of the fixed edges, shape by shape
set base_pins [dict get $base pins]
set strip_pins [dict get $strip pins]
set kept [dict create west 0 north 0 east 0]
set base_south {}
set strip_south {}
foreach name [lsort -dictionary [dict keys $base_pins]] {
  set shapes [dict get $base_pins $name]
  set edge [edges [lindex $shapes 0] [dict get $base die]]
  if {![dict exists $strip_pins $name]} {
    miss "$name ($edge) has no pin in the strip"
    continue
  }
  set strip_shapes [dict get $strip_pins $name]
  set strip_edge [edges [lindex $strip_shapes 0] [dict get $strip die]]
  if {$edge eq "south"} {
    lappend base_south [list $name [lindex $shapes 0 1]]
    if {$strip_edge ne "south"} {
      miss "$name lies on the {$strip_edge} edge of the strip, not the south"
    }
    lappend strip_south [list $name [lindex $strip_shapes 0 1]]
    continue
  }
  if {$edge ni {west north east}} {
    miss "$name lies on the {$edge} edge of the base"
    continue
  }
  set layers [lmap shape $shapes {lindex $shape 0}]
  set strip_layers [lmap shape $strip_shapes {lindex $shape 0}]
  set boxes [lmap shape $shapes {lrange $shape 1 end}]
  set strip_boxes [lmap shape $strip_shapes {lrange $shape 1 end}]
  set faults 0
  if {$layers ne $strip_layers} {
    miss "$name ($edge) is on $strip_layers in the strip, on $layers in the base"
    incr faults
  }
  if {$boxes ne $strip_boxes} {
    set box [lindex $boxes 0]
    set strip_box [lindex $strip_boxes 0]
    miss [format "%s (%s) moved from (%s %s) to (%s %s) um" $name $edge [um [lindex $box 0]] [um [lindex $box 1]] \
      [um [lindex $strip_box 0]] [um [lindex $strip_box 1]]]
    incr faults
  }
  if {$edge in {west east} && [lindex $strip_shapes 0 2] < $strip_y0} {
    miss "$name ($edge) lies in the strip"
    incr faults
  }
  if {!$faults} {
    dict incr kept $edge
  }
}
foreach name [dict keys $strip_pins] {
  if {![dict exists $base_pins $name]} {
    miss "$name has a pin in the strip only"
  }
}
done [format "%d west, %d north and %d east pins keep their shapes and layers" \
  [dict get $kept west] [dict get $kept north] [dict get $kept east]]

# south pins, west to east
set base_order [lmap pin [lsort -integer -index 1 $base_south] {lindex $pin 0}]
set strip_order [lmap pin [lsort -integer -index 1 $strip_south] {lindex $pin 0}]
if {$base_order ne $strip_order} {
  for {set i 0} {$i < [llength $base_order]} {incr i} {
    if {[lindex $base_order $i] ne [lindex $strip_order $i]} {
      break
    }
  }
  miss "south order differs from place [expr {$i + 1}] on: base [join [lrange $base_order $i [expr {$i + 3}]]],\
    strip [join [lrange $strip_order $i [expr {$i + 3}]]]"
} else {
  done "[llength $base_order] south pins in the same order"
}

if {$misses} {
  puts "$misses misses between $base_file and $strip_file"
  exit 1
}
puts "fixed edges and south order kept from $base_file to $strip_file"
