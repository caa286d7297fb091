module bp_xbar #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [LANES-1:0] request_valid,
  input  logic [LANES-1:0][2:0] request_bank,
  input  logic [LANES-1:0][7:0] request_address,
  input  logic [7:0] bank_priority,

  output logic [7:0] bank_requested,
  output logic [7:0] bank_read_enable,
  output logic [7:0][7:0] bank_read_address,
  input  logic [7:0][63:0] bank_read_data,

  output logic stall,
  output logic [LANES-1:0][63:0] lane_word
);

  logic [LANES-1:0] served;
  logic [LANES-1:0] active;
  logic [LANES-1:0] serve;

  assign active = request_valid & ~served;

  // the lowest active lane of a bank wins it, and every lane that asks for
  // the same word is served in the same read.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic found;
      logic same_word;
      found = 1'b0;
      same_word = 1'b1;
      for (int i = 0; i < l; i++)
        if (!found && active[i] && request_bank[i] == request_bank[l]) begin
          found = 1'b1;
          same_word = request_address[i] == request_address[l];
        end
      serve[l] = active[l] && same_word && !bank_priority[request_bank[l]];
    end
  end

  assign stall = |(active & ~serve);

  // bank requests
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_requested[b] = 1'b0;
      bank_read_address[b] = '0;
      for (int l = LANES - 1; l >= 0; l--)
        if (active[l] && request_bank[l] == 3'(b)) begin
          bank_requested[b] = 1'b1;
          bank_read_address[b] = request_address[l];
        end
      bank_read_enable[b] = bank_requested[b] && !bank_priority[b];
    end
  end

  // served mask and landing words
  logic [LANES-1:0] landing;
  logic [LANES-1:0][2:0] landing_bank;
  logic advanced;
  logic [LANES-1:0] moved;

  always_ff @(posedge clk)
    if (!rst_n) begin
      served <= '0;
      landing <= '0;
      advanced <= 1'b0;
      moved <= '0;
    end
    else begin
      served <= stall ? (served | serve) : '0;
      landing <= serve;
      advanced <= !stall;
      moved <= stall ? '0 : request_valid;
    end

  always_ff @(posedge clk)
    landing_bank <= request_bank;

  // words land one cycle after their read. A word read while its request was
  // still stalled in the request stage waits in early_word. The word of a
  // request that has just left that stage is copied into frozen_word, which
  // keeps it while a new stall holds the pipeline. Neither entry is clocked
  // through the stall.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic frozen_clk;
    logic early_clk;
    logic [63:0] bus_word;
    logic [63:0] fresh_word;
    logic [63:0] early_word;
    logic [63:0] frozen_word;

    bp_clock_gate u_frozen_gate (
      .clk(clk),
      .enable(moved[l] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(frozen_clk)
    );

    bp_clock_gate u_early_gate (
      .clk(clk),
      .enable((landing[l] & !advanced) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(early_clk)
    );

    assign bus_word = bank_read_data[landing_bank[l]];
    assign fresh_word = landing[l] ? bus_word : early_word;

    always_ff @(posedge early_clk)
      early_word <= bus_word;

    always_ff @(posedge frozen_clk)
      frozen_word <= fresh_word;

    assign lane_word[l] = advanced ? fresh_word : frozen_word;

    // a word is taken from the bus only in the cycle after its bank was read
    landed_word_read: assert property (@(posedge clk) disable iff (!rst_n)
      landing[l] |-> $past(bank_read_enable[request_bank[l]]));
  end

endmodule
