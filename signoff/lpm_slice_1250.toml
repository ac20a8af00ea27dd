include = ["signoff/lpm_slice_1250.limits.toml", "signoff/lpm_slice_1250_modes.toml", "signoff/lpm_slice_common.toml"]
name = "lpm_slice_1250-$variant"
design = "design_1250.json"
related_clocks = [["clk", "aclk"]]

[vars]
variant = "base"

[files]
synth = "build/1250/$variant/synth.v"
def = "build/1250/$variant/final.def"
gds = "build/1250/$variant/final.gds"

# a drop-in for the released 1.2 layout of the same outline
[frozen]
start = "build/release_1.2/$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
