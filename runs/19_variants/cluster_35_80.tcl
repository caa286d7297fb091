# leaves of 35 sinks within 80 um, as on the compact outline
set clock_cluster_size 35
set clock_cluster_diameter 80
