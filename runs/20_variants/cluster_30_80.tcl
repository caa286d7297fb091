# leaves of 30 sinks within 80 um
set clock_cluster_size 30
set clock_cluster_diameter 80
