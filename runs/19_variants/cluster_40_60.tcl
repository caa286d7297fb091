# leaves of 40 sinks within 60 um
set clock_cluster_size 40
set clock_cluster_diameter 60
