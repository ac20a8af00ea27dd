# both modes, the 20 lowest hold ends at FF, and the ends that the change
# must leave alone or may slow: redirect, error and status ends
proc report_metal_eco_timing {stage spef} {
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $spef
  }
  report_stage $stage
  report_stage ${stage}_shift {shift_slow shift_fast}
  foreach scene {fast shift_fast} {
    report_checks -path_delay min -scene $scene -group_path_count 20 -format end > $::build/${stage}_hold_$scene.rpt
  }
  set error_ends [get_pins {u_result_stage.res_error*/D u_result_stage.lkp_err_event*/D}]
  set redirect_ends [get_pins {u_root_stage.redirect_q*/D u_result_stage.decode_redirect*/D}]
  set status_ends [get_pins {u_update.upd_wen*/D u_maint.aack[32]*/D u_maint.aack[33]*/D u_maint.aack[34]*/D}]
  set channel [open $::build/${stage}_ends.rpt w]
  foreach {group ends} [list error $error_ends redirect $redirect_ends status $status_ends] {
    foreach pin $ends {
      set name [get_full_name $pin]
      foreach {scene side} {slow max fast min shift_fast min} {
        set path [find_timing_paths -path_delay $side -scene $scene -to $pin]
        set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
        puts $channel [format "%-9s %-48s %-10s %s" $group $name $scene $slack]
      }
    }
  }
  close $channel
  report_checks -path_delay max -scene slow -to $error_ends -format full_clock_expanded > $::build/${stage}_error_setup.rpt
  report_checks -path_delay max -scene slow -to $redirect_ends -format full_clock_expanded \
    > $::build/${stage}_redirect_setup.rpt
}
