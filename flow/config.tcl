set design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "lpm_slice"}]
set build $::env(BUILD)
set variant $::env(VARIANT)
# speed grade, empty for the 1.0 GHz line
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
# derivative, empty for the released block
set derivative [expr {[info exists ::env(DERIVATIVE)] ? $::env(DERIVATIVE) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7

set thresholds {R L SL}
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_256x256 fakeram7_2048x39}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $thresholds {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# slow corner
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# fast corner
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

set func_sdc $::env(FUNC_SDC)

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# both corners; the SRAM views are typical only and serve in each
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

# options that only some place and route tools have; the tool's own file
# replaces this
proc tool_options {command} {
  return {}
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

source flow/variant/$variant.tcl
