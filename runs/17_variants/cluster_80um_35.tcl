set clock_cluster_diameter 80
set clock_cluster_size 35
