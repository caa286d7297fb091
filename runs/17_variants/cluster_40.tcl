set clock_cluster_size 40
