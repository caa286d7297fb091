# leaves of 30 sinks within 60 um, as on the full outline
set clock_cluster_size 30
set clock_cluster_diameter 60
