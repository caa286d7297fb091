# written by scripts/walk_windows.py from signoff/walk_windows.tsv: power over the walk of the twotiles run,
# 11127 cycles from the first column walked to the last column written
include = "signoff/bp_slice-compact.toml"

[power]
workload = "test=twotiles"
from_ns = 1887.600
to_ns = 11145.264
