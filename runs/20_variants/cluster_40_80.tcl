# leaves of 40 sinks within 80 um, fewer leaves than 35 within 80 um
set clock_cluster_size 40
set clock_cluster_diameter 80
