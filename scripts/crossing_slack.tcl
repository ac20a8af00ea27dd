source flow/config.tcl

set corner $::env(CROSS_CORNER)
set mode $::env(CROSS_MODE)
set out $::env(CROSS_OUT)
set spef $::env(CROSS_SPEF)
set corner_libs [dict get [list ss $slow_libs ff $fast_libs] $corner]

# The kit's clock gates put a condition on ENA and SE on their falling CLK
# to GCLK arc, and the timer then leaves the registers behind a gate whose
# SE or ENA is held untimed, as every gated register in shift. A run-time
# copy of each sequential library without that condition is read instead.
set lib_dir [file rootname $out]_libs
file mkdir $lib_dir
foreach lib $corner_libs {
  if {![string match *SEQ* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set channel [open $lib]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set removed 0
  set fall 0
  foreach line $lines {
    if {$fall && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr removed
      set fall 0
      continue
    }
    set fall [expr {[string trim $line] eq "timing_type : combinational_fall;"}]
    lappend kept $line
  }
  if {$removed == 0} {
    error "crossing: no clock gate condition found in [file tail $lib]"
  }
  set copy $lib_dir/[file tail $lib]
  set channel [open $copy w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "crossing: [file tail $lib]: $removed clock gate conditions left out"
  read_liberty $copy
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(CROSS_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CROSS_SDC)
# the loads that the constraints set are timed right only once the
# parasitics are read again after them
read_spef $spef

# every endpoint of one direction, worst first, with its slack in ps
proc crossing_paths {from to kind} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "crossing: unread slack '$slack' on a path from $from to $to"
    }
    lappend rows [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  return [lsort -real -index 0 $rows]
}

set lines {}
set worst [dict create]
foreach {from to} {clk aclk aclk clk} {
  foreach kind {max min} {
    set rows [crossing_paths $from $to $kind]
    set check [dict get {max setup min hold} $kind]
    if {[llength $rows] == 0} {
      error "crossing: no $check path from $from to $to in $mode at $corner"
    }
    lassign [lindex $rows 0] slack start end
    dict set worst $from.$check $slack
    lappend lines [format "%-5s %-2s %-4s -> %-4s %-5s %4d endpoints, worst %+8.1f ps from %s to %s" $mode $corner \
      $from $to $check [llength $rows] $slack $start $end]
  }
}

# the whole layout's worst slack in the same session, to set beside its
# sign-off figures
set setup_all [worst_slack -max]
set hold_all [worst_slack -min]
lappend lines [format "%-5s %-2s all paths: worst setup %+8.1f ps, worst hold %+8.1f ps" $mode $corner \
  $setup_all $hold_all]

# tolerated skew
# A skew at the pins moves the slack of every crossing path by its full
# amount. aclk early takes it from the clk -> aclk setup and the aclk -> clk
# hold, and aclk late from the other two.
set early [expr {min([dict get $worst clk.setup], [dict get $worst aclk.hold])}]
set late [expr {min([dict get $worst clk.hold], [dict get $worst aclk.setup])}]
lappend lines [format "%-5s %-2s tolerated at the pins: aclk early %+8.1f ps, aclk late %+8.1f ps" $mode $corner \
  $early $late]

set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
