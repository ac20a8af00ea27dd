include = ["signoff/lpm_slice.limits.toml", "signoff/lpm_slice_modes.toml", "signoff/lpm_slice_common.toml", "signoff/lpm_slice_eco_$variant.toml"]
name = "lpm_slice-1.1-$variant"
design = "build/release_1.1/source/design.json"
related_clocks = [["clk", "aclk"]]

[vars]
variant = "base"

# the resynthesised 1.1 RTL, and the ECO's layout
[files]
synth = "build/release_1.1/synth/synth.v"
def = "build/release_1.1/$variant/final.def"
gds = "build/release_1.1/$variant/final.gds"

# the routed 1.0 layout is the start, and only the change's own cells may differ
# (each outline's exceptions are in lpm_slice_eco_<outline>.toml)
[frozen]
start = "build/$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# footprint bounds, set from the plan before the first ECO run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 1000
