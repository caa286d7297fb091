include = "signoff/bp_slice-compact.toml"

# The dense case, in which every voxel of every view is kept and the walk never
# stalls. The window lies inside its walk, which runs from 2284.3 to 15914.1 ns
# at 832 ps.
[power]
workload = "+test=workload +cases=tests/cases/dense"
from_ns = 2330
to_ns = 15870
