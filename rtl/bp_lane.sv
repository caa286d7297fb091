module bp_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,

  input  logic column_valid,
  input  logic column_slot,
  input  logic signed [23:0] column_u,
  input  logic signed [23:0] column_v0,
  input  logic [15:0] column_step,
  input  logic [15:0] column_weight,
  input  logic signed [16:0] column_lo,
  input  logic signed [16:0] column_hi,
  input  logic [15:0] column_row_origin,
  input  logic [8:0] column_window,

  output logic request_valid,
  output logic [2:0] request_bank,
  output logic [7:0] request_address,

  input  logic [63:0] word,

  output logic signed [23:0] contribution
);

  localparam int PHASES = 8 / LANES;
  localparam int SHIFT = $clog2(LANES);

  // valid flags and the contribution move with every advance
  logic control_clk;

  bp_clock_gate u_control_gate (
    .clk(clk),
    .enable(advance | !rst_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // row of z-slice LANE, then LANE + LANES in each later phase
  logic row_valid;
  logic [1:0] row_phase;
  logic row_slot;
  logic signed [25:0] row;
  logic signed [26:0] local_row;
  logic signed [24:0] local_column;
  logic signed [16:0] row_low;
  logic signed [16:0] row_high;
  logic [15:0] row_step;
  logic [15:0] row_weight;
  logic [18:0] lane_offset;
  logic [18:0] stride;

  assign lane_offset = 19'(column_step) * 19'(LANE);
  assign stride = 19'(row_step) << SHIFT;

  always_ff @(posedge control_clk)
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_phase <= '0;
    end
    else if (column_valid) begin
      row_valid <= 1'b1;
      row_phase <= '0;
    end
    else if (row_valid) begin
      row_valid <= row_phase != 2'(PHASES - 1);
      row_phase <= row_phase + 2'd1;
    end

  logic row_clk;
  logic column_clk;

  bp_clock_gate u_row_gate (
    .clk(clk),
    .enable((advance & (column_valid | row_valid)) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  bp_clock_gate u_column_gate (
    .clk(clk),
    .enable((advance & column_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge row_clk)
    if (column_valid) begin
      row <= 26'(column_v0) + $signed({7'b0, lane_offset});
      local_row <= 27'(column_v0) - $signed({3'b0, column_row_origin, 8'b0}) + $signed({8'b0, lane_offset});
    end
    else begin
      row <= row + $signed({7'b0, stride});
      local_row <= local_row + $signed({8'b0, stride});
    end

  always_ff @(posedge column_clk) begin
    local_column <= 25'(column_u) - $signed({8'b0, column_window, 8'b0});
    row_low <= column_lo;
    row_high <= column_hi;
    row_step <= column_step;
    row_weight <= column_weight;
    row_slot <= column_slot;
  end

  // drop decision and bank request
  logic keep;
  logic [7:0] request_fraction_row;
  logic [7:0] request_fraction_column;
  logic [15:0] request_weight;

  assign keep = row_valid
    && row >= 26'(row_low) && row <= 26'(row_high)
    && !local_row[26] && local_row < 27'sd3840
    && local_column[24:14] == '0;

  always_ff @(posedge control_clk)
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= keep;

  logic request_clk;

  bp_clock_gate u_request_gate (
    .clk(clk),
    .enable((advance & row_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_bank <= local_row[10:8];
    request_address <= {row_slot, local_row[11], local_column[13:8]};
    request_fraction_row <= local_row[7:0];
    request_fraction_column <= local_column[7:0];
    request_weight <= row_weight;
  end

  // word on its way from the bank
  logic landing_keep;
  logic [7:0] landing_fraction_row;
  logic [7:0] landing_fraction_column;
  logic [15:0] landing_weight;

  always_ff @(posedge control_clk)
    if (!rst_n)
      landing_keep <= 1'b0;
    else
      landing_keep <= request_valid;

  logic landing_clk;

  bp_clock_gate u_landing_gate (
    .clk(clk),
    .enable((advance & request_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_fraction_row <= request_fraction_row;
    landing_fraction_column <= request_fraction_column;
    landing_weight <= request_weight;
  end

  // captured neighbourhood
  logic word_keep;
  logic [63:0] word_samples;
  logic [8:0] word_fraction_column;
  logic [8:0] word_fraction_column_rest;
  logic [7:0] word_fraction_row;
  logic [15:0] word_weight;

  always_ff @(posedge control_clk)
    if (!rst_n)
      word_keep <= 1'b0;
    else
      word_keep <= landing_keep;

  logic word_clk;

  bp_clock_gate u_word_gate (
    .clk(clk),
    .enable((advance & landing_keep) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_samples <= word;
    word_fraction_column <= {1'b0, landing_fraction_column};
    word_fraction_column_rest <= 9'd256 - 9'(landing_fraction_column);
    word_fraction_row <= landing_fraction_row;
    word_weight <= landing_weight;
  end

  // products across columns
  logic signed [15:0] sample_00;
  logic signed [15:0] sample_01;
  logic signed [15:0] sample_10;
  logic signed [15:0] sample_11;
  logic column_product_keep;
  logic signed [23:0] column_product_00;
  logic signed [23:0] column_product_01;
  logic signed [23:0] column_product_10;
  logic signed [23:0] column_product_11;
  logic [7:0] column_product_fraction_row;
  logic [15:0] column_product_weight;

  assign sample_00 = word_samples[15:0];
  assign sample_01 = word_samples[31:16];
  assign sample_10 = word_samples[47:32];
  assign sample_11 = word_samples[63:48];

  always_ff @(posedge control_clk)
    if (!rst_n)
      column_product_keep <= 1'b0;
    else
      column_product_keep <= word_keep;

  logic column_product_clk;

  bp_clock_gate u_column_product_gate (
    .clk(clk),
    .enable((advance & word_keep) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(column_product_clk)
  );

  always_ff @(posedge column_product_clk) begin
    column_product_00 <= sample_00 * $signed({1'b0, word_fraction_column_rest});
    column_product_01 <= sample_01 * $signed({1'b0, word_fraction_column});
    column_product_10 <= sample_10 * $signed({1'b0, word_fraction_column_rest});
    column_product_11 <= sample_11 * $signed({1'b0, word_fraction_column});
    column_product_fraction_row <= word_fraction_row;
    column_product_weight <= word_weight;
  end

  // interpolation across columns
  logic across_keep;
  logic signed [23:0] across_a;
  logic signed [23:0] across_b;
  logic [8:0] across_fraction_row;
  logic [8:0] across_fraction_row_rest;
  logic [15:0] across_weight;

  always_ff @(posedge control_clk)
    if (!rst_n)
      across_keep <= 1'b0;
    else
      across_keep <= column_product_keep;

  logic across_clk;

  bp_clock_gate u_across_gate (
    .clk(clk),
    .enable((advance & column_product_keep) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(across_clk)
  );

  always_ff @(posedge across_clk) begin
    across_a <= column_product_00 + column_product_01;
    across_b <= column_product_10 + column_product_11;
    across_fraction_row <= {1'b0, column_product_fraction_row};
    across_fraction_row_rest <= 9'd256 - 9'(column_product_fraction_row);
    across_weight <= column_product_weight;
  end

  // products across rows
  logic row_product_keep;
  logic signed [31:0] row_product_a;
  logic signed [31:0] row_product_b;
  logic [15:0] row_product_weight;

  always_ff @(posedge control_clk)
    if (!rst_n)
      row_product_keep <= 1'b0;
    else
      row_product_keep <= across_keep;

  logic row_product_clk;

  bp_clock_gate u_row_product_gate (
    .clk(clk),
    .enable((advance & across_keep) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(row_product_clk)
  );

  always_ff @(posedge row_product_clk) begin
    row_product_a <= across_a * $signed({1'b0, across_fraction_row_rest});
    row_product_b <= across_b * $signed({1'b0, across_fraction_row});
    row_product_weight <= across_weight;
  end

  // interpolation across rows
  logic between_keep;
  logic signed [31:0] between_p;
  logic [15:0] between_weight;

  always_ff @(posedge control_clk)
    if (!rst_n)
      between_keep <= 1'b0;
    else
      between_keep <= row_product_keep;

  logic between_clk;

  bp_clock_gate u_between_gate (
    .clk(clk),
    .enable((advance & row_product_keep) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(between_clk)
  );

  always_ff @(posedge between_clk) begin
    between_p <= row_product_a + row_product_b;
    between_weight <= row_product_weight;
  end

  // weight, in four partial products of four bits each
  logic partial_keep;
  logic [3:0][35:0] partial;

  always_ff @(posedge control_clk)
    if (!rst_n)
      partial_keep <= 1'b0;
    else
      partial_keep <= between_keep;

  logic signed [35:0] weighted [4];

  always_comb
    for (int k = 0; k < 4; k++)
      weighted[k] = between_p * $signed({1'b0, between_weight[4 * k +: 4]});

  logic partial_clk;

  bp_clock_gate u_partial_gate (
    .clk(clk),
    .enable((advance & between_keep) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk)
    for (int k = 0; k < 4; k++)
      partial[k] <= weighted[k];

  // rounding to nearest even at 2^24: adding half first leaves a tie as a
  // zero low part, and the rounded-up odd result then drops back to even.
  logic signed [47:0] rounded;
  logic tie;

  assign rounded = $signed(48'(signed'(partial[0])))
                 + ($signed(48'(signed'(partial[1]))) <<< 4)
                 + ($signed(48'(signed'(partial[2]))) <<< 8)
                 + ($signed(48'(signed'(partial[3]))) <<< 12)
                 + 48'sd8388608;
  assign tie = rounded[23:0] == '0;

  // The accumulator adds every lane of every walked column, so a dropped
  // voxel must arrive as zero. The contribution therefore stays on the
  // advance gate and clears whenever no kept product reaches it.
  always_ff @(posedge control_clk)
    if (!rst_n || !partial_keep)
      contribution <= '0;
    else
      contribution <= {rounded[47:25], rounded[24] & !tie};

  // the crossbar hands every kept voxel a word read from a selected bank
  kept_word_known: assert property (@(posedge clk) disable iff (!rst_n)
    advance && landing_keep |-> !$isunknown(word));

  // the multipliers' operands stay still on dropped voxels and bubbles
  operands_still: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && !(advance && landing_keep) |=> word_samples === $past(word_samples)
                                   && word_fraction_column === $past(word_fraction_column)
                                   && word_fraction_row === $past(word_fraction_row)
                                   && word_weight === $past(word_weight));

  // the accumulator adds every lane, so a dropped voxel arrives as zero
  dropped_voxel_zero: assert property (@(posedge clk) disable iff (!rst_n)
    advance && !partial_keep |=> contribution == '0);

endmodule
