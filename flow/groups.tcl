source flow/config.tcl
source flow/settings/place.tcl
source flow/checks.tcl
source flow/timing.tcl

# the worst path of each budget group on a placed stage, ideal clocks
set stage $::env(GROUPS_STAGE)
read_db $build/$stage.odb
read_libraries
read_constraints $func_sdc
source $platform/setRC.tcl
estimate_parasitics -placement
report_groups $stage
