# Clock-tree cells stay on the clock tree: the kit's clock inverters and
# clock gates, and the buffer that the tree is built of (settings/cts.tcl).
# Synthesis instantiates the gates, and after it no repair may use any of
# them. The tree builder alone is given the buffer (cts.tcl).
set clock_cells {CKINVDC* ICG* BUFx12f_ASAP7_75t_L}

# barred as in synthesis, but scan flops may be resized
set dont_use_cells [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} $clock_cells]

set place_density 0.60
set max_fanout 24

# The derivative's nets between the leaf pairs, the shared staging and
# update registers and the results macros run 100 to 400 um. Buffered for
# slew and load alone they missed setup by up to 984 ps at placement, so the
# derivative's placement also repairs setup.
set place_repair_setup [expr {$derivative ne ""}]

# The derivative's leaf pairs each have a bank mux, comparators and a
# compare register of their own, which stay in the pair's channel. Unheld,
# the placer drew pair 1's register toward pair 0 and the index stage, and
# the repair strung a chain of about 100 inverters along its bank select.
set channel_regions {}
if {$derivative eq "16k"} {
  set channel_regions {
    leaf_pair0 u_leaf_stage.u_sram_a0.u_macro u_leaf_stage.u_sram_b1.u_macro u_leaf_stage.u_pair0.*
    leaf_pair1 u_leaf_stage.u_sram_c0.u_macro u_leaf_stage.u_sram_d1.u_macro u_leaf_stage.u_pair1.*
  }
}

# scan
set scan_chains 8
set scan_strip 10.0
