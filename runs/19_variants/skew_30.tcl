# the tree builder bounds skew to 30 ps
set clock_max_skew 30
