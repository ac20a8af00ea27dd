include = ["signoff/lpm_slice.limits.toml", "signoff/lpm_slice_modes.toml", "signoff/lpm_slice_common.toml"]
name = "lpm_slice-1.2-$variant"
design = "build/release_1.2/source/design.json"
related_clocks = [["clk", "aclk"]]

[vars]
variant = "base"

# the resynthesised 1.2 RTL, and the metal-only ECO's layout
[files]
synth = "build/release_1.2/synth/synth.v"
def = "build/release_1.2/$variant/final.def"
gds = "build/release_1.2/$variant/final.gds"

# the routed 1.1 layout is the start, and its base layers stay
[frozen]
start = "build/release_1.1/$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# footprint bounds, set from the plan before the first ECO run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The mapped change touches 66 nets: 29 new, 21 that feed spares, 5 former
# data nets of the rewired registers and 11 spare ties. Repair by routing
# may add a few more.
[[goal]]
figure = "nets_rerouted"
max = 80
