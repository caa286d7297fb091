# the compact outline's tree: leaves of 40 sinks within 60 um, and the late
# branches' clock buffers in LVT
set clock_cluster_size 40
set clock_cluster_diameter 60
set clock_late_span 10
