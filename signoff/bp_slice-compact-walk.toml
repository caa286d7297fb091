# written by scripts/walk_windows.py from signoff/walk_windows.tsv: power over the walk of the workload run,
# 17697 cycles from the first column walked to the last column written
include = "signoff/bp_slice-compact.toml"

[power]
workload = "test=workload"
from_ns = 2100.592
to_ns = 16824.496

[[goal]]
figure = "cell_energy_per_update_pj"
value = "(power_mw - macro_power_mw) * workload_ns / 65536"
max = 6.15
