// Runs the top-level testbench unchanged and watches the slice's walk from
// outside: the first projection beat taken, the first column walked, the last
// accumulator write, and the SRAM selects and columns walked between them.
module walk_probe;
  timeunit 1ns;
  timeprecision 1ps;

  bp_slice_tb bench ();

  logic [7:0] row_read;
  logic [7:0] row_write;
  logic [1:0] acc_read;
  logic [1:0] acc_write;

  for (genvar b = 0; b < 8; b++) begin : gen_row
    assign row_read[b] = bench.dut.gen_row_bank[b].u_row_bank.read_enable;
    assign row_write[b] = bench.dut.gen_row_bank[b].u_row_bank.write_enable;
  end

  for (genvar a = 0; a < 2; a++) begin : gen_acc
    assign acc_read[a] = bench.dut.gen_acc_bank[a].u_acc_bank.read_enable;
    assign acc_write[a] = bench.dut.gen_acc_bank[a].u_acc_bank.write_enable;
  end

  // running totals over clk edges, and their values at the window's ends
  typedef struct {
    longint edges;
    longint columns;
    longint stalls;
    longint row_reads;
    longint row_writes;
    longint acc_reads;
    longint acc_writes;
  } totals_t;

  totals_t running = '{default: 0};
  totals_t at_start = '{default: 0};
  totals_t at_end = '{default: 0};

  bit beat_seen = 1'b0;
  bit walk_seen = 1'b0;
  bit write_seen = 1'b0;
  realtime beat_ns;
  realtime walk_ns;
  realtime write_ns;
  longint beat_cycle;
  longint walk_cycle;
  longint write_cycle;
  int write_column;
  realtime last_edge_ns;
  realtime period_ns = 0.0;

  // the values before each edge are the ones that the edge samples
  always @(posedge bench.clk) begin
    logic walked;
    logic written;
    walked = bench.dut.u_seq.walk_valid === 1'b1 && bench.dut.advance === 1'b1;
    written = |acc_write === 1'b1;

    if (!beat_seen && bench.s_proj_tvalid === 1'b1 && bench.s_proj_tready === 1'b1) begin
      beat_seen = 1'b1;
      beat_ns = $realtime;
      beat_cycle = bench.cycle;
    end

    if (walked && !walk_seen) begin
      walk_seen = 1'b1;
      walk_ns = $realtime;
      walk_cycle = bench.cycle;
      at_start = running;
    end

    if (running.edges > 0) period_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;
    running.edges++;
    running.columns += walked;
    running.stalls += bench.dut.advance !== 1'b1;
    running.row_reads += $countones(row_read & ~row_write);
    running.row_writes += $countones(row_write);
    running.acc_reads += $countones(acc_read & ~acc_write);
    running.acc_writes += $countones(acc_write);

    if (walk_seen && written) begin
      write_seen = 1'b1;
      write_ns = $realtime;
      write_cycle = bench.cycle;
      write_column = {bench.dut.u_accum.bank_write_address, acc_write[1]};
      at_end = running;
    end
  end

  final begin
    if (!beat_seen || !walk_seen || !write_seen) begin
      $display("PROBE FAIL: no %s seen", !beat_seen ? "projection beat" : !walk_seen ? "walked column" : "accumulator write");
    end
    else begin
      $display("PROBE period_ns %0.3f", period_ns);
      $display("PROBE first_beat_ns %0.3f cycle %0d", beat_ns, beat_cycle);
      $display("PROBE first_walk_ns %0.3f cycle %0d", walk_ns, walk_cycle);
      $display("PROBE last_write_ns %0.3f cycle %0d column %0d", write_ns, write_cycle, write_column);
      $display("PROBE window_edges %0d", at_end.edges - at_start.edges);
      $display("PROBE columns %0d", at_end.columns - at_start.columns);
      $display("PROBE stall_edges %0d", at_end.stalls - at_start.stalls);
      $display("PROBE row_reads %0d", at_end.row_reads - at_start.row_reads);
      $display("PROBE row_writes %0d", at_end.row_writes - at_start.row_writes);
      $display("PROBE acc_reads %0d", at_end.acc_reads - at_start.acc_reads);
      $display("PROBE acc_writes %0d", at_end.acc_writes - at_start.acc_writes);
      $display("PROBE run_edges %0d", running.edges);
      $display("PROBE DONE");
    end
  end

endmodule
