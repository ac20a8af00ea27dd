source flow/config.tcl

# one corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold misses in the block above
set corner $::env(VIEW_CORNER)
set views $build/views
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set corner_libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}

read_db $build/final.odb
set ::clock_tree_built 1

# the constraints without the driving cell, which the timing model would
# otherwise count into every arc
read_sdc $::env(VIEW_SDC)
read_spef $build/final.spef

# timing view
write_timing_model -library_name lpm_slice_$corner $views/lpm_slice_$corner.lib

# abstract and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lpm_slice.lef
  write_sdc $views/lpm_slice_func.sdc
}
