module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam real PERIOD = 10.0;
  localparam int EXTRA_BITS = 100;
  localparam int REPORTED_MISMATCHES = 5;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  // both clocks of the shift mode, in phase
  always #(PERIOD / 2.0) begin
    clk = ~clk;
    hclk = ~hclk;
  end

  // device under test, in shift mode with its functional inputs quiet
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic s_proj_tvalid = 1'b0;
  logic s_proj_tready;
  logic [127:0] s_proj_tdata = '0;
  logic s_proj_tlast = 1'b0;
  logic m_vox_tvalid;
  logic m_vox_tready = 1'b0;
  logic [127:0] m_vox_tdata;
  logic m_vox_tlast;
  logic s_ahb_hsel = 1'b0;
  logic [11:0] s_ahb_haddr = '0;
  logic [1:0] s_ahb_htrans = '0;
  logic s_ahb_hwrite = 1'b0;
  logic [2:0] s_ahb_hsize = 3'd2;
  logic [31:0] s_ahb_hwdata = '0;
  logic s_ahb_hready = 1'b1;
  logic [31:0] s_ahb_hrdata;
  logic s_ahb_hreadyout;
  logic s_ahb_hresp;
  logic irq;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  bp_slice dut (.*);

  // chain lengths, traced from the netlist by the runner
  int length [CHAINS];
  int longest = 0;
  int pattern_bits;
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int errors = 0;

  // one xorshift generator a chain
  logic [31:0] state [CHAINS];

  function automatic bit next_bit(input int chain);
    logic [31:0] x;
    x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[31];
  endfunction

  initial begin : main
    int seed;
    int total_cycles;
    int position;
    bit expected;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $error("no length given for chain %0d", chain);
        errors++;
        length[chain] = 0;
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain + 1);
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    pattern_bits = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
        pattern[chain].push_back(next_bit(chain));
    total_cycles = longest + pattern_bits;
    $display("shifting %0d bits through %0d chains, the longest of %0d flops", pattern_bits, CHAINS, longest);

    // Inputs change and outputs are read at falling edges. At falling edge n
    // scan_out carries the bit that went in at falling edge n - length.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain];
        if (length[chain] > 0 && position >= 0 && position < pattern_bits) begin
          expected = pattern[chain][position];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORTED_MISMATCHES)
              $display("chain %0d, bit %0d: scan_out %b, expected %b", chain, position, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = (cycle < pattern_bits) ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] != pattern_bits) errors++;
    end
    if (errors == 0) $display("SCAN PASS");
    else begin
      $error("%0d chains failed", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end
endmodule
