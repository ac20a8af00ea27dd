set root_table [find_macro fakeram_256x64 {u_root_stage[./]u_table[./]u_macro}]
foreach i {0 1 2 3} {
  set top$i [find_macro fakeram7_64x256 "u_top_stage\[./\]u_sram$i\[./\]u_macro"]
  set result$i [find_macro fakeram7_2048x39 "u_result_stage\[./\]u_sram$i\[./\]u_macro"]
}
foreach i {0 1} {
  set middle$i [find_macro fakeram7_256x256 "u_middle_stage\[./\]u_sram$i\[./\]u_macro"]
}
foreach bank {a0 a1 b0 b1 c0 c1 d0 d1} {
  set leaf_$bank [find_macro fakeram7_256x256 "u_leaf_stage\[./\]u_sram_$bank\[./\]u_macro"]
}

# Core area for the target utilization, with a tap every two tap distances
# in each row and the end caps of its pieces, as in the released floorplan.
# The height gives the slot ratio, and the width takes the rest. The taps
# depend on the core's size, so the sizes are taken again until they settle.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set core_width 0.0
set core_height 0.0
set tap_count 0.0
for {set pass 0} {$pass < 10} {incr pass} {
  set area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / ($core_utilization / 100.0)}]
  set height [snap [expr {sqrt($area / $core_ratio)}] $row_height]
  set width [snap [expr {$area / $height}] $site_width]
  if {$height == $core_height && $width == $core_width} {
    break
  }
  set core_height $height
  set core_width $width
  set rows [expr {round($core_height / $row_height)}]
  set tap_count [expr {$rows * ($core_width / (2.0 * $tap_distance) + 3)}]
}
if {$pass == 10} {
  error "floorplan: the outline does not settle"
}
set derived_area $area

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
set die_y0 0.0
set core_south $core_y0

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# pins
# Every pin keeps its edge, layer and place in the order of release 1.2's
# base die, at its position scaled to this die. Each lands on the nearest
# free track of its layer.
lassign [read_def_pins $pin_order_layout] released_die released_pins
lassign $released_die released_x0 released_y0 released_x1 released_y1
set scale_x [expr {$die_x1 * $dbu / double($released_x1 - $released_x0)}]
set scale_y [expr {$die_y1 * $dbu / double($released_y1 - $released_y0)}]
set edge_pins [dict create]
dict for {name shapes} $released_pins {
  if {[llength $shapes] != 1} {
    error "floorplan: port $name of $pin_order_layout has [llength $shapes] shapes"
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 - $released_x0}]
  set y [expr {($y0 + $y1) / 2.0 - $released_y0}]
  if {$x0 <= $released_x0} {
    set edge west
    set location [list 0 [expr {$y * $scale_y / $dbu}]]
  } elseif {$x1 >= $released_x1} {
    set edge east
    set location [list $die_x1 [expr {$y * $scale_y / $dbu}]]
  } elseif {$y1 >= $released_y1} {
    set edge north
    set location [list [expr {$x * $scale_x / $dbu}] $die_y1]
  } elseif {$y0 <= $released_y0} {
    set edge south
    set location [list [expr {$x * $scale_x / $dbu}] 0]
  } else {
    error "floorplan: port $name of $pin_order_layout lies on no edge"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: port $name of $pin_order_layout is not in the netlist"
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  dict lappend edge_pins $edge [list $name [expr {$edge in {west east} ? $y : $x}]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no pin in $pin_order_layout"
  }
}

# the order along each edge must survive the snap to tracks
dict for {edge pins} $edge_pins {
  set previous -Inf
  foreach pin [lsort -real -index 1 $pins] {
    set box [[lindex [[$block findBTerm [lindex $pin 0]] getBPins] 0] getBBox]
    set centre [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    if {$centre <= $previous} {
      error "floorplan: port [lindex $pin 0] left release 1.2's order on the $edge edge"
    }
    set previous $centre
  }
}

# macro columns west to east; columns whose backs meet abut, so the only
# channels are those that pins face, and the root table and the last
# results macro close the west and east edges
set columns [list \
  [list $root_table] root \
  [list $top0 $top1 $top2 $top3] top \
  [list $middle0 $middle1] middle \
  [list $leaf_a0 $leaf_a1] leaf0 \
  [list $leaf_b0 $leaf_b1] {} \
  [list $leaf_c0 $leaf_c1] leaf1 \
  [list $leaf_d0 $leaf_d1] {} \
  [list $result0] result0 \
  [list $result1] {} \
  [list $result2] result1 \
  [list $result3] {}]

set macro_width 0.0
foreach {column channel} $columns {
  set macro_width [expr {$macro_width + [width_of [lindex $column 0]]}]
}
set free_width [expr {$core_width - $macro_width}]
set channel_width [channel_widths $free_width $channel_weights $channel_min leaf1]
set column_x [column_places $columns $channel_width]

# The root table stands below the key pins, as in the released floorplan,
# so that key_vrf, the lowest of them, meets its address pins.
set west_floor Inf
foreach pin [dict get $edge_pins west] {
  set box [[lindex [[$block findBTerm [lindex $pin 0]] getBPins] 0] getBBox]
  set west_floor [expr {min($west_floor, [$box yMin] / double($dbu))}]
}
set root_top [expr {$west_floor - $macro_halo - $pin_pitch_we}]
place_on_track $root_table MY [expr {$root_top - [height_of $root_table]}] down

# The top column reads at the south end of every macro, so that the four
# read buses meet the comparator channel 46.8 um apart.
set stack_height [expr {[height_of $top0] * 4 + 3 * $macro_stack_gap}]
set y [expr {$core_y0 + ($core_height - $stack_height) / 2}]
foreach inst [list $top3 $top2 $top1 $top0] {
  set y [place_on_track $inst MY $y up]
  set y [expr {$y + [height_of $inst] + $macro_stack_gap}]
}

# The middle column stands on the south edge, so that the update unit, the
# maintenance sequencer and the AXI target fit north of it. Each stack of
# two reads at its ends and takes its address in its middle. The leaf banks
# of a pair face each other word by word for the bank mux.
set y [place_on_track $middle1 MY [expr {$core_y0 + $macro_floor}] up]
place_on_track $middle0 R180 [expr {$y + [height_of $middle1] + $macro_stack_gap}] up

# The leaf stacks stand in the middle of the core height. The staging
# register and the update unit take the word of either pair and stand above
# and below the abutting B and C columns, so each half of the word, read at
# one end of the stacks, has the same short way to them.
set stack_height [expr {[height_of $leaf_a0] + [height_of $leaf_a1] + $macro_stack_gap}]
set leaf_floor [expr {$core_y0 + ($core_height - $stack_height) / 2}]
foreach {west east} {a b c d} {
  set y [place_on_track [set leaf_${west}1] MY $leaf_floor up]
  place_on_track [set leaf_${west}0] R180 [expr {$y + [height_of [set leaf_${west}1]] + $macro_stack_gap}] up
  set y [place_on_track [set leaf_${east}1] R0 $leaf_floor up]
  place_on_track [set leaf_${east}0] MX [expr {$y + [height_of [set leaf_${east}1]] + $macro_stack_gap}] up
}

# The results macros stand on the south edge with their address pins at
# the south end, where the leaf index stage meets them from the band below
# the leaf stacks. Their read data comes out at the north end, level with
# the east pins.
foreach {west east} [list $result0 $result1 $result2 $result3] {
  place_on_track $west R180 [expr {$core_y0 + $macro_floor}] up
  place_on_track $east MX [expr {$core_y0 + $macro_floor}] up
}

# outline record
set outline_notes {}
lappend outline_notes [format "derived   %.1f um2 of core for %g %% with %.0f taps estimated, height for a ratio of %g" \
  $derived_area $core_utilization $tap_count $core_ratio]
lappend outline_notes [format "pins      release 1.2's order, positions scaled by %.4f (x) and %.4f (y)" $scale_x $scale_y]
lappend outline_notes [format "columns   %.3f um of macros, %.3f um of channels" $macro_width $free_width]
foreach {channel width} $channel_width {
  lappend outline_notes [format "channel %-8s %7.3f um" $channel $width]
}
set macros [list $root_table $top0 $top1 $top2 $top3 $middle0 $middle1 \
  $leaf_a0 $leaf_a1 $leaf_b0 $leaf_b1 $leaf_c0 $leaf_c1 $leaf_d0 $leaf_d1 $result0 $result1 $result2 $result3]
