set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_source.tcl

# every cell of the globally placed netlist is a start cell for the groups
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
source flow/spares.tcl

# clock of most of each unit's flops
set unit_clocks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [string match SDFH* [[$inst getMaster] getName]] &&
      [regexp {^u_([a-z0-9_]+)\.} $name -> unit]} {
    dict incr unit_clocks [list $unit [clock_source [[$inst findITerm CLK] getNet]]]
  }
}
proc unit_clock {unit} {
  set best ""
  set most 0
  dict for {key count} $::unit_clocks {
    lassign $key name clock
    if {$name eq $unit && $clock ne "" && $count > $most} {
      set best $clock
      set most $count
    }
  }
  if {$best eq ""} {
    error "spares: unit $unit has no clocked flop"
  }
  return $best
}

# Each spare flop takes its unit's clock at the port, ahead of any gate, and
# the scan enable; the stitch puts it on a chain of that clock.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $spare_flops {
  if {![regexp {^spare_(.+)_(\d+|east|pair\d+)_flop$} [$flop getName] -> unit]} {
    error "spares: [$flop getName] names no unit"
  }
  set clock [unit_clock $unit]
  [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$flop findITerm SE] connect $scan_enable
  puts "spares: [$flop getName] on $clock"
}

# groups among their unit's cells, legalized by the detailed placement
dict for {name place} $spare_targets {
  set inst [$block findInst $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}
global_connect
