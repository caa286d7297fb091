# the tree builder spends skew on data paths unless a limit bounds it. Sinks
# are clustered as each outline's settings give, and the trunk takes the
# strongest buffer, because weaker trunk buffers added a level to some branches.
# The leaves take the strongest buffer too: with leaves sized by load, the
# leaves of the gated branches, which drive full clusters, were the slowest
# stage, and the latest register came 357 ps after the clock port at SS.
proc clock_tree_options {max_skew} {
    global clock_cluster_size clock_cluster_diameter
    list -max_skew $max_skew -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        -tree_buf BUFx16f_ASAP7_75t_R -sink_clustering_buffer BUFx16f_ASAP7_75t_R
}
