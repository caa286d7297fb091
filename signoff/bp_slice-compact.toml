include = ["signoff/bp_slice-compact.limits.toml", "signoff/bp_slice-common.toml"]

[files]
synth = "build/bp_slice-compact/1_synth.v"
def = "build/bp_slice-compact/6_final.def"
gds = "build/bp_slice-compact/6_final.gds"
