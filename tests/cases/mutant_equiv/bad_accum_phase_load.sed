# Bad input of the accumulator proof: the input stage loads on the free clock.
# In a stalled cycle with tag_valid at 0, tag_phase then replaces the phase of
# the valid column that the stage holds, so the proof must fail with a trace.
s/^  always_ff @(posedge input_clk) begin$/  always_ff @(posedge clk) begin/
