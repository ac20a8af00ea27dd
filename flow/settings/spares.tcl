# spare cells
# One group stands for each 40 x 40 um of the strip's rows, and both
# outlines get that count, so that their netlists keep the same names.
set spare_pitch 40.0

# Each kind takes the design's most common cell of its pattern, which gives
# its usual size and threshold. The kit has no 2:1 mux, so AO22 serves.
set spare_kinds {
  flop     SDFHx*
  nand     NAND2x*
  nor      NOR2x*
  inverter INVx*
  mux      AO22x*
  aoi      AOI21x*
  tie      TIELOx*
}

# The 1.25 GHz grade and the derivative are new layouts, so their spares go
# in at placement, each flop on its unit's clock, with a second group of the
# result stage beside the east port registers.
set spares_at_placement [expr {$grade ne "" || $derivative ne ""}]
set spare_east_group [expr {$grade ne "" || $derivative ne ""}]

# The derivative keeps release 1.3's 24 groups shared out by unit, whatever
# its rows, and adds a group in the channel of each leaf pair and each
# result pair.
set spare_channel_groups {}
if {$derivative eq "16k"} {
  set spare_unit_groups 24
  set spare_channel_groups {
    leaf_stage   pair0 {u_leaf_stage.u_sram_a0.u_macro u_leaf_stage.u_sram_a1.u_macro
                        u_leaf_stage.u_sram_b0.u_macro u_leaf_stage.u_sram_b1.u_macro}
    leaf_stage   pair1 {u_leaf_stage.u_sram_c0.u_macro u_leaf_stage.u_sram_c1.u_macro
                        u_leaf_stage.u_sram_d0.u_macro u_leaf_stage.u_sram_d1.u_macro}
    result_stage pair0 {u_result_stage.u_sram0.u_macro u_result_stage.u_sram1.u_macro}
    result_stage pair1 {u_result_stage.u_sram2.u_macro u_result_stage.u_sram3.u_macro}
  }
}
