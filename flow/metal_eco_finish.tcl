source flow/config.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/settings/eco.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/metal_eco_timing.tcl

# the patched layout with the changed nets' new routes
set build $::env(RELEASE_BUILD)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/routed.def
read_corner_libraries
set ::clock_tree_built 1
read_stage_constraints
set_max_fanout $max_fanout [current_design]
add_shift_mode
source flow/extract.tcl
set block [ord::get_db_block]

# the same cells in the same places as the start
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set channel [open $build/start_cells.tsv]
set start_cells [dict create]
foreach line [split [string trim [read $channel]] \n] {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $channel
set differ [expr {abs([dict size $cells] - [dict size $start_cells])}]
dict for {name entry} $start_cells {
  if {![dict exists $cells $name] || [dict get $cells $name] ne $entry} {
    incr differ
  }
}
if {$differ > 0} {
  fail "metal-only eco: $differ cells differ from the start"
}

# whole layout against the router's rules
drt::check_drc -output_file $build/final_drc.rpt
if {[file size $build/final_drc.rpt] > 0} {
  fail "metal-only eco: router violations, see $build/final_drc.rpt"
}
if {[check_antennas -report_file $build/final_antenna.rpt] > 0} {
  fail "metal-only eco: antenna violations, see $build/final_antenna.rpt"
}
check_supplies final

extract_with_vias $build/final.spef
report_metal_eco_timing final $build/final.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.rpt

# Setup must be met, and hold must keep the flow's margin. Spares and
# routing are all that a metal-only change may use, so a miss that they
# cannot mend is listed with its figure, and the sign-off judges the
# layout. A scene under the ECO stages' aim, 2 ps above the margin, is
# reported as a note.
set misses {}
set notes {}
foreach scene {slow fast shift_slow shift_fast} {
  foreach {check side aim} [list setup -max 0 hold -min $hold_margin] {
    set slack [worst_slack $side -scene $scene]
    if {$slack < $aim} {
      lappend misses [format "%s %s %.1f ps under %.1f ps" $check $scene $slack $aim]
    } elseif {$check eq "hold" && $slack < $eco_hold_margin} {
      lappend notes [format "hold %s %.1f ps, under the ECO aim of %.1f ps" $scene $slack $eco_hold_margin]
    }
  }
}
set channel [open $build/timing_notes.rpt w]
puts $channel [join $notes \n]
close $channel
foreach note $notes {
  puts "metal-only eco: $note"
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
if {$limits > 0} {
  lappend misses "$limits pins over their slew, load or fanout limit"
}
set channel [open $build/timing_misses.rpt w]
puts $channel [join $misses \n]
close $channel
foreach miss $misses {
  puts "metal-only eco: $miss"
}
end_checks "metal-only eco"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
