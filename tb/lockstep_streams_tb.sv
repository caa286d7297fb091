module lockstep_streams_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OKAY = 0;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] VIEW_COUNT = 12'h038;
  localparam logic [11:0] TILE_COUNT = 12'h03C;
  localparam logic [31:0] FLAGS = 32'h007;
  localparam logic [31:0] IDLE = 32'h100;
  localparam real HCLK_PERIOD = 2.0;
  localparam int DEPTH = 4096;

  // settings of the run
  int seed = 1;
  int views = 24;
  string template = "tests/cases/conflict";
  int bubble_percent;
  int pressure;
  bit compute_reset;
  bit fabric_reset;

  // clocks and resets
  real clk_period = 1.0;
  real hclk_phase = 0.37;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The phase is 3 ps off a multiple of 8 ps, so that no hclk edge meets a
  // clk edge at 832 ps or 1.0 ns.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    hclk_phase = (3.0 + 8.0 * ((seed * 97) % 240)) / 1000.0;
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // random sources, one for each driver
  function automatic int draw(inout logic [31:0] state, input int range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return int'(state % range);
  endfunction

  logic [31:0] stream_random;
  logic [31:0] sink_random;
  logic [31:0] bus_random;

  // the new RTL and release 1.3 on the same ports
  logic s_proj_tvalid = 1'b0;
  logic s_proj_tready;
  logic [127:0] s_proj_tdata = '0;
  logic s_proj_tlast = 1'b0;
  logic m_vox_tvalid;
  logic m_vox_tready = 1'b1;
  logic [127:0] m_vox_tdata;
  logic m_vox_tlast;
  logic s_ahb_hsel;
  logic [11:0] s_ahb_haddr;
  logic [1:0] s_ahb_htrans;
  logic s_ahb_hwrite;
  logic [2:0] s_ahb_hsize;
  logic [31:0] s_ahb_hwdata;
  logic s_ahb_hready;
  logic [31:0] s_ahb_hrdata;
  logic s_ahb_hreadyout;
  logic s_ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  bp_slice dut (.*);

  lockstep_compare compare (.*);

  tb_ahb_manager ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .hsel(s_ahb_hsel),
    .haddr(s_ahb_haddr),
    .htrans(s_ahb_htrans),
    .hwrite(s_ahb_hwrite),
    .hsize(s_ahb_hsize),
    .hwdata(s_ahb_hwdata),
    .hready(s_ahb_hready),
    .hreadyout(s_ahb_hreadyout),
    .hresp(s_ahb_hresp),
    .hrdata(s_ahb_hrdata),
    .irq(irq)
  );

  // template packets and configuration
  logic [143:0] lines [0:DEPTH-1];
  logic [63:0] config_words [0:255];
  int packet_start [0:63];
  int packets = 0;
  int config_count = 0;

  task automatic load_template();
    int beat;
    $readmemh({template, "/stream.hex"}, lines);
    beat = 0;
    packet_start[0] = 0;
    while (beat < DEPTH && lines[beat][143] !== 1'b1 && packets < 64) begin
      if (lines[beat][142] === 1'b1 || lines[beat][141] === 1'b1) $fatal(1, "%s: repeat and event lines are not taken", template);
      if (lines[beat][136] === 1'b1) begin
        packets++;
        packet_start[packets] = beat + 1;
      end
      beat++;
    end
    if (packets == 0) $fatal(1, "%s/stream.hex: no packet", template);

    $readmemh({template, "/config.hex"}, config_words);
    while (config_count < 256 && config_words[config_count][63:62] === 2'b00) config_count++;
    if (config_count == 0 || config_count == 256) $fatal(1, "%s/config.hex: no first section", template);
  endtask

  task automatic apply_config();
    for (int i = 0; i < config_count; i++)
      ahb.write_expect(config_words[i][43:32], config_words[i][31:0], OKAY);
  endtask

  // stream
  int beats_sent = 0;
  int views_sent = 0;
  int short_packets = 0;
  bit stream_done = 1'b0;
  bit reset_requested = 1'b0;

  task automatic offer(input logic [127:0] data, input logic last);
    int idle;
    idle = 0;
    if (draw(stream_random, 100) < bubble_percent)
      idle = (draw(stream_random, 8) == 0) ? 1 + draw(stream_random, 40) : 1 + draw(stream_random, 4);
    if (idle > 0) begin
      s_proj_tvalid = 1'b0;
      repeat (idle) @(negedge clk);
    end
    s_proj_tdata = data;
    s_proj_tlast = last;
    s_proj_tvalid = 1'b1;
    @(posedge clk);
    while (s_proj_tready !== 1'b1) @(posedge clk);
    beats_sent++;
    @(negedge clk);
    s_proj_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] random_samples();
    logic [127:0] data;
    for (int i = 0; i < 4; i++) data[32 * i +: 32] = {16'(draw(stream_random, 65536)), 16'(draw(stream_random, 65536))};
    return data;
  endfunction

  task automatic send_view(input int index, input bit first, input bit last);
    logic [127:0] header;
    int row_origin;
    int start;
    int stop;
    start = packet_start[index];
    stop = packet_start[index + 1];
    header = lines[start][127:0];

    // a row origin up to four rows lower or one higher puts lanes on either word of a bank
    row_origin = int'(header[47:32]) + draw(stream_random, 6) - 4;
    header[47:32] = (row_origin < 0) ? 16'd0 : 16'(row_origin);
    header[15:0] = header[15:0] + 16'(draw(stream_random, 129)) - 16'd64;
    header[64] = first;
    header[65] = last;
    offer(header, 1'b0);
    offer(lines[start + 1][127:0], 1'b0);
    offer(lines[start + 2][127:0], 1'b0);
    for (int beat = start + 3; beat < stop; beat++)
      offer(random_samples(), beat == stop - 1);
    views_sent++;
  endtask

  // a header and a few beats, ended early
  task automatic send_short_packet(input int index);
    int length;
    length = 1 + draw(stream_random, 12);
    offer(lines[packet_start[index]][127:0], length == 1);
    for (int beat = 1; beat < length; beat++) offer(random_samples(), beat == length - 1);
    short_packets++;
  endtask

  task automatic play_stream();
    bit tile_open;
    bit abandon;
    int tile_length;
    int tile_views;
    int reset_view;
    tile_open = 1'b0;
    tile_length = 0;
    tile_views = 0;
    abandon = 1'b0;
    reset_view = compute_reset ? views / 3 + draw(stream_random, views / 3) : -1;
    for (int view = 0; view < views; view++) begin
      bit first;
      bit last;
      if (view == reset_view) begin
        reset_requested = 1'b1;
        wait (!reset_requested);
        tile_open = 1'b0;
      end
      if (draw(stream_random, 16) == 0) send_short_packet(draw(stream_random, packets));
      first = !tile_open;
      if (first) begin
        tile_length = 1 + draw(stream_random, 5);
        tile_views = 0;
        abandon = draw(stream_random, 100) < 15;
      end
      tile_views++;
      last = (tile_views == tile_length && !abandon) || view == views - 1;
      tile_open = !(tile_views == tile_length || last);
      send_view(draw(stream_random, packets), first, last);
      repeat (draw(stream_random, 8)) @(negedge clk);
    end
    stream_done = 1'b1;
  endtask

  // voxel sink
  int low_run = 0;

  always @(negedge clk) begin
    if (pressure == 0) begin
      m_vox_tready <= 1'b1;
    end else if (low_run > 0) begin
      low_run--;
      m_vox_tready <= 1'b0;
    end else if (draw(sink_random, 64) < 4 * pressure - 3) begin
      low_run = draw(sink_random, 32);
      m_vox_tready <= 1'b0;
    end else begin
      m_vox_tready <= draw(sink_random, 8) >= pressure;
    end
  end

  // bus traffic while the stream runs, and the resets
  int reads = 0;
  int writes = 0;
  int compute_resets = 0;
  int fabric_resets = 0;

  task automatic pulse_compute_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2 + draw(bus_random, 8)) @(negedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge hclk);
    apply_config();
    compute_resets++;
  endtask

  task automatic pulse_fabric_reset();
    @(negedge hclk);
    #(0.3);
    hresetn = 1'b0;
    repeat (1 + draw(bus_random, 4)) @(negedge hclk);
    #(0.3);
    hresetn = 1'b1;
    fabric_resets++;
  endtask

  task automatic bus_traffic();
    logic [31:0] status;
    int response;
    int fabric_reset_at;
    int idle_reads;
    fabric_reset_at = fabric_reset ? 200 + draw(bus_random, 400) : -1;
    idle_reads = 0;
    while (idle_reads < 2) begin
      if (reset_requested) begin
        pulse_compute_reset();
        reset_requested = 1'b0;
      end
      if (reads == fabric_reset_at) pulse_fabric_reset();
      case (draw(bus_random, 16))
        0: begin
          ahb.transfer(1'b1, STATUS, 3'd2, FLAGS, 1'b0, response, status);
          writes++;
        end
        1: begin
          ahb.transfer(1'b1, IRQ_ENABLE, 3'd2, draw(bus_random, 8), 1'b0, response, status);
          writes++;
        end
        2: begin
          ahb.transfer(1'b0, VIEW_COUNT, 3'd2, 32'h0, 1'b0, response, status);
          reads++;
        end
        3: begin
          ahb.transfer(1'b0, TILE_COUNT, 3'd2, 32'h0, 1'b0, response, status);
          reads++;
        end
        default: begin
          ahb.transfer(1'b0, STATUS, 3'd2, 32'h0, 1'b0, response, status);
          reads++;
          if (stream_done && response == OKAY && status[8] === 1'b1) idle_reads++;
          else idle_reads = 0;
        end
      endcase
      repeat (draw(bus_random, 6)) @(negedge hclk);
    end
  endtask

  initial begin
    real limit;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("views=%d", views)) views = 24;
    if (!$value$plusargs("template=%s", template)) template = "tests/cases/conflict";
    stream_random = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    sink_random = 32'h6C8E9CF5 ^ (32'(seed) * 32'h85EBCA6B);
    bus_random = 32'h1B873593 ^ (32'(seed) * 32'hC2B2AE35);
    bubble_percent = (seed % 4 == 0) ? 0 : (seed % 4 == 1) ? 5 : (seed % 4 == 2) ? 25 : 50;
    pressure = seed % 3;
    compute_reset = seed % 5 == 2;
    fabric_reset = seed % 2 == 1;
    load_template();
    $display("stream %0d: %0d views from %0d packets of %s, clk %0.3f ns, hclk phase %0.3f ns, bubbles %0d%%, back-pressure %0d, compute reset %0d, fabric reset %0d",
             seed, views, packets, template, clk_period, hclk_phase, bubble_percent, pressure, compute_reset, fabric_reset);

    // watchdog
    limit = (6000.0 * views + 40000.0) * clk_period;
    fork
      begin
        #(limit);
        $error("stream %0d not idle after %0.0f ns (%0d views sent)", seed, limit, views_sent);
        $finish;
      end
    join_none

    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(negedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (3) @(negedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    repeat (12) @(negedge hclk);
    apply_config();

    fork
      play_stream();
      bus_traffic();
    join
    repeat (200) @(negedge clk);
    $display("stream %0d: %0d views and %0d short packets in %0d beats, %0d bus reads, %0d bus writes, %0d compute resets, %0d fabric resets",
             seed, views_sent, short_packets, beats_sent, reads, writes, compute_resets, fabric_resets);
    if (ahb.errors > 0) $error("stream %0d: %0d bus errors", seed, ahb.errors);
    $finish;
  end
endmodule
