source flow/config.tcl
source flow/settings/cts.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/extract.tcl
set corners {slow fast}

# routed wires are extracted, placed ones estimated
if {$::env(CLOCK_PARASITICS) eq "extract"} {
  set spef $::env(CLOCK_REPORT).spef
  extract_with_vias $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# clock arrival at a pin, midway between early and late, at one corner
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_gate {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# registers on port paths, by instance name
set port_registers [dict create]
proc add_register {pin port} {
  set inst [get_cells -of_objects $pin]
  if {$inst ne "" && ![get_property $inst is_macro] && ![get_property $inst is_memory]} {
    dict set ::port_registers [get_full_name $inst] [get_name $port]
  }
}
foreach port [get_ports -filter "direction == input"] {
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    if {[get_property $path startpoint_clock] ne ""} {
      add_register [get_property $path endpoint] $port
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  set paths [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100 \
    -unique_paths_to_endpoint]
  foreach path $paths {
    add_register [get_property $path startpoint] $port
  }
}

set lines {}
set misses 0
lappend lines [format "%-5s %-5s %6s %8s %8s %8s %8s %6s %8s  %s" clock corner sinks min mean max skew ports worst "worst port register"]
foreach clock {clk aclk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      lappend macros $pin
    } elseif {![is_gate $inst]} {
      lappend registers $pin
    }
  }
  foreach corner $corners {
    set times {}
    foreach pin $registers {
      set time [arrival $pin $corner]
      if {$time ne ""} {
        lappend times [get_full_name [get_cells -of_objects $pin]] $time
      }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set ports 0
    set worst 0.0
    set worst_name -
    dict for {name time} $times {
      if {[dict exists $port_registers $name]} {
        incr ports
        if {abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_name "$name ([dict get $port_registers $name])"
        }
      }
    }
    if {abs($worst) > $clock_port_window} {
      incr misses
    }
    lappend lines [format "%-5s %-5s %6d %8.1f %8.1f %8.1f %8.1f %6d %+8.1f  %s" $clock $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $ports $worst $worst_name]
    foreach pin $macros {
      lappend lines [format "      %-5s SRAM %+8.1f  %s" $corner [expr {[arrival $pin $corner] - $mean}] \
        [get_full_name [get_cells -of_objects $pin]]]
    }
  }
}
lappend lines "port registers beyond $clock_port_window ps of the mean arrival: $misses clock corners"

set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$misses > 0} {
  exit 1
}
