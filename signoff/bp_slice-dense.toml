include = "signoff/bp_slice.toml"

# The dense case, in which every voxel of every view is kept and the walk never
# stalls. The window lies inside its walk, which runs from 2406.5 to 18788.5 ns.
[power]
workload = "+test=workload +cases=tests/cases/dense"
from_ns = 2450
to_ns = 18750
