# the compact outline's tree (40 sinks within 60 um, late branches in LVT at
# the tree stage), and the clock cells of branches whose registers all come
# 5 ps after the mean on the routed layout in LVT at recovery
set clock_cluster_size 40
set clock_cluster_diameter 60
set clock_late_span 10
set clock_late_routed_span 5
