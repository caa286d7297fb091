# leaves of 25 sinks within 60 um
set clock_cluster_size 25
set clock_cluster_diameter 60
