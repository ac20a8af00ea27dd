source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

set block [ord::get_db_block]

# the table gives names without escapes
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ {}} [$inst getName]] $inst
  }
}

# nets that a port reaches through buffers and inverters, with an even
# number of inverters on the way, since repair puts in inverter pairs too
proc buffered_nets {net {inverted 0}} {
  set nets [expr {$inverted ? {} : [list $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      continue
    }
    set pin [$iterm getMTerm]
    set output [$inst findITerm Y]
    if {[$pin getName] eq "A" && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
      set flip [regexp {INV} $master]
      lappend nets {*}[buffered_nets [$output getNet] [expr {$inverted ^ $flip}]]
    }
  }
  return $nets
}

set misses 0
set chained 0
set file [open $::env(SCAN_TABLE)]
gets $file header
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  lassign $fields chain clock length polarity first last
  if {[llength $fields] != 6 || ![string is integer -strict $chain] || ![string is integer -strict $length]} {
    puts "MISS line not understood: $line"
    incr misses
    continue
  }
  incr chained $length

  foreach {flop pin port} [list $first SI "scan_in\[$chain\]" $last QN "scan_out\[$chain\]"] {
    if {![dict exists $flops $flop]} {
      puts "MISS chain $chain: the design has no scan flop $flop"
      incr misses
      continue
    }
    set net [[[dict get $flops $flop] findITerm $pin] getNet]
    set bterm [$block findBTerm $port]
    if {$net eq "NULL" || $bterm eq "NULL" || [lsearch -exact [buffered_nets $net] [$bterm getNet]] < 0
        && [lsearch -exact [buffered_nets [$bterm getNet]] $net] < 0} {
      puts "MISS chain $chain: $flop pin $pin is not on $port"
      incr misses
    }
  }
}
close $file

if {$chained != [dict size $flops]} {
  puts "MISS the table has $chained flops on chains, the design [dict size $flops] scan flops"
  incr misses
}
puts "scan table: $chained flops on chains, $misses misses"
if {$misses > 0} {
  exit 1
}
