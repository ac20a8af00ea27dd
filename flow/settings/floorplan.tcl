# outline
set core_utilization 43
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# a multiple of both the row height and the M4 track pitch
set core_margin 2.16

# the strip outline cedes up to 26 um of the south edge, and macros start
# 14 um above that, so that the rows below them keep taps there
set strip_allowance 26.0
set min_row_span 14.0
set macro_floor [expr {$strip_allowance + $min_row_span}]
set macro_halo 2.0
set macro_stack_gap 0.072
set macro_keepout_south 30.0

# the strip outline keeps the macros where the base has them, so below them
# it holds only the rows that keep taps
if {$variant eq "strip"} {
  set macro_keepout_south $min_row_span
}

# channels west to east: each gets the least width that keeps taps in its
# rows and a share of the rest by weight; the leaf channel holds the bank mux
# and the comparators between four read buses
set channel_weights {root 1.0 top 2.0 middle 2.0 leaf 4.0 result 0.5}
set channel_min [expr {$min_row_span + 2 * $macro_halo}]

set synchronizer_pattern {^u_rst_sync_(core|axi)[./]}

# platform M4 tracks, which the macro pins must meet
set pin_track_pitch 0.048
set pin_track_offset 0.012

# pins
set pin_layer_we M4
set pin_layer_east M6
set pin_layer_ns M5
set pin_pitch_we 1.2
set pin_pitch_ns 0.96

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_m7 {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
set grid_m8 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}

# The strip's core starts 21.87 um higher, which is no multiple of the M8
# pitch, so its M8 supply pins would lie 0.27 um off the base's. Their
# offset is taken back to the base's straps.
if {$variant eq "strip"} {
  set pitch [dict get $grid_m8 pitch]
  dict set grid_m8 offset [expr {fmod(fmod([dict get $grid_m8 offset] - $strip_depth, $pitch) + $pitch, $pitch)}]
}
set grid_m9 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}

# The 1.25 GHz grade is a drop-in for release 1.2: it takes the die, the
# core and every pin from the released layout of its outline, never from
# its own cell area.
if {$grade ne ""} {
  set released_layout flow/outline/$variant.def
}

# The 16k derivative has one outline of the chip's slot ratio and no strip,
# so no macro keeps clear of the south edge and the middle column stands on
# it. Its pins take release 1.2's order from the base die of that release,
# at positions scaled to the new die. The top channel meets the four top
# macros' read buses from one side, and each leaf pair has a channel of its
# own between two columns of 512-bit words.
if {$derivative eq "16k"} {
  set core_ratio 2.0
  set macro_floor 0.0
  set macro_keepout_south 0.0
  set channel_weights {root 1.0 top 3.0 middle 2.0 leaf0 4.0 leaf1 4.0 result0 0.5 result1 0.5}
  set pin_order_layout flow/outline/base.def
}
