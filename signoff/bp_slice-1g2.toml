include = ["signoff/bp_slice-1g2.limits.toml", "signoff/bp_slice-common.toml"]

[files]
synth = "build/bp_slice/1_synth.v"
def = "build/bp_slice/6_final.def"
gds = "build/bp_slice/6_final.gds"
