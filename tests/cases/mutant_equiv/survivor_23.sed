# Mutant 23 of the sign-off mutant group: the comparison tag_phase == 1 of
# u_accum.phase_valid stuck at 1 (rtl/bp_accum.sv). The mutant group changes
# the elaborated cell of p = 1 alone, so phase_valid[1] loads tag_valid while
# phase_valid[0] keeps its comparison.
s/^        phase_valid\[p\] <= tag_valid && tag_phase == 2'(p);$/        phase_valid[p] <= tag_valid \&\& (p == 1 || tag_phase == 2'(p));/
