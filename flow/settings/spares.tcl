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

# The 1.25 GHz grade is a new layout, so its spares go in at placement,
# each flop on its unit's clock, with a second group of the result stage
# beside the east port registers.
set spares_at_placement [expr {$grade ne ""}]
set spare_east_group [expr {$grade ne ""}]
