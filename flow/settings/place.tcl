# Clock-tree cells stay on the clock tree: the kit's clock inverters and
# clock gates, and the buffer that the tree is built of (settings/cts.tcl).
# Synthesis instantiates the gates, and after it no repair may use any of
# them. The tree builder alone is given the buffer (cts.tcl).
set clock_cells {CKINVDC* ICG* BUFx12f_ASAP7_75t_L}

# barred as in synthesis, but scan flops may be resized
set dont_use_cells [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} $clock_cells]

set place_density 0.60
set max_fanout 24

# scan
set scan_chains 8
set scan_strip 10.0
