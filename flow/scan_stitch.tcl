set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_source.tcl

set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  switch $clock {
    clk     { lappend core_flops [list $inst $x $y] }
    aclk    { lappend axi_flops [list $inst $x $y] }
    default { error "scan: [$inst getName] is clocked from '$clock'" }
  }
}

# order in a chain: strips from west to east, walked up and down in turn
proc strip_order {flops} {
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {int([lindex $flop 1] / $::scan_strip)}] $flop
  }
  set order {}
  set upward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set sorted [lsort -real -index 2 [dict get $strips $strip]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

# the aclk flops form the last chain, and the core flops the others, cut
# west to east into chains of equal length
set core_flops [lsort -real -index 1 $core_flops]
set core_chains [expr {$scan_chains - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $core_flops] / $core_chains}]
  lappend chains [strip_order [lrange $core_flops $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [strip_order $axi_flops]

# the netlist ties scan_out low; that driver goes, and the port joins the
# output of the last flop of its chain
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan_out]
    $iterm connect $net
  }
  return $net
}

set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lmap flop [lindex $chains $chain] {lindex $flop 0}]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $port disconnect
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous

  set length [llength $flops]
  set clock [expr {$chain == $scan_chains - 1 ? "aclk" : "clk"}]
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  lappend report [format "%d\t%s\t%d\t%s\t%s\t%s" $chain $clock $length \
    [expr {$length % 2 ? "inverted" : "true"}] $first $last]
}

# tie cells that drove only scan_out
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

set file [open $build/scan_chains.tsv w]
puts $file "chain\tclock\tlength\tscan_out\tfirst\tlast"
puts $file [join $report \n]
close $file
puts "scan chains (scan_out gives the scan_in value shifted in, true or inverted):"
puts [join $report \n]
