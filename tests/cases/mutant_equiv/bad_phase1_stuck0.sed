# Bad input of the mutant 23 proof: the same comparison stuck at 0. The phase 1
# rank then loads only in reset or scan shift, so the sums take a stale half
# and the proof must fail with a trace.
s/^        phase_valid\[p\] <= tag_valid && tag_phase == 2'(p);$/        phase_valid[p] <= tag_valid \&\& p != 1 \&\& tag_phase == 2'(p);/
