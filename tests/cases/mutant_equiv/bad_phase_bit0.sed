# Bad input of the proof: bit 0 of the same count stuck at 0. The first tag
# stage then passes phase 0 where the RTL passes phase 1 of a valid column, so
# the proof must fail with a trace.
s/^          phase_q <= phase_q + 2'd1;$/          phase_q <= {phase_q[1], 1'b0} + 2'd1;/
s/^    assign stage_phase\[stage\] = phase_q;$/    assign stage_phase[stage] = stage == 1 ? {phase_q[1], 1'b0} : phase_q;/
