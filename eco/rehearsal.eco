# rehearsal of the metal-only ECO on release 1.1, with no change of function:
# a buffer in series on one net of each clock domain, at opposite corners of
# the die, and an inverter pair on a third net between them. Each net has two
# pins, lies within 12 um of the spares it takes, and has hundreds of
# picoseconds of setup slack, so no path near the limit is touched. Slack and
# distances are from the signed-off layout.

# hclk, south-west: the bridge's NAND2 u_bridge._194_ into u_bridge._198_,
# setup +1748.9 ps of the 2 ns period, hold +55.8 ps. spare_c04_buf_2 is the
# nearest free buffer, 9.5 um away, in one of the two hclk clusters.
net rehearsal_hclk_buffered
connect spare_c04_buf_2/A u_bridge._099_
connect spare_c04_buf_2/Y rehearsal_hclk_buffered
move u_bridge._198_/C rehearsal_hclk_buffered

# clk, north-east: an inverter of lane 0 into its neighbour, setup +649.4 ps,
# hold +99.0 ps. spare_c30_buf_0 is the nearest free buffer, 7.6 um away.
net rehearsal_clk_buffered
connect spare_c30_buf_0/A gen_lane\[0\].u_lane._01303_
connect spare_c30_buf_0/Y rehearsal_clk_buffered
move gen_lane\[0\].u_lane._06441_/B rehearsal_clk_buffered

# clk, centre: an inverter of lane 3 into its neighbour, setup +698.8 ps, hold
# +69.9 ps. spare_c19_inv_4 and spare_c19_inv_3 are the two nearest free
# inverters, 10.4 and 10.6 um away.
net rehearsal_pair_inverted
net rehearsal_pair_restored
connect spare_c19_inv_4/A gen_lane\[3\].u_lane._01465_
connect spare_c19_inv_4/Y rehearsal_pair_inverted
connect spare_c19_inv_3/A rehearsal_pair_inverted
connect spare_c19_inv_3/Y rehearsal_pair_restored
move gen_lane\[3\].u_lane._06755_/B rehearsal_pair_restored
