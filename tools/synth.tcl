set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count $env(SYNTH_THREADS)

# slow corner, three thresholds
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro $env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# flops only with a scan twin, so the scan swap finds one for every register
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$env(SYNTH_FILES)
link_design $top
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# the port budgets use the procedures of the sign-off's SDC file
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_results > $out/synth_results.rpt
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv

# cell counts by threshold
set counts [dict create total 0 area 0.0 flops 0 gates 0 macros 0 macro_area 0.0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict incr counts total
  dict set counts area [expr {[dict get $counts area] + $area}]
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
  switch -glob $master {
    DFF*    { dict incr counts flops }
    ICG*    { dict incr counts gates }
  }
}
set report [open $out/synth_cells.rpt w]
set total [dict get $counts total]
puts $report [format "standard cells   %7d   area %10.1f um2" $total [dict get $counts area]]
foreach vt {RVT LVT SLVT} {
  puts $report [format "%-16s %7d   %5.1f %%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
puts $report [format "flip-flops       %7d" [dict get $counts flops]]
puts $report [format "clock gates      %7d" [dict get $counts gates]]
puts $report [format "macros           %7d   area %10.1f um2" [dict get $counts macros] [dict get $counts macro_area]]
close $report

# the specification allows at most 32% of the cells in SLVT
if {[dict get $counts SLVT] >= 0.32 * $total} {
  error "synthesis: [dict get $counts SLVT] of $total cells are SLVT"
}
