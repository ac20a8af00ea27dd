source flow/config.tcl

set views $build/views
set session $::env(VIEW_SESSION)

# timing view of one corner
# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold misses in the block above.
if {$session in {ss tt ff}} {
  set typical_libs [string map {_SS_ _TT_} $slow_libs]
  set corner_libs [dict get [list ss $slow_libs tt $typical_libs ff $fast_libs] $session]
  foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
  }
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1

  # the functional constraints without the driving cell, which the timing
  # model would otherwise count into every arc
  read_sdc $::env(VIEW_SDC)

  # ports with an arc to or from an SRAM pin
  set sram_ports {}
  foreach port [get_ports -filter "direction == input"] {
    foreach path [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {$cell ne "" && [get_property $cell is_memory]} {
        lappend sram_ports [get_name $port]
        break
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach path [find_timing_paths -to $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1000 \
        -unique_paths_to_endpoint] {
      set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {$cell ne "" && [get_property $cell is_memory]} {
        lappend sram_ports [get_name $port]
        break
      }
    }
  }
  puts "views: ports with SRAM arcs: [llength $sram_ports]"

  set library lpm_slice_$session
  write_timing_model -library_name $library $views/$library.lib

  # The kit's SRAM views are typical only and serve every corner with a 10%
  # derate, so the library says that its SRAM arcs are estimates.
  set reach "No port arc starts or ends at an SRAM"
  if {[llength $sram_ports]} {
    set reach "They set the arcs of [join $sram_ports {, }]"
  }
  set comment "Estimate: the SRAM arcs rest on the kit's typical-only SRAM views (0.7 V, 25 C) with a 10% derate at\
    every corner. $reach, and the minimum period of clk counts the paths from and to the SRAMs."
  set channel [open $views/$library.lib]
  set text [read $channel]
  close $channel
  if {[string first {comment : "";} $text] < 0} {
    error "views: $library.lib has no empty comment to fill"
  }
  set text [string map [list {comment : "";} "comment : \"$comment\";"] $text]
  set channel [open $views/$library.lib w]
  puts -nonewline $channel $text
  close $channel
} else {
  # constraints of one mode
  # The port budgets are taken at the register nearest the mean clock arrival
  # at both corners, as in the flow, so both corners and the parasitics are
  # loaded before the constraints are read.
  read_corner_libraries
  read_db $build/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
  }
  set ::clock_tree_built 1
  read_sdc [dict get [list func $func_sdc shift $::env(SHIFT_SDC)] $session]
  write_sdc $views/lpm_slice_$session.sdc

  # With two corners loaded the writer names the slow library of the driving
  # cell, which a session of another corner lacks. The name is dropped.
  set channel [open $views/lpm_slice_$session.sdc]
  set text [read $channel]
  close $channel
  regsub -all {(set_driving_cell) -library \S+} $text {\1} text
  set channel [open $views/lpm_slice_$session.sdc w]
  puts -nonewline $channel $text
  close $channel
}

# abstract, once
if {$session eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/lpm_slice.lef

  # The abstract writer keeps the layout's coordinates and gives the upper
  # corner of the die as its size. The strip's die starts 21.87 um above 0, so
  # every shape is moved to count from the die's own lower-left corner, as in
  # the GDS view.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set places [expr {int(ceil(log10($dbu)))}]
  set die [$block getDieArea]
  set offset_x [$die xMin]
  set offset_y [$die yMin]
  set channel [open $views/lpm_slice.lef]
  set lines [split [read $channel] \n]
  close $channel
  set moved {}
  foreach line $lines {
    if {[regexp {^(\s*)SIZE \S+ BY \S+ ;$} $line -> indent]} {
      set line [format "%sSIZE %.${places}f BY %.${places}f ;" $indent [expr {[$die dx] / double($dbu)}] \
        [expr {[$die dy] / double($dbu)}]]
    } elseif {[regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
      set corners {}
      foreach {x y} [list $x0 $y0 $x1 $y1] {
        lappend corners [format %.${places}f [expr {(round($x * $dbu) - $offset_x) / double($dbu)}]] \
          [format %.${places}f [expr {(round($y * $dbu) - $offset_y) / double($dbu)}]]
      }
      set line "${indent}RECT [join $corners] ;"
    } elseif {[regexp {^\s*(POLYGON|ORIGIN|RECT)\M} $line]} {
      error "views: unread shape in the abstract: $line"
    }
    lappend moved $line
  }
  set channel [open $views/lpm_slice.lef w]
  puts -nonewline $channel [join $moved \n]
  close $channel
  puts [format "views: abstract moved by (%.${places}f %.${places}f) um" [expr {-$offset_x / double($dbu)}] \
    [expr {-$offset_y / double($dbu)}]]
}
