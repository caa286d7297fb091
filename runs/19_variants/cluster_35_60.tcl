# leaves of 35 sinks within 60 um
set clock_cluster_size 35
set clock_cluster_diameter 60
