set platform $env(FLOW_HOME)/platforms/asap7

# the spare cells' own masters, and a buffer that the mapper asks for and
# that the binding refuses
foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
set_dont_use *
unset_dont_use [list BUFx2_ASAP7_75t_R {*}$env(SPARE_MASTERS)]
set_port_buffer -none

read_rtl -top eco_patch $env(SPARE_PATCH)
link_design eco_patch
synthesize
report_results
write_netlist $env(SPARE_MAPPED)
