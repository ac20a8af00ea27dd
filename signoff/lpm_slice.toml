include = ["signoff/lpm_slice.limits.toml", "signoff/lpm_slice_modes.toml", "signoff/lpm_slice_common.toml"]
name = "lpm_slice-$variant"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[vars]
variant = "base"

[files]
synth = "build/$variant/synth.v"
def = "build/$variant/final.def"
gds = "build/$variant/final.gds"
