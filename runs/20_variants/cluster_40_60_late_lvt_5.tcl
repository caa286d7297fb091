# leaves of 40 sinks within 60 um, and the clock buffers of branches whose
# registers all come 5 ps after the mean in LVT
set clock_cluster_size 40
set clock_cluster_diameter 60
set clock_late_span 5
