source flow/config.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/settings/eco.tcl
source flow/checks.tcl
source flow/timing.tcl

# The start is the release 1.1 database of the outline, which stays as it
# is. Reports and results go to the release's own folder.
set start $::env(START_BUILD)/final.odb
set build $::env(RELEASE_BUILD)
read_db $start
read_corner_libraries
set ::clock_tree_built 1
read_stage_constraints
set_max_fanout $max_fanout [current_design]
add_shift_mode
source flow/extract.tcl
set block [ord::get_db_block]

# start timing
source flow/metal_eco_timing.tcl
extract_with_vias $build/start.spef
report_metal_eco_timing start $build/start.spef

# cells, places and pins before the change
proc cell_table {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

set cells_before [cell_table]
set pins_before [net_pins]
set channel [open $build/start_cells.tsv w]
dict for {name entry} $cells_before {
  puts $channel [list $name {*}$entry]
}
close $channel

# the change on spare cells only
source $::env(ECO12_EDITS)

if {[cell_table] ne $cells_before} {
  fail "metal-only eco: a cell was added, removed, moved or resized"
}

# changed nets lose their wires; the rest keep theirs
set changed {}
dict for {name ends} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $ends} {
    continue
  }
  lappend changed $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal-only eco: [llength $changed] nets changed"

# every used spare input is driven
foreach name [dict keys $cells_before] {
  if {![string match spare_* $name]} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "metal-only eco: $name/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

set channel [open $build/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
end_checks "metal-only eco"

write_db $build/patched.odb
write_def $build/patched.def
