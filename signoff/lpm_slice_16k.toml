include = ["signoff/lpm_slice_16k.limits.toml", "signoff/lpm_slice_modes.toml", "signoff/lpm_slice_common.toml"]
name = "lpm_slice_16k"
design = "design_16k.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/16k/synth.v"
def = "build/16k/final.def"
gds = "build/16k/final.gds"
