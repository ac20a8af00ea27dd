# barred as in synthesis, but scan flops may be resized
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

set place_density 0.60
set max_fanout 24

# scan
set scan_chains 8
set scan_strip 10.0
