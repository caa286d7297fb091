# the tree builder spends skew on data paths unless a limit bounds it
proc clock_tree_options {max_skew} {
    list -max_skew $max_skew
}
