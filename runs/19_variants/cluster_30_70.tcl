# leaves of 30 sinks within 70 um
set clock_cluster_size 30
set clock_cluster_diameter 70
