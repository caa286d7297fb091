module bp_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam real HCLK_PERIOD = 2.0;

  localparam int OKAY = 0;
  localparam int ERROR = 1;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] SLICE_INDEX = 12'h00C;
  localparam logic [11:0] TILE_X0 = 12'h010;
  localparam logic [11:0] TILE_Y0 = 12'h014;
  localparam logic [11:0] TILE_Z0 = 12'h018;
  localparam logic [11:0] SOURCE_RADIUS = 12'h01C;
  localparam logic [11:0] COLUMN_SCALE = 12'h020;
  localparam logic [11:0] ROW_SCALE = 12'h024;
  localparam logic [11:0] CENTER_COLUMN = 12'h028;
  localparam logic [11:0] CENTER_ROW = 12'h02C;
  localparam logic [11:0] SLICE_PITCH = 12'h030;
  localparam logic [11:0] ROW_TILT = 12'h034;
  localparam logic [11:0] VIEW_COUNT = 12'h038;
  localparam logic [11:0] TILE_COUNT = 12'h03C;
  localparam logic [11:0] PI_TABLE = 12'h100;
  localparam int REGISTERS = 48;

  localparam logic [31:0] TILE_DONE = 32'h001;
  localparam logic [31:0] PACKET_ERROR = 32'h002;
  localparam logic [31:0] IDLE = 32'h100;

  localparam int UNMAPPED = 0;
  localparam int READ_WRITE = 1;
  localparam int GEOMETRY = 2;
  localparam int CLEAR_ON_WRITE = 3;
  localparam int READ_ONLY = 4;

  // clocks and resets
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [63:0] cycle = '0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // hclk edges fall between clk edges
  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // device under test
  logic s_proj_tvalid;
  logic s_proj_tready;
  logic [127:0] s_proj_tdata;
  logic s_proj_tlast;
  logic m_vox_tvalid;
  logic m_vox_tready;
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

  tb_projection_source source (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .tvalid(s_proj_tvalid),
    .tready(s_proj_tready),
    .tdata(s_proj_tdata),
    .tlast(s_proj_tlast)
  );

  tb_voxel_sink sink (
    .clk(clk),
    .cycle(cycle),
    .tvalid(m_vox_tvalid),
    .tready(m_vox_tready),
    .tdata(m_vox_tdata),
    .tlast(m_vox_tlast)
  );

  tb_port_rules rules (
    .clk(clk),
    .test_mode(test_mode),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .s_proj_tready(s_proj_tready),
    .m_vox_tvalid(m_vox_tvalid),
    .m_vox_tready(m_vox_tready),
    .m_vox_tdata(m_vox_tdata),
    .m_vox_tlast(m_vox_tlast),
    .s_ahb_hreadyout(s_ahb_hreadyout)
  );

  // case files
  string test;
  string case_directory;
  logic [63:0] config_words [0:255];
  int config_count = 0;
  int config_end = 0;
  int next_section = 0;
  logic [31:0] summary [0:15];
  int errors = 0;

  int cut_responses [0:3];

  // timing.hex word: 31 end, 30:0 the cycle count, then each change of s_proj_tready
  localparam int TIMING_DEPTH = 4096;
  localparam int TIMING_REPORT_LIMIT = 20;
  logic [31:0] timing_words [0:TIMING_DEPTH-1];
  int timing_count = 0;
  bit timing_watch = 1'b0;
  bit timing_started = 1'b0;
  logic [63:0] timing_start = '0;
  int ready_change = 1;
  logic ready_expected = 1'b1;
  int ready_mismatches = 0;
  logic [63:0] release_cycle = '0;

  // first clk edge after the last release of rst_n
  always @(posedge rst_n) begin
    @(posedge clk);
    release_cycle = cycle;
  end

  // s_proj_tready against timing.hex
  always @(posedge clk) begin
    longint offset;
    if (timing_watch && !timing_started && s_proj_tvalid === 1'b1 && s_proj_tready === 1'b1) begin
      timing_started = 1'b1;
      timing_start = cycle;
    end
    if (timing_started) begin
      offset = longint'(cycle - timing_start);
      while (ready_change < timing_count && longint'(timing_words[ready_change]) == offset) begin
        ready_expected = !ready_expected;
        ready_change++;
      end
      if (offset < longint'(timing_words[0]) && s_proj_tready !== ready_expected) begin
        ready_mismatches++;
        if (ready_mismatches <= TIMING_REPORT_LIMIT)
          fail($sformatf("s_proj_tready %b at cycle %0d after the first projection beat, expected %b",
                         s_proj_tready, offset, ready_expected));
      end
    end
  end

  // register model for the ahb run
  logic [31:0] shadow [0:REGISTERS-1];

  function automatic int register_kind(input logic [11:0] address);
    if (address >= PI_TABLE && address < PI_TABLE + 12'h080) return (address[1:0] == 2'b00) ? GEOMETRY : UNMAPPED;
    case (address)
      CTRL, IRQ_ENABLE: return READ_WRITE;
      STATUS: return CLEAR_ON_WRITE;
      SLICE_INDEX, TILE_X0, TILE_Y0, TILE_Z0, SOURCE_RADIUS, COLUMN_SCALE, ROW_SCALE,
      CENTER_COLUMN, CENTER_ROW, SLICE_PITCH, ROW_TILT: return GEOMETRY;
      VIEW_COUNT, TILE_COUNT: return READ_ONLY;
      default: return UNMAPPED;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address >= PI_TABLE && address < PI_TABLE + 12'h080) return 32'hFFFF_FFFF;
    case (address)
      CTRL: return 32'h1;
      STATUS: return 32'h303;
      IRQ_ENABLE: return 32'h3;
      SLICE_INDEX: return 32'hF;
      TILE_Z0, VIEW_COUNT, TILE_COUNT: return 32'hFFFF;
      CENTER_COLUMN, CENTER_ROW: return 32'h3FFFF;
      TILE_X0, TILE_Y0, SOURCE_RADIUS, COLUMN_SCALE, ROW_SCALE, SLICE_PITCH, ROW_TILT: return 32'hFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [11:0] register_address(input int index);
    return (index < 16) ? 12'(index * 4) : 12'(256 + (index - 16) * 4);
  endfunction

  function automatic int register_index(input logic [11:0] address);
    return (address < 12'h040) ? int'(address[5:2]) : 16 + int'(address[6:2]);
  endfunction

  // last config.hex write to an address
  function automatic logic [31:0] config_value(input logic [11:0] address, input logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int i = 0; i < config_count; i++)
      if (config_words[i][43:32] == address) value = config_words[i][31:0];
    return value;
  endfunction

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic load_cases();
    $readmemh({case_directory, "/config.hex"}, config_words);
    config_end = -1;
    for (int i = 0; i < 256; i++) begin
      if (config_words[i][63] === 1'b1) begin
        config_end = i;
        break;
      end
    end
    if (config_end < 0) begin
      fail({case_directory, "/config.hex: no end marker"});
      config_end = 0;
    end
    config_count = config_end;
    for (int i = config_end - 1; i >= 0; i--)
      if (config_words[i][62] === 1'b1) config_count = i;
    next_section = config_count;
    $readmemh({case_directory, "/summary.hex"}, summary);
    source.load({case_directory, "/stream.hex"});
    sink.load({case_directory, "/expect.hex"});
    if (summary[0] !== sink.count)
      fail($sformatf("summary.hex gives %0d voxel beats, expect.hex holds %0d", summary[0], sink.count));
    if (summary[5] !== source.event_count)
      fail($sformatf("summary.hex gives %0d events, stream.hex marks %0d", summary[5], source.event_count));
    $display("run %s: %0d configuration writes, %0d stream beats, %0d voxel beats, %0d events",
             test, config_count, source.count, sink.count, source.event_count);
    if (source.event_count > 0 && test != "reset_compute" && config_count == config_end)
      $display("event markers are played through in this run");
  endtask

  function automatic real watchdog_limit();
    real cycles;
    cycles = 40000.0 + 3.0 * source.count + source.idle_total + 4.0 * sink.count + summary[4] / 2.0
             + 8000.0 * source.event_count;
    if (test == "ahb" || test == "reset_compute" || test == "reset_fabric") cycles += 60000.0;
    return cycles * ((clk_period > 1.0) ? clk_period : 1.0);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + ahb.errors + source.errors + sink.errors + sink.mismatches + rules.errors;
    if (sink.mismatches > 0) $display("%0d voxel beats differ from expect.hex", sink.mismatches);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", total, test);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic power_up();
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(6);
    #0.3;
    hresetn = 1'b1;
    wait_clk(3);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    wait_hclk(12);
  endtask

  task automatic apply_config();
    for (int i = 0; i < config_count; i++)
      ahb.write_expect(config_words[i][43:32], config_words[i][31:0], OKAY);
  endtask

  task automatic apply_next_section();
    next_section++;
    while (next_section < config_end && config_words[next_section][62] !== 1'b1) begin
      ahb.write_expect(config_words[next_section][43:32], config_words[next_section][31:0], OKAY);
      next_section++;
    end
  endtask

  task automatic check_config();
    logic [11:0] address;
    for (int index = 0; index < REGISTERS; index++) begin
      address = register_address(index);
      if (register_kind(address) == READ_WRITE || register_kind(address) == GEOMETRY) begin
        for (int i = 0; i < config_count; i++) begin
          if (config_words[i][43:32] == address) begin
            ahb.read_expect(address, config_value(address, 32'h0) & register_mask(address), OKAY);
            break;
          end
        end
      end
    end
  endtask

  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    ahb.read(STATUS, status);
    while (status[8] !== 1'b1 && polls < 2000) begin
      wait_hclk(8);
      ahb.read(STATUS, status);
      polls++;
    end
    if (status[8] !== 1'b1) fail($sformatf("STATUS.IDLE still clear (STATUS 0x%08h)", status));
  endtask

  // expected beats, then a quiet spell
  task automatic wait_for_voxels();
    while (sink.received < sink.count) @(negedge clk);
    wait_clk(2000);
  endtask

  task automatic check_end_state();
    logic [31:0] status;
    logic [31:0] expected;
    wait_idle(status);
    expected = IDLE | ((summary[3] != 0) ? TILE_DONE : 32'h0) | ((summary[1] != 0) ? PACKET_ERROR : 32'h0);
    if (status !== expected) fail($sformatf("STATUS 0x%08h at the end, expected 0x%08h", status, expected));
    ahb.read_expect(VIEW_COUNT, summary[2] & 32'hFFFF, OKAY);
    ahb.read_expect(TILE_COUNT, summary[3] & 32'hFFFF, OKAY);
  endtask

  // irq against the flags
  task automatic check_interrupt();
    logic [31:0] status;
    ahb.read(STATUS, status);
    ahb.write_expect(IRQ_ENABLE, 32'h0, OKAY);
    wait_hclk(6);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    ahb.write_expect(IRQ_ENABLE, 32'h3, OKAY);
    wait_hclk(6);
    if (irq !== (status[1:0] != 2'b00)) fail($sformatf("irq %b with STATUS 0x%08h and IRQ_ENABLE 3", irq, status));
    ahb.write_expect(STATUS, TILE_DONE | PACKET_ERROR, OKAY);
    if (ahb.completion_irq !== 1'b0) fail("irq still high when the write that cleared the flags completed");
    ahb.read_expect(STATUS, IDLE, OKAY);
    ahb.write_expect(IRQ_ENABLE, config_value(IRQ_ENABLE, 32'h0), OKAY);
  endtask

  task automatic report_throughput();
    longint cycles;
    real rate;
    if (!source.started || sink.received == 0) begin
      fail("no throughput figure: no beat was taken");
      return;
    end
    cycles = longint'(sink.last_cycle - source.first_cycle) + 1;
    rate = real'(summary[4]) / (LANES * real'(cycles));
    $display("%0d updates in %0d cycles from the first projection beat to the last voxel beat", summary[4], cycles);
    $display("FIGURE updates_per_lane_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", cycles);
  endtask

  // The walk starts a column only on an even count of enabled cycles since
  // the compute reset, so the stream starts an even number of clk edges after
  // the release, as timing.hex assumes.
  task automatic start_timing();
    $readmemh({case_directory, "/timing.hex"}, timing_words);
    timing_count = -1;
    for (int i = 0; i < TIMING_DEPTH; i++) begin
      if (timing_words[i][31] === 1'b1) begin
        timing_count = i;
        break;
      end
    end
    if (timing_count < 1) begin
      fail({case_directory, "/timing.hex: no cycle count or no end marker"});
      timing_count = 0;
      return;
    end
    @(negedge clk);
    if ((cycle - release_cycle) % 2 == 0) @(negedge clk);
    timing_watch = 1'b1;
  endtask

  task automatic check_timing();
    longint cycles;
    if (timing_count < 1) return;
    if (!timing_started || sink.received == 0) begin
      fail("no timing: no beat was taken");
      return;
    end
    cycles = longint'(sink.last_cycle - timing_start) + 1;
    $display("%0d cycles from the first projection beat to the last voxel beat, s_proj_tready checked in each",
             cycles);
    if (cycles != longint'(timing_words[0]))
      fail($sformatf("%0d cycles from the first projection beat to the last voxel beat, timing.hex gives %0d",
                     cycles, timing_words[0]));
    if (ready_mismatches > 0)
      fail($sformatf("s_proj_tready differs from timing.hex in %0d cycles", ready_mismatches));
  endtask

  // release, then an access at once
  task automatic release_compute_reset();
    @(negedge hclk);
    #0.21;
    rst_n = 1'b1;
    ahb.read_expect(CTRL, 32'h0, ERROR, 1'b1);
  endtask

  // runs

  // Closed tiles drain first, so the new geometry is written to an idle slice.
  task automatic reconfiguration_event();
    int waited;
    logic [31:0] status;
    waited = 0;
    while (sink.tiles_received < source.last_headers && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    ahb.write_expect(CTRL, 32'h0, OKAY);
    wait_idle(status);
    apply_next_section();
    source.release_marker();
  endtask

  task automatic run_plain(input bit back_pressure);
    int seed;
    bit stopped;
    if (back_pressure) begin
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      sink.set_back_pressure(seed);
    end
    apply_config();
    check_config();
    if (test == "pause") start_timing();
    forever begin
      source.play(next_section < config_end, stopped);
      if (!stopped) break;
      reconfiguration_event();
    end
    wait_for_voxels();
    if (back_pressure) $display("m_vox_tready held a beat back in %0d cycles", sink.stall_cycles);
    if (test == "workload") report_throughput();
    if (test == "pause") check_timing();
    check_end_state();
    check_interrupt();
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    ahb.write_expect(address, data, OKAY);
    shadow[register_index(address)] = data & register_mask(address);
  endtask

  task automatic check_shadow();
    logic [11:0] address;
    for (int index = 0; index < REGISTERS; index++) begin
      address = register_address(index);
      ahb.read_expect(address, shadow[index], OKAY);
    end
  endtask

  task automatic check_registers();
    logic [11:0] address;
    int response;
    logic [31:0] first_data;
    logic [31:0] second_data;
    int second_response;

    // reset values
    for (int index = 0; index < REGISTERS; index++) shadow[index] = 32'h0;
    shadow[register_index(STATUS)] = IDLE;
    check_shadow();
    if (irq !== 1'b0) fail("irq high after reset");

    // writable bits and distinct values
    for (int index = 0; index < REGISTERS; index++) begin
      address = register_address(index);
      if (address != CTRL && (register_kind(address) == READ_WRITE || register_kind(address) == GEOMETRY)) begin
        shadow_write(address, 32'hFFFF_FFFF);
        ahb.read_expect(address, register_mask(address), OKAY);
        shadow_write(address, 32'h0);
        ahb.read_expect(address, 32'h0, OKAY);
      end
    end
    for (int index = 0; index < REGISTERS; index++) begin
      address = register_address(index);
      if (address != CTRL && (register_kind(address) == READ_WRITE || register_kind(address) == GEOMETRY))
        shadow_write(address, 32'h9E37_79B9 * (index + 1));
    end
    check_shadow();

    // geometry locked while enabled
    shadow_write(CTRL, 32'hFFFF_FFFE);
    ahb.read_expect(CTRL, 32'h0, OKAY);
    shadow_write(CTRL, 32'h1);
    ahb.write_expect(SLICE_INDEX, 32'h0, ERROR);
    ahb.write_expect(TILE_X0, 32'h0, ERROR);
    ahb.write_expect(CENTER_ROW, 32'h0, ERROR);
    ahb.write_expect(ROW_TILT, 32'h0, ERROR);
    ahb.write_expect(PI_TABLE + 12'h07C, 32'h0, ERROR);
    shadow_write(IRQ_ENABLE, 32'h1);
    ahb.write_expect(STATUS, 32'hFFFF_FFFF, OKAY);
    check_shadow();
    shadow_write(CTRL, 32'h0);

    // ERROR responses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb.write_expect(IRQ_ENABLE, 32'h2, ERROR, 1'b0, 3'(size));
        ahb.read_expect(IRQ_ENABLE, 32'h0, ERROR, 1'b0, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb.write_expect(IRQ_ENABLE + 12'(offset), 32'h2, ERROR);
      ahb.read_expect(IRQ_ENABLE + 12'(offset), 32'h0, ERROR);
      ahb.write_expect(PI_TABLE + 12'(offset), 32'h0, ERROR);
    end
    check_unmapped();
    ahb.write_expect(VIEW_COUNT, 32'hFFFF, ERROR);
    ahb.write_expect(TILE_COUNT, 32'hFFFF, ERROR);
    ahb.write_expect(STATUS, 32'hFFFF_FFFF, OKAY);

    // address phases that are not taken
    ahb.ignored_phase(1'b0, 2'b10, IRQ_ENABLE, 32'h2);
    ahb.ignored_phase(1'b1, 2'b00, IRQ_ENABLE, 32'h2);
    ahb.held_write(IRQ_ENABLE, 32'h2, 32'h3, response);
    if (response != OKAY) fail($sformatf("write held by hready: %s", ahb.response_name(response)));
    shadow[register_index(IRQ_ENABLE)] = 32'h3;
    check_shadow();

    // pipelined pairs
    ahb.transfer_pair(1'b1, IRQ_ENABLE, 32'h2, 1'b0, IRQ_ENABLE, 32'h0, response, first_data, second_response, second_data);
    if (response != OKAY || second_response != OKAY || second_data !== 32'h2)
      fail($sformatf("pipelined write then read of IRQ_ENABLE: %0d, %0d, read 0x%08h", response, second_response, second_data));
    shadow[register_index(IRQ_ENABLE)] = 32'h2;
    ahb.transfer_pair(1'b1, SLICE_INDEX, 32'h5, 1'b1, TILE_X0, 32'h123, response, first_data, second_response, second_data);
    if (response != OKAY || second_response != OKAY) fail("pipelined writes not both OKAY");
    shadow[register_index(SLICE_INDEX)] = 32'h5;
    shadow[register_index(TILE_X0)] = 32'h123;
    ahb.transfer_pair(1'b0, SLICE_INDEX, 32'h0, 1'b1, SLICE_INDEX, 32'h9, response, first_data, second_response, second_data);
    if (response != OKAY || second_response != OKAY || first_data !== 32'h5)
      fail($sformatf("pipelined read then write of SLICE_INDEX: %0d, %0d, read 0x%08h", response, second_response, first_data));
    shadow[register_index(SLICE_INDEX)] = 32'h9;
    check_shadow();

    // back to the reset values before the traffic
    for (int index = 0; index < REGISTERS; index++) begin
      address = register_address(index);
      if (register_kind(address) == READ_WRITE || register_kind(address) == GEOMETRY) shadow_write(address, 32'h0);
    end
    check_shadow();
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses [0:11];
    addresses = '{12'h040, 12'h044, 12'h07C, 12'h080, 12'h0FC, 12'h180, 12'h1FC, 12'h300, 12'h500, 12'h900,
                  12'h904, 12'hFFC};
    foreach (addresses[i]) begin
      ahb.write_expect(addresses[i], 32'hFFFF_FFFF, ERROR);
      ahb.read_expect(addresses[i], 32'h0, ERROR);
    end
  endtask

  task automatic check_interrupt_enables();
    logic [31:0] status;
    ahb.read(STATUS, status);
    for (int enable = 0; enable < 4; enable++) begin
      ahb.write_expect(IRQ_ENABLE, 32'(enable), OKAY);
      wait_hclk(6);
      if (irq !== ((status[1:0] & 2'(enable)) != 2'b00))
        fail($sformatf("irq %b with STATUS 0x%08h and IRQ_ENABLE %0d", irq, status, enable));
    end

    // write one to clear
    ahb.write_expect(STATUS, 32'h0, OKAY);
    ahb.read_expect(STATUS, status, OKAY);
    ahb.write_expect(STATUS, TILE_DONE, OKAY);
    if (ahb.completion_irq !== status[1]) fail("irq wrong when the write that cleared TILE_DONE completed");
    ahb.write_expect(STATUS, PACKET_ERROR, OKAY);
    if (ahb.completion_irq !== 1'b0) fail("irq still high when the write that cleared the last flag completed");
    ahb.read_expect(STATUS, IDLE, OKAY);
  endtask

  // malformed packet end swept across the clearing write
  task automatic check_clear_race();
    localparam int OFFSETS = 40;
    logic [31:0] status;
    bit final_flag [0:OFFSETS-1];
    bit dipped [0:OFFSETS-1];
    int response;
    logic [31:0] read_data;
    int low_edges;
    int first_set;
    int last_clear;
    real ratio;

    ahb.write_expect(IRQ_ENABLE, PACKET_ERROR, OKAY);
    for (int offset = 0; offset < OFFSETS; offset++) begin
      ahb.read(STATUS, status);
      if (status[1] !== 1'b1) begin
        source.send_beat(128'h0, 1'b1, 1'b0);
        wait_hclk(8);
      end
      if (irq !== 1'b1) fail($sformatf("offset %0d: irq low with PACKET_ERROR set and enabled", offset));

      @(negedge hclk);
      low_edges = ahb.irq_low_edges;
      fork
        begin
          wait_hclk(4);
          ahb.transfer(1'b1, STATUS, 3'd2, PACKET_ERROR, 1'b1, response, read_data);
        end
        begin
          @(negedge clk);
          wait_clk(offset);
          source.send_beat(128'h0, 1'b1, 1'b1);
        end
      join
      wait_hclk(4);
      dipped[offset] = (ahb.irq_low_edges != low_edges);
      if (response != OKAY) fail($sformatf("offset %0d: clearing write %s", offset, ahb.response_name(response)));
      wait_hclk(8);
      ahb.read(STATUS, status);
      final_flag[offset] = status[1];
      if (irq !== status[1]) fail($sformatf("offset %0d: irq %b with PACKET_ERROR %b", offset, irq, status[1]));
    end

    // cleared early, set late
    first_set = -1;
    last_clear = -1;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (final_flag[offset] && first_set < 0) first_set = offset;
      if (!final_flag[offset]) last_clear = offset;
    end
    if (first_set < 0 || last_clear < 0 || last_clear > first_set)
      fail($sformatf("clear against set: flag not cleared early and set late (first set %0d, last clear %0d)",
                     first_set, last_clear));

    // With a fixed clock phase the first packet end that leaves the flag set lands in the cycle of the
    // clear, where the set wins, so irq must not fall there.
    ratio = HCLK_PERIOD / clk_period;
    if (first_set >= 0 && ratio == real'($rtoi(ratio)) && dipped[first_set])
      fail($sformatf("offset %0d: irq fell although the flag was set in the cycle of its clear", first_set));
    $display("clear against set: flag stays set from offset %0d on", first_set);
  endtask

  // geometry write while busy
  task automatic check_busy_geometry_write();
    int first;
    int header;
    int index;
    logic [31:0] status;
    logic [31:0] value;

    first = -1;
    header = 0;
    for (int i = 0; i < source.count; i++) begin
      if (i == header && source.words[i][64] === 1'b1) begin
        first = i;
        break;
      end
      if (source.words[i][136] === 1'b1) header = i + 1;
    end
    if (first < 0) begin
      fail("no packet with FIRST in the stream for the busy geometry write");
      return;
    end

    sink.compare = 1'b0;
    ahb.write_expect(CTRL, 32'h1, OKAY);
    index = first;
    @(negedge clk);
    do begin
      source.send_beat(source.words[index][127:0], source.words[index][136], 1'b1);
      index++;
    end while (source.words[index - 1][136] !== 1'b1 && index < source.count);
    ahb.write_expect(CTRL, 32'h0, OKAY);
    value = config_value(TILE_X0, 32'h0);
    ahb.write_expect(TILE_X0, value, ERROR);
    wait_idle(status);
    ahb.write_expect(TILE_X0, value, OKAY);
    ahb.read_expect(TILE_X0, value & register_mask(TILE_X0), OKAY);
    while (m_vox_tvalid === 1'b1) @(negedge clk);
    sink.compare = 1'b1;
  endtask

  task automatic check_access_in_compute_reset();
    @(negedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    wait_hclk(4);
    ahb.write_expect(CTRL, 32'h1, ERROR);
    ahb.read_expect(CTRL, 32'h0, ERROR);
    release_compute_reset();
    wait_hclk(10);
    ahb.read_expect(CTRL, 32'h0, OKAY);
    ahb.read_expect(STATUS, IDLE, OKAY);
    ahb.read_expect(VIEW_COUNT, 32'h0, OKAY);
    ahb.read_expect(TILE_COUNT, 32'h0, OKAY);
  endtask

  task automatic run_ahb();
    bit stopped;
    check_registers();
    apply_config();
    check_config();
    source.play(1'b0, stopped);
    wait_for_voxels();
    check_end_state();
    check_interrupt_enables();
    check_clear_race();
    check_busy_geometry_write();
    check_access_in_compute_reset();
  endtask

  // Closed tiles drain before the reset, because the untimed model has no drain in flight at an event.
  task automatic compute_reset_event(input int number);
    int waited;
    waited = 0;
    while (sink.tiles_received < source.last_headers && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    wait_clk(150);
    if (m_vox_tvalid === 1'b1) $display("event %0d: the reset falls in a drain", number);

    source.hold_marker();
    #(0.3 * clk_period);
    rst_n = 1'b0;
    $display("event %0d: rst_n asserted at cycle %0d, before stream beat %0d", number, cycle, source.position);
    wait_hclk(4);
    ahb.read_expect(CTRL, 32'h0, ERROR);
    source.withdraw();
    release_compute_reset();
    wait_hclk(8);
    apply_config();
    source.release_marker();
  endtask

  // compute reset inside an access
  task automatic compute_reset_in_access(input bit write, input real start, input real length);
    int response;
    logic [31:0] read_data;
    logic [31:0] value;
    real asserted_at;

    if (!write) ahb.write_expect(IRQ_ENABLE, 32'h2, OKAY);
    @(negedge hclk);
    fork
      ahb.transfer(write, IRQ_ENABLE, 3'd2, 32'h3, 1'b1, response, read_data);
      begin
        #(start);
        rst_n = 1'b0;
        asserted_at = $realtime;
        if (length < HCLK_PERIOD) begin
          #(length);
          rst_n = 1'b1;
        end
      end
    join
    cut_responses[response]++;
    if (!write && response == OKAY && read_data !== 32'h2)
      fail($sformatf("read cut by rst_n at %0.2f ns returned 0x%08h, expected 0x00000002", start, read_data));
    if (length >= HCLK_PERIOD) begin
      if ($realtime < asserted_at + length) #(asserted_at + length - $realtime);
      release_compute_reset();
    end
    wait_hclk(10);

    // A write served before the reset was cleared by it, and one that ended with ERROR changed nothing.
    ahb.read(IRQ_ENABLE, value);
    if (value !== 32'h0)
      fail($sformatf("IRQ_ENABLE 0x%08h after rst_n at %0.2f ns into a %s that ended with %s", value, start,
                     write ? "write" : "read", ahb.response_name(response)));
    ahb.write_expect(IRQ_ENABLE, 32'h1, OKAY);
    ahb.read_expect(IRQ_ENABLE, 32'h1, OKAY);
    ahb.write_expect(IRQ_ENABLE, 32'h0, OKAY);
  endtask

  task automatic run_reset_compute();
    bit stopped;
    int number;
    apply_config();
    check_config();
    number = 0;
    forever begin
      source.play(1'b1, stopped);
      if (!stopped) break;
      number++;
      compute_reset_event(number);
    end
    wait_for_voxels();
    check_end_state();
    check_interrupt();

    // resets at handshake phases
    cut_responses = '{0, 0, 0, 0};
    for (int phase = 0; phase <= 8; phase++) begin
      compute_reset_in_access(1'b1, 0.3 + phase * HCLK_PERIOD, 8.0 * HCLK_PERIOD);
      compute_reset_in_access(1'b0, 0.3 + phase * HCLK_PERIOD, 8.0 * HCLK_PERIOD);
    end

    // Where a short pulse ends just before the bridge raises its request, the
    // compute side takes that request as its first after the reset, before the
    // bridge has seen the flag, and it must change nothing.
    for (int step = 0; step < 24; step++)
      compute_reset_in_access(1'b1, 0.3 + 0.25 * step, 0.45);
    compute_reset_in_access(1'b1, 2.3, 0.7);
    compute_reset_in_access(1'b0, 4.3, 0.45);
    $display("rst_n inside an access: %0d ended OKAY, %0d ERROR", cut_responses[OKAY], cut_responses[ERROR]);
    ahb.read_expect(VIEW_COUNT, 32'h0, OKAY);
    ahb.read_expect(TILE_COUNT, 32'h0, OKAY);
    ahb.read_expect(STATUS, IDLE, OKAY);
    compute_reset_in_test_mode();
  endtask

  // The reset synchronizers are bypassed, so s_proj_tready rises before the third clk edge.
  task automatic compute_reset_in_test_mode();
    int edges;
    ahb.write_expect(IRQ_ENABLE, 32'h1, OKAY);
    @(negedge clk);
    test_mode = 1'b1;
    wait_clk(2);
    if (s_proj_tready !== 1'b1) fail("s_proj_tready low after test_mode rose");
    #(0.3 * clk_period);
    rst_n = 1'b0;
    wait_clk(4);
    rst_n = 1'b1;
    edges = 0;
    while (s_proj_tready !== 1'b1 && edges < 8) begin
      @(posedge clk);
      #0.05;
      edges++;
    end
    if (edges == 0 || edges > 2)
      fail($sformatf("s_proj_tready rose %0d clk edges after rst_n was released in test mode", edges));
    wait_hclk(10);
    ahb.read_expect(IRQ_ENABLE, 32'h0, OKAY);
    @(negedge clk);
    test_mode = 1'b0;
    ahb.write_expect(IRQ_ENABLE, 32'h2, OKAY);
    ahb.read_expect(IRQ_ENABLE, 32'h2, OKAY);
    ahb.write_expect(IRQ_ENABLE, 32'h0, OKAY);
  endtask

  // fabric reset inside an access
  task automatic fabric_reset_in_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                        input int phase, input real length,
                                        input bit next_write, input logic [11:0] next_address,
                                        input logic [31:0] next_data,
                                        output int response, output logic [31:0] read_data,
                                        output int next_response, output logic [31:0] next_read_data);
    @(negedge hclk);
    fork
      ahb.transfer(write, address, 3'd2, data, 1'b1, response, read_data);
      begin
        #(0.3 + phase * HCLK_PERIOD);
        hresetn = 1'b0;
        #(length);
      end
    join
    hresetn = 1'b1;
    ahb.transfer(next_write, next_address, 3'd2, next_data, 1'b1, next_response, next_read_data);
  endtask

  task automatic fabric_reset_sweeps();
    real lengths [0:2];
    logic [31:0] current;
    logic [31:0] next;
    logic [31:0] value;
    logic [11:0] reference;
    logic [31:0] reference_value;
    int response;
    logic [31:0] read_data;
    int next_response;
    logic [31:0] next_read_data;
    int taken;

    lengths = '{0.55, 3.3, 9.1};
    ahb.write_expect(IRQ_ENABLE, 32'h1, OKAY);
    current = 32'h1;

    // writes cut by hresetn
    taken = 0;
    for (int phase = 0; phase <= 8; phase++) begin
      next = current ^ 32'h3;
      fabric_reset_in_access(1'b1, IRQ_ENABLE, next, phase, lengths[phase % 3], 1'b0, IRQ_ENABLE, 32'h0,
                             response, read_data, next_response, next_read_data);
      if (response == ERROR || (response == OKAY && next_read_data !== next))
        fail($sformatf("write cut by hresetn at phase %0d: %s, then IRQ_ENABLE 0x%08h", phase,
                       ahb.response_name(response), next_read_data));
      if (next_response != OKAY || (next_read_data !== current && next_read_data !== next))
        fail($sformatf("read after hresetn at phase %0d: %s 0x%08h, expected 0x%08h or 0x%08h", phase,
                       ahb.response_name(next_response), next_read_data, current, next));
      if (next_read_data === next) taken++;
      current = next_read_data;
      ahb.read_expect(IRQ_ENABLE, current, OKAY);
    end
    $display("hresetn inside a write: %0d of 9 writes took effect", taken);

    // reads cut by hresetn
    reference = CENTER_COLUMN;
    for (int index = 0; index < REGISTERS; index++) begin
      if ((config_value(register_address(index), 32'h0) & register_mask(register_address(index))) > 32'h3 &&
          register_kind(register_address(index)) == GEOMETRY) begin
        reference = register_address(index);
        break;
      end
    end
    reference_value = config_value(reference, 32'h0) & register_mask(reference);
    for (int phase = 0; phase <= 8; phase++) begin
      fabric_reset_in_access(1'b0, reference, 32'h0, phase, lengths[(phase + 1) % 3], 1'b0, IRQ_ENABLE, 32'h0,
                             response, read_data, next_response, next_read_data);
      if (response == OKAY && read_data !== reference_value)
        fail($sformatf("read of 0x%03h cut by hresetn at phase %0d returned 0x%08h, expected 0x%08h",
                       reference, phase, read_data, reference_value));
      if (next_response != OKAY || next_read_data !== current)
        fail($sformatf("read of IRQ_ENABLE after hresetn at phase %0d: %s 0x%08h, expected 0x%08h", phase,
                       ahb.response_name(next_response), next_read_data, current));
    end

    // writes just after the release
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      next = 32'(edge_number) & 32'h3;
      @(negedge hclk);
      #0.3;
      hresetn = 1'b0;
      #(lengths[edge_number % 3]);
      hresetn = 1'b1;
      repeat (edge_number - 1) @(posedge hclk);
      if (edge_number > 1) #0.2;
      ahb.write_expect(IRQ_ENABLE, next, OKAY, 1'b1);
      ahb.read_expect(IRQ_ENABLE, next, OKAY);
    end
    ahb.write_expect(IRQ_ENABLE, config_value(IRQ_ENABLE, 32'h0), OKAY);
  endtask

  task automatic run_reset_fabric();
    bit stopped;
    apply_config();
    check_config();
    fork
      source.play(1'b0, stopped);
      fabric_reset_sweeps();
    join
    wait_for_voxels();
    check_end_state();
    check_config();
    check_interrupt();
  endtask

  initial begin : main
    real limit;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
    case_directory = {case_directory, "/", test};
    load_cases();
    limit = watchdog_limit();
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, limit));
        finish_run();
      end
    join_none

    power_up();
    case (test)
      "workload", "conflict", "edges", "saturate", "malformed", "twotiles", "pause": run_plain(1'b0);
      "gaps": run_plain(1'b1);
      "ahb": run_ahb();
      "reset_compute": run_reset_compute();
      "reset_fabric": run_reset_fabric();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end
endmodule
