# Functional constraints for a stage. The scan enable is left free, since
# under case analysis its nets get no slew repair, while sign-off holds them
# to the limits in both modes. scan_mode stays held, because with it free the
# reset pins reach outputs through the reset bypass.
proc read_stage_constraints {} {
  read_constraints $::func_sdc -mode func
  unset_case_analysis [get_ports $::free_test_pins]
  set_max_transition $::clock_max_slew -clock_path [all_clocks]
}

# Shift as a second mode, at both corners, for hold repair: the reset pins
# are data there. Its constraints name the functional scenes' registers for
# the mean arrival, which are the same. New scenes have no parasitics until
# the next estimate.
proc add_shift_mode {} {
  read_constraints $::env(SHIFT_SDC) -mode shift
  define_scene shift_slow -mode shift -liberty [concat $::slow_libs $::macro_libs]
  define_scene shift_fast -mode shift -liberty [concat $::fast_libs $::macro_libs]
}

# mean late arrival at the registers of a clock, gates and macros aside
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# setup and hold at each corner, area and the worst paths of a stage
proc report_stage {stage {scenes {slow fast}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
      }
    }
  }

  set lines {}
  lappend lines [format "%-12s %-10s %10s %10s %10s %10s" stage scene setup_wns setup_tns hold_wns hold_tns]
  foreach corner $scenes {
    lappend lines [format "%-12s %-10s %10.1f %10.1f %10.1f %10.1f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  lappend lines [format "cells %d without taps, cell area %.1f um2 with taps, utilization %.1f %%" $cells $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  set file [open $::build/${stage}_timing.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]

  lassign $scenes slow fast
  report_checks -path_delay max -scene $slow -group_path_count 10 -format end > $::build/${stage}_setup.rpt
  report_checks -path_delay min -scene $fast -group_path_count 10 -format end > $::build/${stage}_hold.rpt
  report_checks -path_delay max -scene $slow -group_path_count 3 -fields {fanout capacitance slew} \
    > $::build/${stage}_paths.rpt
}

# worst setup path of each group of the plan's budgets
proc report_groups {stage {scene {}}} {
  set macros [get_cells -hierarchical -filter {ref_name =~ fakeram*}]
  set leaf_parity [get_pins -quiet -hierarchical {u_leaf_stage.error_q*/D u_leaf_stage.ge_q*/D
    u_leaf_stage.u_pair*.error_q*/D u_leaf_stage.u_pair*.ge_q*/D}]
  set pair_select [get_cells -quiet -hierarchical {u_leaf_stage.u_pair*.error_q* u_leaf_stage.u_pair*.ge_q*
    u_leaf_stage.index_pair*}]
  set status [get_pins -hierarchical {u_update.upd_wen*/D u_maint.aack*/D}]
  set redirect [get_pins -hierarchical {u_root_stage.redirect_q*/D u_root_stage.key_ready_q*/D}]
  set root_table [get_cells -hierarchical {u_root_stage.u_table.u_macro}]
  set groups [list \
    "sram read"         [list -from $macros] \
    "leaf parity"       [list -from $macros -to $leaf_parity] \
    "into sram"         [list -to $macros] \
    "update status"     [list -to $status] \
    "redirect"          [list -to $redirect] \
    "key to root table" [list -from [get_ports {key_*}] -to $root_table] \
    "key_ready"         [list -to [get_ports key_ready]] \
    "result ports"      [list -to [get_ports {res_*}]] \
    "axi inputs"        [list -from [get_ports {s_axi_*}]] \
    "axi outputs"       [list -to [get_ports {s_axi_*}]] \
    "all"               {}]
  if {[llength $pair_select]} {
    set groups [linsert $groups 4 "leaf pair select" [list -from $pair_select]]
  }
  set lines [list [format "%-18s %9s  %-44s %s" group slack startpoint endpoint]]
  foreach {group selection} $groups {
    set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 {*}$scene_option {*}$selection]
    if {![llength $paths]} {
      lappend lines [format "%-18s %9s" $group none]
      continue
    }
    set path [lindex $paths 0]
    lappend lines [format "%-18s %9.1f  %-44s %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set file [open $::build/${stage}_groups.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
