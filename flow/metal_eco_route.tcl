source flow/config.tcl
source flow/settings/route.tcl
source flow/checks.tcl

# A scratch database from the patched DEF routes the changed nets alone.
# The router moves neighbouring wires to make room, so every other net is
# held as special wiring, which it only avoids. Only the changed nets' wires
# leave this session.
set build $::env(RELEASE_BUILD)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/patched.def
set block [ord::get_db_block]

set changed [dict create]
set channel [open $build/changed_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

# held nets as special wiring, shape by shape
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal-only eco: $held nets held, [dict size $changed] routed"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
global_route

# A violation left between two changed nets at neighbouring spare pins can
# clear in a further call with other random choices, from the wires as
# they stand.
set violations 1
foreach seed {0 1 2 3} {
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 -no_timing -or_seed $seed
  set violations [expr {[file exists $build/route_drc.rpt] && [file size $build/route_drc.rpt] > 0}]
  if {!$violations} {
    break
  }
  puts "metal-only eco: violations left after the route with seed $seed"
}
if {$violations} {
  fail "metal-only eco: router violations, see $build/route_drc.rpt"
}

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set loads [llength [$net getITerms]]
  if {$loads > 1 && [$net getWire] eq "NULL"} {
    fail "metal-only eco: $name has no wire"
  }
}
end_checks "metal-only eco routing"

write_def $build/changed_routes.def
