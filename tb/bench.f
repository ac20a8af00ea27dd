rtl/lpm_pkg.sv
rtl/lpm_maint_pkg.sv
rtl/lpm_reset_sync.sv
rtl/lpm_clock_gate.sv
rtl/lpm_sram_256x64.sv
rtl/lpm_sram_64x256.sv
rtl/lpm_sram_256x256.sv
rtl/lpm_sram_2048x39.sv
rtl/lpm_staging.sv
rtl/lpm_node_compare.sv
rtl/lpm_root_stage.sv
rtl/lpm_top_stage.sv
rtl/lpm_middle_stage.sv
rtl/lpm_leaf_stage.sv
rtl/lpm_result_stage.sv
rtl/lpm_axi_target.sv
rtl/lpm_maint.sv
rtl/lpm_update.sv
rtl/lpm_slice.sv
tb/sram/fakeram_256x64.v
tb/sram/fakeram7_64x256.v
tb/sram/fakeram7_256x256.v
tb/sram/fakeram7_2048x39.v
tb/cells/ICGx1_ASAP7_75t_R.v
model/lpm_model_pkg.sv
tb/lpm_slice_tb.sv
