# written by scripts/walk_windows.py from signoff/walk_windows.tsv: power over the walk of the workload run,
# 17697 cycles from the first column walked to the last column written
include = "signoff/bp_slice.toml"

[power]
workload = "test=workload"
from_ns = 2185.75
to_ns = 19882.75
