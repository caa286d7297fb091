module dense_probe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  bp_slice_tb bench ();

  longint stall_cycles = 0;
  longint held_cycles = 0;
  longint columns = 0;
  realtime first_column = -1.0;
  realtime last_column = -1.0;

  // walk and stream, counted at the slice's own stall
  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b1 && bench.dut.stall === 1'b1) stall_cycles++;
    if (bench.s_proj_tvalid === 1'b1 && bench.s_proj_tready !== 1'b1) held_cycles++;
    if (bench.dut.advance === 1'b1 && bench.dut.u_seq.walk_valid === 1'b1) begin
      columns++;
      if (first_column < 0.0) first_column = $realtime;
      last_column = $realtime;
    end
  end

  final begin
    $display("walk: %0d columns from %0.1f ns to %0.1f ns", columns, first_column, last_column);
    $display("stall cycles %0d, held beat cycles %0d", stall_cycles, held_cycles);
  end
endmodule
