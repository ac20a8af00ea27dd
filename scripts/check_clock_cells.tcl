# Every output of a clock-tree cell (flow/settings/place.tcl) must lie in the
# clock network of the functional constraints. Exits 1 on a clock cell that
# drives a data net, and on a layout with no clock cell on a clock net, which
# would mean that the patterns match nothing.
source flow/config.tcl
source flow/settings/place.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_def $::env(CLOCK_CELLS_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc

proc is_clock_cell {master} {
  foreach pattern $::clock_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set on_clock [dict create]
set misses 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_clock_cell $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[sta::is_clock [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
      dict incr on_clock $master
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    puts "MISS $master [$inst getName] drives data net [$net getName]: [lrange $loads 0 4]"
    incr misses
  }
}

dict for {master count} $on_clock {
  puts "clock cells: $count $master on clock nets"
}
puts "clock cells: $misses on data nets"
if {[dict size $on_clock] == 0} {
  puts "MISS no clock cell of [join $clock_cells {, }] on a clock net"
  exit 1
}
if {$misses > 0} {
  exit 1
}
puts "clock cells: PASS"
