module bp_reciprocal (
  input  logic [6:0] stage_clk,
  input  logic [18:0] distance,
  output logic [19:0] reciprocal
);

  // floor(2^35 / distance) for distance in [2^16, 2^19 - 1] by restoring
  // division, three quotient bits a stage. The partial remainder stays below
  // the divisor, so it fits 19 bits, and bit 19 of the 20-bit difference is
  // the borrow.

  localparam int STAGES = 7;
  localparam int STEPS = 3;

  function automatic logic [19:0] divide_step(input logic [18:0] remainder, input logic [18:0] divisor);
    logic [19:0] doubled;
    logic [19:0] difference;
    doubled = {remainder, 1'b0};
    difference = doubled - {1'b0, divisor};
    if (!difference[19])
      divide_step = {1'b1, difference[18:0]};
    else
      divide_step = {1'b0, doubled[18:0]};
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    localparam int FIRST_BIT = 19 - STEPS * stage;
    localparam int LAST_BIT = (FIRST_BIT - STEPS + 1 < 0) ? 0 : FIRST_BIT - STEPS + 1;

    logic [18:0] remainder_in;
    logic [18:0] divisor_in;
    logic [18:0] remainder_out;
    logic [FIRST_BIT:LAST_BIT] bits;

    if (stage == 0) begin : gen_head
      // 2^35 brings in 2^15 ahead of the first quotient bit
      assign remainder_in = 19'd32768;
      assign divisor_in = distance;
    end else begin : gen_body
      assign remainder_in = gen_stage[stage-1].gen_register.remainder_q;
      assign divisor_in = gen_stage[stage-1].gen_register.divisor_q;
    end

    always_comb begin
      logic [19:0] result;
      remainder_out = remainder_in;
      for (int bit_index = FIRST_BIT; bit_index >= LAST_BIT; bit_index--) begin
        result = divide_step(remainder_out, divisor_in);
        bits[bit_index] = result[19];
        remainder_out = result[18:0];
      end
    end

    logic [19:LAST_BIT] quotient;

    if (stage == 0) begin : gen_first
      assign quotient = bits;
    end else begin : gen_later
      assign quotient = {gen_stage[stage-1].gen_register.quotient_q, bits};
    end

    if (stage < STAGES - 1) begin : gen_register
      logic [18:0] remainder_q;
      logic [18:0] divisor_q;
      logic [19:LAST_BIT] quotient_q;

      always_ff @(posedge stage_clk[stage]) begin
        remainder_q <= remainder_out;
        divisor_q <= divisor_in;
        quotient_q <= quotient;
      end
    end else begin : gen_result
      always_ff @(posedge stage_clk[stage])
        reciprocal <= quotient;
    end
  end

endmodule
