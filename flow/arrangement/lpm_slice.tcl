set root_table [find_macro fakeram_256x64 {u_root_stage[./]u_table[./]u_macro}]
foreach i {0 1 2 3} {
  set top$i [find_macro fakeram7_64x256 "u_top_stage\[./\]u_sram$i\[./\]u_macro"]
}
foreach i {0 1} {
  set middle$i [find_macro fakeram7_256x256 "u_middle_stage\[./\]u_sram$i\[./\]u_macro"]
  set result$i [find_macro fakeram7_2048x39 "u_result_stage\[./\]u_sram$i\[./\]u_macro"]
}
foreach bank {a0 a1 b0 b1} {
  set leaf_$bank [find_macro fakeram7_256x256 "u_leaf_stage\[./\]u_sram_$bank\[./\]u_macro"]
}

# core height from the leaf stack, which ends at the north edge of the core
set leaf_stack [expr {[height_of $leaf_a0] + [height_of $leaf_a1]}]
set core_height [snap [expr {$macro_floor + $leaf_stack}] $row_height]

# core width for the target utilization, with a tap every two tap distances
# in each row and the end caps of its pieces
set rows [expr {round($core_height / $row_height)}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set core_width [expr {($cell_area + $macro_area) / ($core_utilization / 100.0 * $core_height)}]
set tap_count [expr {$rows * ($core_width / (2.0 * $tap_distance) + 3)}]
set core_width [snap [expr {($cell_area + $macro_area + $tap_count * $tap_area) / ($core_utilization / 100.0 * $core_height)}] $site_width]

# A grade takes the width and the strip from the released die instead. Its
# core height comes from the leaf stack as before and must meet that die.
if {[info exists released_layout]} {
  set channel [open $released_layout]
  set found [regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [read $channel] -> x0 y0 x1 y1]
  close $channel
  if {!$found || $x0 != 0} {
    error "floorplan: no die at the origin in $released_layout"
  }
  set core_width [expr {$x1 / double($dbu) - 2 * $core_margin}]
  if {$y1 != round(($core_height + 2 * $core_margin) * $dbu)} {
    error "floorplan: the die of $released_layout is not [expr {$core_height + 2 * $core_margin}] um high"
  }
  set strip_depth [expr {$y0 / double($dbu)}]
  puts [format "outline: die and pins from %s, core width %.3f um, strip %.3f um" $released_layout $core_width $strip_depth]
}

# the strip depth is the least whole number of rows that brings the netlist
# to the strip's utilization, with taps counted as for the core width
if {$variant eq "strip" && ![info exists released_layout]} {
  set strip_rows 0
  while {1} {
    set taps [expr {($rows - $strip_rows) * ($core_width / (2.0 * $tap_distance) + 3)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) /
      ($core_width * ($core_height - $strip_rows * $row_height))}]
    if {$utilization >= $strip_utilization} {
      break
    }
    incr strip_rows
  }
  set derived_depth [expr {$strip_rows * $row_height}]
  set committed_depth [expr {$strip_depth eq "" ? "none" : [format "%.3f um" $strip_depth]}]
  puts [format "strip depth: derived %.3f um (%d rows, %.2f %%), committed %s" \
    $derived_depth $strip_rows $utilization $committed_depth]
  if {$strip_depth ne "" && abs($strip_depth - $derived_depth) > 0.0005} {
    error "floorplan: the netlist needs a strip of $derived_depth um, but $strip_depth um is committed"
  }
  if {$derived_depth > $strip_allowance} {
    error "floorplan: a strip of $derived_depth um leaves less than $min_row_span um of rows below the macros"
  }
  set strip_depth $derived_depth
}

# The macros and pins are placed in the frame of the full outline. The strip
# outline is the same die and core with the strip cut off the south edge.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
set die_y0 $strip_depth
set core_south [expr {$core_y0 + $strip_depth}]

initialize_floorplan -site $site \
  -die_area [list 0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_south $core_x1 $core_y1]

# Tracks are laid from the south edge of the die. Where the strip raises that
# edge, each offset is moved so that the tracks stay on the full outline's
# grid, which the pins and the macro pins meet.
if {$die_y0 > 0} {
  rename make_tracks make_tracks_from_die
  proc make_tracks {layer args} {
    set pitch [expr {round([dict get $args -y_pitch] * $::dbu)}]
    set offset [expr {(round([dict get $args -y_offset] * $::dbu) - round($::die_y0 * $::dbu)) % $pitch}]
    if {$offset == 0} {
      set offset $pitch
    }
    dict set args -y_offset [expr {$offset / double($::dbu)}]
    make_tracks_from_die $layer {*}$args
  }
}
source $platform/openRoad/make_tracks.tcl
if {$die_y0 > 0} {
  rename make_tracks {}
  rename make_tracks_from_die make_tracks
}

# macro columns west to east; columns whose backs meet abut, so the only
# channels are those that pins face, and the root table and the second
# results macro close the west and east edges
set columns [list \
  [list $root_table] root \
  [list $top0 $top2] top \
  [list $top1 $top3] {} \
  [list $middle0] middle \
  [list $middle1] {} \
  [list $leaf_a0 $leaf_a1] leaf \
  [list $leaf_b0 $leaf_b1] {} \
  [list $result0] result \
  [list $result1] {}]

set macro_width 0.0
foreach {column channel} $columns {
  set macro_width [expr {$macro_width + [width_of [lindex $column 0]]}]
}
set free_width [expr {$core_width - $macro_width}]
set channel_width [channel_widths $free_width $channel_weights $channel_min leaf]
set column_x [column_places $columns $channel_width]

# The leaf banks face each other word by word for the bank mux. In the top
# stage the left column reads at its ends and the right column in its
# middle, so that no two read buses meet the comparator channel at one
# height.
set floor [expr {$core_y0 + $macro_floor}]
place_on_track $root_table MY $floor up
place_on_track $middle0 MY $floor up
place_on_track $middle1 R0 $floor up

set stack_height [expr {[height_of $top0] + [height_of $top2]}]
set top_floor [expr {$core_y0 + ($core_height - $stack_height) / 2}]
set y [place_on_track $top2 MY $top_floor up]
place_on_track $top0 R180 [expr {$y + [height_of $top2] + $macro_stack_gap}] up
set y [place_on_track $top3 MX $top_floor up]
place_on_track $top1 R0 [expr {$y + [height_of $top3] + $macro_stack_gap}] up

set y [place_on_track $leaf_a0 R180 [expr {$core_y1 - [height_of $leaf_a0]}] down]
place_on_track $leaf_a1 MY [expr {$y - [height_of $leaf_a1] - $macro_stack_gap}] down
set y [place_on_track $leaf_b0 MX [expr {$core_y1 - [height_of $leaf_b0]}] down]
place_on_track $leaf_b1 R0 [expr {$y - [height_of $leaf_b1] - $macro_stack_gap}] down

place_on_track $result0 MY [expr {$core_y1 - [height_of $result0]}] down
place_on_track $result1 R0 [expr {$core_y1 - [height_of $result1]}] down

# pins
# The strip outline takes the west, north and east pins from the base
# floorplan, shape for shape, and moves the south pins up onto its new edge.
if {$variant eq "strip" || [info exists released_layout]} {
  set pin_source [expr {[info exists released_layout] ? $released_layout : $base_floorplan}]
  lassign [read_def_pins $pin_source] base_die base_pins
  set die [$block getDieArea]
  if {[lindex $base_die 0] != [$die xMin] || [lindex $base_die 2] != [$die xMax] || [lindex $base_die 3] != [$die yMax]} {
    error "floorplan: the die of $pin_source ($base_die) is not the full outline of this netlist"
  }
  set rise [expr {[$die yMin] - [lindex $base_die 1]}]
  set tech [ord::get_db_tech]
  dict for {name shapes} $base_pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: port $name of $pin_source is not in the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$y0 <= [lindex $base_die 1]} {
        set y0 [expr {$y0 + $rise}]
        set y1 [expr {$y1 + $rise}]
      } elseif {$y0 < [$die yMin]} {
        error "floorplan: port $name lies in the strip"
      }
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus FIRM
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "floorplan: port [$bterm getName] has no pin in $pin_source"
    }
  }
} else {
  # West and east pins keep their places in the strip outline, so they keep to
  # the upper 75% of its shorter edge too. The east pins are on M6, which passes
  # over the results macro at that edge.
  set west_pins [concat [bus key_vrf 10] key_valid key_ready [bus key_tag 8] [bus key_addr 32]]
  set root_top [expr {[[$root_table getBBox] yMax] / double($dbu)}]
  set pin_floor [expr {$strip_allowance + 0.25 * ($die_y1 - $strip_allowance)}]
  set west_start [expr {max($root_top + $macro_halo, $pin_floor) + $pin_pitch_we}]
  place_pin_row $west_pins $pin_layer_we west $west_start $pin_pitch_we

  set east_pins [concat res_valid [bus res_tag 8] [bus res_next_hop 16] res_drop res_error res_redirected]
  set east_start [expr {$pin_floor + $pin_pitch_we}]
  place_pin_row $east_pins $pin_layer_east east $east_start $pin_pitch_we

  set write_pins [concat [bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_wvalid s_axi_wready [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready]
  set read_pins [concat [bus s_axi_araddr 12] s_axi_arvalid s_axi_arready [bus s_axi_rdata 32] [bus s_axi_rresp 2] \
    s_axi_rvalid s_axi_rready]
  set north_pins [concat $write_pins rst_n clk aclk aresetn $read_pins]
  set middle_x [expr {$die_x1 / 2}]
  set north_start [expr {$middle_x - ([llength $write_pins] + 1.5) * $pin_pitch_ns}]
  place_pin_row $north_pins $pin_layer_ns north $north_start $pin_pitch_ns

  # one scan pair for each core chain, spread west to east as the chains are
  # cut; the aclk chain and the enables at the middle
  for {set chain 0} {$chain < 7} {incr chain} {
    set x [expr {$core_x0 + $core_width * (2 * $chain + 1) / 14.0}]
    place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $pin_layer_ns south $x [expr {4 * $pin_pitch_ns}]
  }
  place_pin_row [list scan_mode scan_en "scan_in\[7\]" "scan_out\[7\]"] $pin_layer_ns south \
    [expr {$middle_x + 12 * $pin_pitch_ns}] [expr {4 * $pin_pitch_ns}]
}


# outline record
set outline_notes {}
if {$variant eq "strip" && ![info exists released_layout]} {
  lappend outline_notes [format "strip     %8.3f um  (%d rows) derived from the netlist, committed %s" \
    $derived_depth $strip_rows $committed_depth]
}
lappend outline_notes [format "leaf stack %.1f um from %.1f um above the south core edge" $leaf_stack \
  [expr {$macro_floor - $strip_depth}]]
foreach {channel width} $channel_width {
  lappend outline_notes [format "channel %-8s %7.3f um" $channel $width]
}
set macros [list $root_table $top0 $top1 $top2 $top3 $middle0 $middle1 $leaf_a0 $leaf_a1 $leaf_b0 $leaf_b1 \
  $result0 $result1]
