# Mutant 100 of the sign-off mutant group: the Q output of bit 1 of
# u_seq.gen_stage[1].phase_q (rtl/bp_seq.sv) stuck at 0. Every reader of the
# first tag stage's phase count sees bit 1 as 0: the count's own increment and
# the stage's phase output.
s/^          phase_q <= phase_q + 2'd1;$/          phase_q <= {1'b0, phase_q[0]} + 2'd1;/
s/^    assign stage_phase\[stage\] = phase_q;$/    assign stage_phase[stage] = stage == 1 ? {1'b0, phase_q[0]} : phase_q;/
