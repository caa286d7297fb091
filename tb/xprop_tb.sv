module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int CONFLICT_NUMBER = 20;
  localparam int CONFLICT_TIMEOUT = 20000;
  localparam int DEPTH = 4096;
  localparam int OKAY = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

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

  // resets and stream inputs start unknown, like every register of the slice
  logic rst_n;
  logic hresetn;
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

  // control outputs are checked on their own clock from SETTLE_CYCLES after
  // their domain's reset is released
  bit check_compute = 1'b0;
  bit check_fabric = 1'b0;
  string phase = "power-up";
  int unknown_count [8];
  string unknown_first [8];
  string output_name [8] = '{"s_proj_tready", "m_vox_tvalid", "m_vox_tlast", "s_ahb_hreadyout", "s_ahb_hresp",
                             "irq", "status_saturated", "irq_enable_saturated"};

  task automatic note_unknown(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0)
        unknown_first[index] = $sformatf("%b at %0.3f ns (%s)", value, $realtime, phase);
      unknown_count[index]++;
    end
  endtask

  int compute_edges = 0;
  int fabric_edges = 0;

  always @(posedge clk)
    if (check_compute) begin
      compute_edges++;
      note_unknown(0, s_proj_tready);
      note_unknown(1, m_vox_tvalid);
      note_unknown(2, m_vox_tlast);
    end

  always @(posedge hclk)
    if (check_fabric) begin
      fabric_edges++;
      note_unknown(3, s_ahb_hreadyout);
      note_unknown(4, s_ahb_hresp);
      note_unknown(5, irq);
    end

  // stream of the conflict case
  logic [143:0] words [0:DEPTH-1];
  int count;
  int taken = 0;
  bit streaming = 1'b0;

  always @(posedge clk)
    if (s_proj_tvalid === 1'b1 && s_proj_tready === 1'b1) taken <= taken + 1;

  initial begin : stream
    int target;
    s_proj_tvalid = 1'bx;
    s_proj_tdata = 'x;
    s_proj_tlast = 1'bx;
    #0.1;
    s_proj_tvalid = 1'b0;
    wait (streaming);
    @(negedge clk);
    for (int beat = 0; beat < count && streaming; beat++) begin
      repeat (int'(words[beat][135:128])) @(negedge clk);
      target = taken + 1;
      s_proj_tdata = words[beat][127:0];
      s_proj_tlast = words[beat][136];
      s_proj_tvalid = 1'b1;
      do @(negedge clk); while (taken != target && streaming);
      s_proj_tvalid = 1'b0;
    end
  end

  // STATUS.SATURATED and its enable, read through the port
  task automatic read_saturated();
    logic [31:0] status;
    logic [31:0] enable;
    ahb.read(12'h004, status);
    ahb.read(12'h008, enable);
    note_unknown(6, status[2]);
    note_unknown(7, enable[2]);
    if (status[2] === 1'b1 || enable[2] === 1'b1) begin
      $error("SATURATED or its enable set after reset (STATUS 0x%08h, IRQ_ENABLE 0x%08h)", status, enable);
      ahb.errors++;
    end
  endtask

  task automatic release_compute();
    @(negedge clk);
    #(0.3 * CLK_PERIOD);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    #0.01;
    check_compute = 1'b1;
  endtask

  initial begin : main
    string cases;
    logic [63:0] config_words [0:255];
    int errors;
    int waited;
    int conflicts;

    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/conflict";
    $readmemh({cases, "/config.hex"}, config_words);
    $readmemh({cases, "/stream.hex"}, words);
    count = 0;
    while (count < DEPTH && words[count][143] !== 1'b1) count++;
    errors = 0;

    // power-up from unknown state
    m_vox_tready = 1'b0;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    #0.3;
    hresetn = 1'b1;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge hclk);
        #0.01;
        check_fabric = 1'b1;
      end
      begin
        repeat (3) @(negedge clk);
        release_compute();
      end
    join
    repeat (IDLE_CYCLES) @(negedge clk);
    read_saturated();

    // compute reset asserted in the middle of a bank conflict
    phase = "configuration";
    for (int i = 0; i < 256 && config_words[i][63] !== 1'b1; i++)
      ahb.write_expect(config_words[i][43:32], config_words[i][31:0], OKAY);
    ahb.write_expect(12'h008, 32'h7, OKAY);
    phase = "conflict stream";
    m_vox_tready = 1'b1;
    streaming = 1'b1;

    // a conflict is a stall cycle in which the loader holds no bank
    waited = 0;
    conflicts = 0;
    while (conflicts < CONFLICT_NUMBER && waited < CONFLICT_TIMEOUT) begin
      @(negedge clk);
      waited++;
      if (dut.stall === 1'b1 && dut.bank_priority === '0) conflicts++;
    end
    if (conflicts < CONFLICT_NUMBER) begin
      $error("%0d bank conflicts in %0d cycles, %0d wanted before the reset", conflicts, waited, CONFLICT_NUMBER);
      errors++;
    end
    #(0.1 * CLK_PERIOD);
    check_compute = 1'b0;
    rst_n = 1'b0;
    streaming = 1'b0;
    $display("rst_n asserted at %0.3f ns in conflict %0d, after %0d stream beats", $realtime, conflicts, taken);
    phase = "reset in a conflict";
    m_vox_tready = 1'b0;
    repeat (8) @(negedge clk);
    release_compute();
    phase = "idle after the reset";
    repeat (IDLE_CYCLES) @(negedge clk);
    read_saturated();

    // verdict
    $display("outputs checked at %0d clk and %0d hclk edges", compute_edges, fabric_edges);
    for (int index = 0; index < 8; index++) begin
      if (unknown_count[index] > 0) begin
        $error("%s unknown at %0d edges, first %s", output_name[index], unknown_count[index], unknown_first[index]);
        errors++;
      end
    end
    errors += ahb.errors;
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end
endmodule
