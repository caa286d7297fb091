module tb_projection_source (
  input  logic clk,
  input  logic rst_n,
  input  logic [63:0] cycle,
  output logic tvalid,
  input  logic tready,
  output logic [127:0] tdata,
  output logic tlast
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 65536;

  // stream.hex word: 143 end, 142 repeat, 141 event, 140:137 scripted event, 136 tlast,
  // 135:128 idle cycles, 127:0 tdata. A repeat line plays the packet before it again as
  // often as its bits 15:0 give, without its event.
  logic [143:0] lines [0:DEPTH-1];
  logic [143:0] words [0:DEPTH-1];
  int count = 0;
  int event_count = 0;
  int idle_total = 0;
  int position = 0;
  int released_event = -1;
  int errors = 0;

  int taken = 0;
  logic started = 1'b0;
  logic [63:0] first_cycle = '0;
  logic expect_header = 1'b1;
  int last_headers = 0;
  int packet_beat = 0;
  int edges_since_reset = 0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
  end

  // handshake monitor
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      packet_beat <= 0;
    end else if (tvalid === 1'b1 && tready === 1'b1) begin
      taken <= taken + 1;
      if (!started) first_cycle <= cycle;
      started <= 1'b1;
      if (expect_header && tdata[65]) last_headers <= last_headers + 1;
      expect_header <= tlast;
      packet_beat <= tlast ? 0 : packet_beat + 1;
    end
  end

  // header beats 0 and 1 are never held
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) edges_since_reset <= 0;
    else if (edges_since_reset < 3) edges_since_reset <= edges_since_reset + 1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && edges_since_reset >= 3 && tvalid === 1'b1 && packet_beat < 2 && tready !== 1'b1) begin
      errors++;
      $error("header beat %0d offered at cycle %0d and held by s_proj_tready", packet_beat, cycle);
    end
  end

  task automatic load(input string path);
    int packet_start;
    int previous_start;
    int previous_end;
    bit ended;
    $readmemh(path, lines);
    count = 0;
    event_count = 0;
    idle_total = 0;
    position = 0;
    released_event = -1;
    packet_start = 0;
    previous_start = 0;
    previous_end = 0;
    ended = 1'b0;
    for (int i = 0; i < DEPTH && !ended && count < DEPTH; i++) begin
      if (lines[i][143] === 1'b1) begin
        ended = 1'b1;
      end else if (lines[i][142] === 1'b1) begin
        for (int play = 0; play < int'(lines[i][15:0]); play++) begin
          for (int beat = previous_start; beat < previous_end && count < DEPTH; beat++) begin
            words[count] = words[beat];
            words[count][141:137] = '0;
            count++;
          end
        end
        packet_start = count;
      end else begin
        words[count] = lines[i];
        count++;
        if (lines[i][136] === 1'b1) begin
          previous_start = packet_start;
          previous_end = count;
          packet_start = count;
        end
      end
    end
    if (!ended) begin
      errors++;
      $error("%s: no end marker within %0d beats", path, DEPTH);
      count = 0;
    end
    for (int i = 0; i < count; i++) begin
      idle_total += int'(words[i][135:128]);
      if (words[i][141] === 1'b1) event_count++;
    end
  endtask

  // Beats change at falling edges, because Verilator runs a nonblocking assignment in a task as a
  // blocking one.
  task automatic offer(input logic [127:0] data, input logic last);
    int target;
    target = taken + 1;
    tdata = data;
    tlast = last;
    tvalid = 1'b1;
    do @(negedge clk); while (taken != target);
    tvalid = 1'b0;
  endtask

  task automatic send_beat(input logic [127:0] data, input logic last, input bit at_falling_edge = 1'b1);
    if (!at_falling_edge) @(negedge clk);
    offer(data, last);
  endtask

  // play to the end or the next event
  task automatic play(input bit stop_at_events, output bit stopped);
    stopped = 1'b0;
    @(negedge clk);
    while (position < count) begin
      if (stop_at_events && words[position][141] === 1'b1 && released_event != position) begin
        stopped = 1'b1;
        return;
      end
      repeat (int'(words[position][135:128])) @(negedge clk);
      offer(words[position][127:0], words[position][136]);
      position++;
    end
  endtask

  // one packet at full rate, from the current beat to its tlast
  task automatic play_packet();
    do begin
      offer(words[position][127:0], words[position][136]);
      position++;
    end while (words[position - 1][136] !== 1'b1 && position < count);
  endtask

  // marker beat offered in reset
  task automatic hold_marker();
    @(negedge clk);
    tdata = words[position][127:0];
    tlast = words[position][136];
    tvalid = 1'b1;
  endtask

  task automatic withdraw();
    @(negedge clk);
    tvalid = 1'b0;
  endtask

  task automatic release_marker();
    released_event = position;
  endtask
endmodule
