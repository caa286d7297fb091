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
  localparam logic [31:0] SATURATED = 32'h004;
  localparam logic [31:0] FLAGS = 32'h007;
  localparam logic [31:0] IDLE = 32'h100;
  localparam logic [31:0] TILE_OPEN = 32'h200;
  localparam int DRAIN_BEATS = 1024;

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

  // hclk edges fall between clk edges. One low phase can be stretched, which
  // moves every later hclk edge by that time against clk.
  real hclk_stretch = 0.0;

  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0 + hclk_stretch);
      hclk_stretch = 0.0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  realtime clk_rise = 0.0;

  always @(posedge clk) clk_rise = $realtime;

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
  string case_root;
  string case_name;
  string case_directory;
  realtime deadline = 0.0;
  logic [63:0] config_words [0:255];
  int config_count = 0;
  int config_end = 0;
  int next_section = 0;
  logic [31:0] summary [0:15];
  logic [31:0] status_words [0:255];
  int status_count = 0;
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
      STATUS: return 32'h307;
      IRQ_ENABLE: return 32'h7;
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

  // An access that starts at a falling hclk edge raises the bridge's request
  // at the second rising edge after it. The flags clear at the third clk edge
  // after the first synchronizer stage samples the request, and a saturating
  // sum sets SATURATED two clk edges after the edge that registers it.
  localparam real REQUEST_DELAY = 1.5 * HCLK_PERIOD;
  localparam int CLEAR_EDGES = 3;
  localparam int SET_EDGES = 2;

  // Waits for the falling clk edge whose beat is taken the given number of
  // cycles before the edge that first samples a request raised at
  // request_time. The sweeps place their beats this way, so that each offset
  // moves a beat by exactly one cycle at any clock ratio.
  task automatic wait_before_sample(input realtime request_time, input int edges);
    realtime start;
    start = request_time - (edges + 0.5) * clk_period;
    if (start < $realtime)
      fail($sformatf("a beat placed %0d clk cycles before a request sample falls %0.3f ns in the past",
                     edges, $realtime - start));
    else
      #(start - $realtime);
    @(negedge clk);
  endtask

  // parity of the clk edge that first samples a request raised at request_time
  function automatic bit sample_parity(input realtime request_time);
    longint edges;
    edges = longint'(cycle) + longint'($floor((request_time - clk_rise) / clk_period)) + 1;
    return edges[0];
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic load_cases(input string name);
    case_name = name;
    case_directory = {case_root, "/", name};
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
    $readmemh({case_directory, "/status.hex"}, status_words);
    status_count = 0;
    while (status_count < 256 && status_words[status_count][31] === 1'b0) status_count++;
    if (status_count == 0 || status_count == 256)
      fail({case_directory, "/status.hex: no flags or no end marker"});
    source.load({case_directory, "/stream.hex"});
    sink.load({case_directory, "/expect.hex"});
    if (summary[0] !== sink.count)
      fail($sformatf("summary.hex gives %0d voxel beats, expect.hex holds %0d", summary[0], sink.count));
    if (summary[5] !== source.event_count)
      fail($sformatf("summary.hex gives %0d events, stream.hex marks %0d", summary[5], source.event_count));
    $display("run %s%s: %0d configuration writes, %0d stream beats, %0d voxel beats, %0d events",
             test, (name == test) ? "" : {", case ", name}, config_count, source.count, sink.count,
             source.event_count);
    if (source.event_count > 0 && name != "reset_compute" && name != "saturated" && name != "enable_restart"
        && name != "reset_in_packet" && config_count == config_end)
      $display("event markers are played through in this run");
  endtask

  function automatic real watchdog_limit();
    real cycles;
    cycles = 40000.0 + 3.0 * source.count + source.idle_total + 4.0 * sink.count + summary[4] / 2.0
             + 8000.0 * source.event_count;
    if (case_name == "ahb" || case_name == "reset_compute" || case_name == "reset_fabric") cycles += 60000.0;
    if (case_name == "saturated") cycles += 200000.0;
    return cycles * ((clk_period > 1.0) ? clk_period : 1.0);
  endfunction

  function automatic int error_total();
    return errors + ahb.errors + source.errors + sink.errors + sink.mismatches + rules.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = error_total();
    if (sink.mismatches > 0) $display("%0d voxel beats differ from expect.hex", sink.mismatches);
    if (sink.beyond > 0) $display("%0d voxel beats beyond those of expect.hex", sink.beyond);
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
    expected = IDLE | (status_words[0] & FLAGS);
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
    ahb.write_expect(IRQ_ENABLE, FLAGS, OKAY);
    ahb.read_expect(IRQ_ENABLE, FLAGS, OKAY);
    wait_hclk(6);
    if (irq !== (status[2:0] != 3'b000)) fail($sformatf("irq %b with STATUS 0x%08h and IRQ_ENABLE 7", irq, status));
    ahb.write_expect(STATUS, FLAGS, OKAY);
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
    for (int enable = 0; enable < 8; enable++) begin
      ahb.write_expect(IRQ_ENABLE, 32'(enable), OKAY);
      wait_hclk(6);
      if (irq !== ((status[2:0] & 3'(enable)) != 3'b000))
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
    localparam int FIRST_END = 10;
    logic [31:0] status;
    bit final_flag [0:OFFSETS-1];
    bit dipped [0:OFFSETS-1];
    int response;
    logic [31:0] read_data;
    int low_edges;
    int first_set;
    int last_clear;
    int write_delay;
    realtime request_time;

    // The first packet end is taken FIRST_END clk cycles before the edge that
    // samples the clearing write's request.
    write_delay = int'($ceil(((FIRST_END + 0.5) * clk_period - REQUEST_DELAY) / HCLK_PERIOD));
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
      request_time = $realtime + write_delay * HCLK_PERIOD + REQUEST_DELAY;
      fork
        begin
          wait_hclk(write_delay);
          ahb.transfer(1'b1, STATUS, 3'd2, PACKET_ERROR, 1'b1, response, read_data);
        end
        begin
          wait_before_sample(request_time, FIRST_END - offset);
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

    // The first packet end that leaves the flag set lands in the cycle of the clear, where the set
    // wins, so irq must not fall there.
    if (first_set >= 0 && dipped[first_set])
      fail($sformatf("offset %0d: irq fell although the flag was set in the cycle of its clear", first_set));
    $display("clear against set: flag stays set from offset %0d on, irq %s there", first_set,
             (first_set >= 0 && dipped[first_set]) ? "fell" : "stayed high");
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
  // At a clock ratio that is not whole, a time counted from an hclk edge can
  // fall on a rising clk edge, where a change of rst_n would race the edge. The
  // change then moves a tenth of a clk period later.
  task automatic step_off_clk_edge();
    realtime since;
    since = $realtime - clk_rise;
    if (since < 0.001 || clk_period - since < 0.001) #(0.1 * clk_period);
  endtask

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
        step_off_clk_edge();
        rst_n = 1'b0;
        asserted_at = $realtime;
        if (length < HCLK_PERIOD) begin
          #(length);
          step_off_clk_edge();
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

  // scripted events of the saturated run, from stream.hex bits 140:137
  localparam int CLEAR = 2;
  localparam int INTERRUPT = 3;
  localparam int RACE = 4;
  localparam int FABRIC_RESET = 5;
  localparam int COMPUTE_RESET = 6;
  localparam int WATCH = 7;

  localparam int RACE_OFFSETS = 12;
  localparam int PARITY_SEARCH = 16;
  localparam logic [2:0] ENABLE_CYCLE [0:3] = '{3'h4, 3'h0, 3'h3, 3'h7};

  int marker = 0;
  int clears = 0;
  logic [2:0] irq_enable_value = 3'h0;
  bit watching = 1'b0;
  bit fabric_busy = 1'b0;
  logic [31:0] watch_flags;
  logic [31:0] fabric_flags;

  task automatic expect_flags(input string where, input logic [31:0] status, input logic [31:0] flags);
    if (status[2:0] !== flags[2:0])
      fail($sformatf("%s: STATUS 0x%08h, expected flags %03b", where, status, flags[2:0]));
  endtask

  task automatic expect_irq(input string where, input logic [31:0] flags);
    wait_hclk(6);
    if (irq !== ((flags[2:0] & irq_enable_value) != 3'b000))
      fail($sformatf("%s: irq %b with flags %03b and IRQ_ENABLE %0d", where, irq, flags[2:0], irq_enable_value));
  endtask

  task automatic set_irq_enable(input logic [2:0] value);
    ahb.write_expect(IRQ_ENABLE, 32'(value), OKAY);
    irq_enable_value = value;
  endtask

  // writing zero keeps the flags, and each flag is cleared by its own bit
  task automatic clear_flags(input string where, input logic [31:0] flags);
    logic [31:0] status;
    ahb.write_expect(STATUS, 32'h0, OKAY);
    ahb.read(STATUS, status);
    expect_flags({where, ", after a write of 0"}, status, flags);
    ahb.write_expect(STATUS, SATURATED, OKAY);
    if (ahb.completion_irq !== ((flags[1:0] & irq_enable_value[1:0]) != 2'b00))
      fail($sformatf("%s: irq %b when the write that cleared SATURATED completed", where, ahb.completion_irq));
    ahb.read(STATUS, status);
    expect_flags({where, ", after a write of SATURATED"}, status, flags & ~SATURATED);
    ahb.write_expect(STATUS, FLAGS, OKAY);
    if (ahb.completion_irq !== 1'b0) fail({where, ": irq high when the write that cleared every flag completed"});
    ahb.read(STATUS, status);
    expect_flags({where, ", after a write of 7"}, status, 32'h0);
  endtask

  task automatic interrupt_sweep(input logic [31:0] flags);
    for (int enable = 0; enable < 8; enable++) begin
      set_irq_enable(3'(enable));
      ahb.read_expect(IRQ_ENABLE, 32'(enable), OKAY);
      expect_irq($sformatf("IRQ_ENABLE %0d", enable), flags);
    end
  endtask

  // The race view saturates an early column, which sets the flag before the
  // write, and the column whose sum lands lead cycles after the view's first
  // beat. The first beat is taken one clk cycle later at each offset against
  // the edge that samples the write's request, but the walk starts a column
  // only on an even count, so the sum moves two cycles at every second offset.
  // Every write of a half is sampled on an edge of one parity, and the second
  // half on the other, so that together they put the sum on every cycle
  // around the clear. The write takes a later hclk edge where the parity needs
  // it. At a whole even ratio all hclk edges give one parity, and the stretch
  // of one hclk cycle by a clk period between the halves changes it.
  task automatic saturation_race(input int lead);
    logic [31:0] status;
    logic [31:0] read_data;
    int response;
    int first_beat;
    int earliest;
    int write_delay;
    bit first_parity;
    realtime request_time;
    bit final_flag [0:RACE_OFFSETS-1];
    int first_set;
    int last_clear;

    set_irq_enable(SATURATED[2:0]);

    // cycles from the first beat at offset 0 to the request sample
    first_beat = lead + SET_EDGES - CLEAR_EDGES + RACE_OFFSETS / 2 - 1;
    earliest = int'($ceil(((first_beat + 0.5) * clk_period - REQUEST_DELAY) / HCLK_PERIOD));
    for (int half = 0; half < 2; half++) begin
      if (half == 1) begin
        @(posedge hclk);
        hclk_stretch = clk_period;
        wait_hclk(2);
      end
      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
        wait_idle(status);
        @(negedge hclk);
        write_delay = earliest;
        request_time = $realtime + write_delay * HCLK_PERIOD + REQUEST_DELAY;
        if (half == 0 && offset == 0) first_parity = sample_parity(request_time);
        while (sample_parity(request_time) != (first_parity ^ half[0])
               && write_delay < earliest + PARITY_SEARCH) begin
          write_delay++;
          request_time += HCLK_PERIOD;
        end
        if (sample_parity(request_time) != (first_parity ^ half[0]))
          fail($sformatf("race %0d.%0d: no hclk edge in %0d has its request sampled on the wanted clk parity",
                         half, offset, PARITY_SEARCH));
        fork
          begin
            wait_hclk(write_delay);
            if (irq !== 1'b1) fail($sformatf("race %0d.%0d: irq low before the clearing write", half, offset));
            ahb.transfer(1'b1, STATUS, 3'd2, SATURATED, 1'b1, response, read_data);
          end
          begin
            wait_before_sample(request_time, first_beat - offset);
            source.play_packet();
          end
        join
        if (response != OKAY)
          fail($sformatf("race %0d.%0d: clearing write %s", half, offset, ahb.response_name(response)));
        wait_hclk(8);
        ahb.read(STATUS, status);
        final_flag[offset] = status[2];
        wait_hclk(4);
        if (irq !== status[2]) fail($sformatf("race %0d.%0d: irq %b with SATURATED %b", half, offset, irq, status[2]));
      end

      // cleared early, set late, and a single change between
      first_set = -1;
      last_clear = -1;
      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
        if (final_flag[offset] && first_set < 0) first_set = offset;
        if (!final_flag[offset]) last_clear = offset;
      end
      if (first_set < 0 || last_clear < 0 || last_clear > first_set)
        fail($sformatf("race %0d: SATURATED not cleared early and set late (first set %0d, last clear %0d)",
                       half, first_set, last_clear));
      $display("race %0d: SATURATED stays set from offset %0d of %0d on", half, first_set, RACE_OFFSETS);
    end
    if (source.words[source.position][141] !== 1'b1)
      fail("race: the plays of the race view do not end at the next event");
  endtask

  // hresetn in the walk of a view, then a read at once
  task automatic saturated_fabric_reset(input logic [31:0] flags);
    logic [31:0] status;
    logic [31:0] read_data;
    int response;
    set_irq_enable(3'h7);
    fabric_flags = flags;
    fabric_busy = 1'b1;
    fork
      begin
        wait_clk(600);
        @(negedge hclk);
        #0.3;
        hresetn = 1'b0;
        #9.1;
        hresetn = 1'b1;
        ahb.transfer(1'b0, STATUS, 3'd2, 32'h0, 1'b1, response, status);
        if (response != OKAY) fail($sformatf("first read after hresetn: %s", ahb.response_name(response)));
        if (status[8] !== 1'b0 || status[9] !== 1'b1)
          fail($sformatf("STATUS 0x%08h after hresetn, expected a view walked in an open tile", status));
        expect_flags("after hresetn", status, fabric_flags);
        ahb.read_expect(IRQ_ENABLE, 32'h7, OKAY);
        expect_irq("after hresetn", fabric_flags);
        fabric_busy = 1'b0;
      end
    join_none
  endtask

  // rst_n in the walk of a tile's first view, with SATURATED and its enable set
  task automatic saturated_compute_reset(input logic [31:0] flags);
    logic [31:0] status;
    int waited;
    waited = 0;
    while (sink.tiles_received < source.last_headers && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    wait_clk(150);
    set_irq_enable(3'h7);
    ahb.read(STATUS, status);
    if (status[8] !== 1'b0) fail($sformatf("STATUS 0x%08h before rst_n, expected a view walked", status));
    expect_flags("before rst_n", status, flags);
    expect_irq("before rst_n", flags);

    source.hold_marker();
    #(0.3 * clk_period);
    rst_n = 1'b0;
    wait_hclk(4);
    ahb.read_expect(STATUS, 32'h0, ERROR);
    source.withdraw();
    release_compute_reset();
    wait_hclk(8);
    ahb.read_expect(STATUS, IDLE, OKAY);
    ahb.read_expect(IRQ_ENABLE, 32'h0, OKAY);
    irq_enable_value = 3'h0;
    if (irq !== 1'b0) fail("irq high after rst_n");
    apply_config();
    irq_enable_value = config_value(IRQ_ENABLE, 32'h0);
  endtask

  // every STATUS read that shows the tile's TILE_DONE shows its SATURATED too
  task automatic saturated_watch(input logic [31:0] flags);
    set_irq_enable(3'h7);
    watch_flags = flags;
    watching = 1'b1;
    fork
      begin
        logic [31:0] status;
        int reads;
        bit done;
        reads = 0;
        done = 1'b0;
        while (!done && reads < 20000) begin
          ahb.read(STATUS, status);
          reads++;
          done = status[0];
          if (done) expect_flags("STATUS with TILE_DONE", status, watch_flags);
          else if (!watch_flags[2] && status[2]) fail($sformatf("STATUS 0x%08h in a tile without saturation", status));
        end
        if (!done) fail("no TILE_DONE in 20000 reads of STATUS");
        $display("watch: TILE_DONE in STATUS read %0d, flags %03b", reads, status[2:0]);
        watching = 1'b0;
      end
    join_none
  endtask

  task automatic scripted_event(input int action);
    logic [31:0] status;
    logic [31:0] flags;
    string where;
    int position;
    wait (!watching && !fabric_busy);
    position = source.position;
    marker++;
    flags = status_words[marker] & FLAGS;
    where = $sformatf("event %0d", marker);
    if (action == COMPUTE_RESET) begin
      saturated_compute_reset(flags);
    end else begin
      wait_idle(status);
      expect_flags(where, status, flags);
      expect_irq(where, flags);
      case (action)
        CLEAR: begin
          clear_flags(where, flags);
          set_irq_enable(ENABLE_CYCLE[clears % 4]);
          clears++;
        end
        INTERRUPT: begin
          interrupt_sweep(flags);
          clear_flags(where, flags);
          set_irq_enable(ENABLE_CYCLE[0]);
          clears = 1;
        end
        RACE: saturation_race(int'(status_words[marker][30:16]));
        FABRIC_RESET: saturated_fabric_reset(flags);
        WATCH: begin
          clear_flags(where, flags);
          saturated_watch(32'(status_words[marker][6:4]));
        end
        default: fail($sformatf("%s: unknown scripted event %0d", where, action));
      endcase
    end
    source.released_event = position;
  endtask

  task automatic run_saturated();
    bit stopped;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 2;
    sink.set_back_pressure(seed);
    apply_config();
    check_config();
    irq_enable_value = config_value(IRQ_ENABLE, 32'h0);
    forever begin
      source.play(1'b1, stopped);
      if (!stopped) break;
      scripted_event(int'(source.words[source.position][140:137]));
    end
    wait (!watching && !fabric_busy);
    if (marker != status_count - 1)
      fail($sformatf("%0d scripted events played, status.hex gives %0d", marker, status_count - 1));
    wait_for_voxels();
    $display("m_vox_tready held a beat back in %0d cycles", sink.stall_cycles);
    check_end_state();
    check_interrupt();
  endtask

  task automatic expect_status(input string where, input logic [31:0] expected);
    logic [31:0] status;
    ahb.read(STATUS, status);
    if (status !== expected) fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", where, status, expected));
  endtask

  task automatic wait_for_waiting_beat(input string where);
    int waited;
    waited = 0;
    while (m_vox_tvalid !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (m_vox_tvalid !== 1'b1) fail($sformatf("%s: no voxel beat offered in 4000 cycles", where));
    wait_clk(50);
  endtask

  // Tile B is opened while the drain of tile A waits, so TILE_OPEN stays set
  // after tile A has drained.
  task automatic run_tile_open_drain();
    bit stopped;
    sink.limit_ready(0);
    apply_config();
    check_config();
    source.play(1'b0, stopped);
    wait_for_waiting_beat("tile A");
    expect_status("tile A waiting to drain, tile B committed", TILE_OPEN);

    sink.limit_ready(DRAIN_BEATS);
    while (sink.received < DRAIN_BEATS) @(negedge clk);
    $display("tile A drained at cycle %0d, m_vox_tready low again", sink.last_cycle);
    wait_clk(100);
    expect_status("100 cycles after the drain of tile A", TILE_OPEN | TILE_DONE);
    wait_for_waiting_beat("tile B");
    expect_status("tile B waiting to drain", TILE_OPEN | TILE_DONE);

    sink.limit_ready(-1);
    wait_for_voxels();
    check_end_state();
    check_interrupt();
  endtask

  // scripted events of enable_restart and reset_in_packet
  localparam int RESTART = 8;
  localparam int CHECKPOINT = 9;
  localparam int RESET_IN_PACKET = 10;
  localparam int SYSTEM_RESET = 11;

  // CTRL cleared and set again while the source holds back a used packet
  task automatic restart_event();
    logic [31:0] status;
    wait_clk(20);
    ahb.read(STATUS, status);
    if (status[9] !== 1'b1)
      fail($sformatf("event %0d: STATUS 0x%08h before CTRL is cleared, expected TILE_OPEN", marker, status));
    ahb.write_expect(CTRL, 32'h0, OKAY);
    ahb.write_expect(CTRL, 32'h1, OKAY);
    $display("event %0d: CTRL written 0 and 1 by cycle %0d, before stream beat %0d", marker, cycle,
             source.position);
  endtask

  // A packet that the slice takes by mistake is walked and drained well
  // within the 3,000 cycles of the wait. The counts are compared as steps from
  // the last checkpoint, so that each part of the stream is judged alone.
  localparam int CHECKPOINT_CYCLES = 3000;
  int checkpoint_beats = 0;
  int checkpoints_left = 0;
  bit drain_reported = 1'b0;
  logic [31:0] checkpoint_views = '0;
  logic [31:0] checkpoint_tiles = '0;
  logic [31:0] model_views = '0;

  task automatic checkpoint_event();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] views;
    logic [31:0] tiles;
    wait_clk(CHECKPOINT_CYCLES);
    wait_idle(status);
    expected = IDLE | (status_words[marker] & FLAGS);
    if (status !== expected)
      fail($sformatf("event %0d: STATUS 0x%08h, expected 0x%08h", marker, status, expected));
    if (sink.received != checkpoint_beats)
      fail($sformatf("event %0d: %0d voxel beats taken since the last checkpoint, expected none", marker,
                     sink.received - checkpoint_beats));
    ahb.read(VIEW_COUNT, views);
    if (views - checkpoint_views !== 32'(status_words[marker][30:16]) - model_views)
      fail($sformatf("event %0d: VIEW_COUNT %0d, up %0d since the last checkpoint, expected up %0d", marker, views,
                     views - checkpoint_views, 32'(status_words[marker][30:16]) - model_views));
    ahb.read(TILE_COUNT, tiles);
    if (tiles !== checkpoint_tiles)
      fail($sformatf("event %0d: TILE_COUNT %0d, up %0d since the last checkpoint, expected no change", marker, tiles,
                     tiles - checkpoint_tiles));
    ahb.write_expect(STATUS, FLAGS, OKAY);
    checkpoints_left--;
    drain_reported = 1'b0;
    checkpoint_beats = sink.received;
    checkpoint_views = views;
    checkpoint_tiles = tiles;
    model_views = 32'(status_words[marker][30:16]);
  endtask

  // No tile drains before the last checkpoint. The beat is seen at the falling
  // edge, before the sink compares it, so that Verilator stops here first.
  always @(negedge clk) begin
    if (checkpoints_left > 0 && rst_n === 1'b1 && m_vox_tvalid === 1'b1 && !drain_reported) begin
      drain_reported = 1'b1;
      fail($sformatf("voxel beat offered at cycle %0d, before a checkpoint where no tile may have drained", cycle));
    end
  end

  // rst_n, or rst_n and hresetn together, for 3 ns while the source pauses,
  // then the configuration once the port answers with OKAY
  task automatic reset_in_packet_event(input bit system);
    logic [31:0] status;
    int response;
    int polls;
    string resets;
    wait_clk(10);
    if (system) begin
      @(negedge hclk);
      #0.3;
      step_off_clk_edge();
      resets = "rst_n and hresetn";
    end else begin
      #(0.3 * clk_period);
      resets = "rst_n";
    end
    rst_n = 1'b0;
    if (system) hresetn = 1'b0;
    $display("event %0d: %s asserted at cycle %0d, before stream beat %0d", marker, resets, cycle,
             source.position);
    #3.0;
    step_off_clk_edge();
    rst_n = 1'b1;
    if (system) hresetn = 1'b1;
    polls = 0;
    do begin
      ahb.transfer(1'b0, STATUS, 3'd2, 32'h0, 1'b0, response, status);
      polls++;
    end while (response != OKAY && polls < 64);
    if (response != OKAY) fail($sformatf("event %0d: STATUS still %s after %0d reads", marker,
                                         ahb.response_name(response), polls));
    else if (status !== IDLE) fail($sformatf("event %0d: STATUS 0x%08h after the reset, expected 0x%08h", marker,
                                             status, IDLE));
    apply_config();
    checkpoint_views = '0;
    checkpoint_tiles = '0;
    model_views = '0;
    $display("event %0d: configured again at cycle %0d after %0d reads of STATUS", marker, cycle, polls);
  endtask

  // The packets after the last checkpoint are walked and drained within the
  // checkpoint's wait, so a tile that the slice loses fails here and not at
  // the watchdog.
  task automatic wait_for_last_tiles();
    int waited;
    waited = 0;
    while (sink.received < sink.count && waited < CHECKPOINT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (sink.received < sink.count)
      fail($sformatf("%0d of %0d voxel beats taken %0d cycles after the last stream beat", sink.received,
                     sink.count, CHECKPOINT_CYCLES));
    wait_clk(2000);
  endtask

  task automatic run_scripted();
    bit stopped;
    int action;
    for (int i = 0; i < source.count; i++)
      if (source.words[i][141] === 1'b1 && int'(source.words[i][140:137]) == CHECKPOINT) checkpoints_left++;
    apply_config();
    check_config();
    forever begin
      source.play(1'b1, stopped);
      if (!stopped) break;
      marker++;
      action = int'(source.words[source.position][140:137]);
      case (action)
        RESTART: restart_event();
        CHECKPOINT: checkpoint_event();
        RESET_IN_PACKET: reset_in_packet_event(1'b0);
        SYSTEM_RESET: reset_in_packet_event(1'b1);
        default: fail($sformatf("event %0d: unknown scripted event %0d", marker, action));
      endcase
      source.release_marker();
    end
    if (marker != status_count - 1)
      fail($sformatf("%0d scripted events played, status.hex gives %0d", marker, status_count - 1));
    wait_for_last_tiles();
    check_end_state();
    check_interrupt();
  endtask

  // compute reset between the two cases of a run
  task automatic next_case(input string name);
    $display("run %s: case %s ends with %0d errors, case %s follows", test, case_name, error_total(), name);
    @(negedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    wait_hclk(4);
    ahb.read_expect(CTRL, 32'h0, ERROR);
    release_compute_reset();
    wait_hclk(8);
    ahb.read_expect(STATUS, IDLE, OKAY);
    ahb.read_expect(IRQ_ENABLE, 32'h0, OKAY);
    ahb.read_expect(VIEW_COUNT, 32'h0, OKAY);
    ahb.read_expect(TILE_COUNT, 32'h0, OKAY);
    if (irq !== 1'b0) fail("irq high after rst_n");
    load_cases(name);
    deadline = $ceil($realtime + watchdog_limit());
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    load_cases(test);

    // The deadline is a whole ns, so no wait rounds to zero.
    deadline = $ceil(watchdog_limit());
    fork
      begin
        while ($realtime < deadline) #(deadline - $realtime);
        fail($sformatf("watchdog: run %s, case %s, still going after %0.0f ns", test, case_name, $realtime));
        finish_run();
      end
    join_none

    power_up();
    case (test)
      "workload", "conflict", "edges", "saturate", "twotiles", "pause": run_plain(1'b0);
      "gaps": begin
        run_plain(1'b1);
        next_case("tile_open_drain");
        run_tile_open_drain();
      end
      "malformed": begin
        run_plain(1'b0);
        next_case("enable_restart");
        run_scripted();
      end
      "ahb": run_ahb();
      "reset_compute": begin
        run_reset_compute();
        next_case("reset_in_packet");
        run_scripted();
      end
      "reset_fabric": run_reset_fabric();
      "saturated": run_saturated();
      "tile_open_drain": run_tile_open_drain();
      "enable_restart", "reset_in_packet": run_scripted();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end
endmodule
