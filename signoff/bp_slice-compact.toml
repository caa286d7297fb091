include = ["signoff/bp_slice-compact.limits.toml", "signoff/bp_slice-common.toml"]

# a floorplan variant is judged with -D layout=bp_slice-compact-VARIANT
[vars]
layout = "bp_slice-compact"

[files]
synth = "build/$layout/1_synth.v"
def = "build/$layout/6_final.def"
gds = "build/$layout/6_final.gds"
