# Rehearsal of the metal-only ECO on the current release, with no change of
# function: a buffer in series on the input of one register of each clock
# domain, and an inverter pair on the input of a third. The registers are the
# bridge's answer flag (hclk, 2 ns) and two geometry registers of the register
# block, which load only when a configuration write completes, so their inputs
# have more than 100 ps of setup slack. Sources are given by pin, so the
# file holds from one synthesis to the next.

buf rehearsal_hclk_buffered A=@pin:u_bridge.answer_error$_DFF_P_/D
move u_bridge.answer_error$_DFF_P_/D rehearsal_hclk_buffered

buf rehearsal_clk_buffered A=@pin:u_regs.center_column\[0\]$_DFF_P_/D
move u_regs.center_column\[0\]$_DFF_P_/D rehearsal_clk_buffered

inv rehearsal_pair_inverted A=@pin:u_regs.center_row\[3\]$_DFF_P_/D
inv rehearsal_pair_restored A=rehearsal_pair_inverted
move u_regs.center_row\[3\]$_DFF_P_/D rehearsal_pair_restored
