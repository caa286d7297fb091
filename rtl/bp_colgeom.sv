module bp_colgeom (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic view_start,
  input  logic view_slot,
  input  logic [15:0] view_angle,
  input  logic signed [15:0] view_source_z,
  output logic [1:0] view_ready,
  input  logic in_valid,
  input  logic [8:0] in_column,
  input  logic in_slot,
  input  logic signed [11:0] tile_x0,
  input  logic signed [11:0] tile_y0,
  input  logic signed [15:0] tile_z0,
  input  logic [11:0] source_radius,
  input  logic [11:0] column_scale,
  input  logic [11:0] row_scale,
  input  logic [11:0] slice_pitch,
  input  logic [17:0] center_column,
  input  logic [17:0] center_row,
  input  logic signed [11:0] row_tilt,
  input  logic [1023:0] pi_table,
  output logic out_valid,
  output logic [8:0] out_column,
  output logic out_slot,
  output logic signed [23:0] out_u,
  output logic signed [23:0] out_v0,
  output logic [15:0] out_step,
  output logic [15:0] out_weight,
  output logic signed [16:0] out_lo,
  output logic signed [16:0] out_hi
);

  function automatic logic signed [23:0] sat24(input logic signed [27:0] value);
    if (value > 28'sd8388607)
      sat24 = 24'sd8388607;
    else if (value < -28'sd8388608)
      sat24 = -24'sd8388608;
    else
      sat24 = value[23:0];
  endfunction

  // The tile origin terms TILE_X0 * cos + TILE_Y0 * sin and
  // TILE_Y0 * cos - TILE_X0 * sin are formed bit-serially once per view, so
  // that each column multiplies only its small offsets x and y. A slot's
  // registers change only at its own view start and at the end of this
  // sequence, never while columns of that slot are in flight.

  logic sincos_done;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  bp_sincos u_sincos (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(view_start),
    .angle(view_angle),
    .done(sincos_done),
    .cosine(cosine),
    .sine(sine)
  );

  logic origin_active;
  logic [3:0] origin_bit;
  logic target_slot;
  logic origin_finish;

  assign origin_finish = origin_active && origin_bit == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_active <= 1'b0;
      view_ready <= '0;
    end else begin
      if (view_start)
        origin_active <= 1'b0;
      else if (sincos_done)
        origin_active <= 1'b1;
      else if (origin_finish)
        origin_active <= 1'b0;
      for (int s = 0; s < 2; s++)
        view_ready[s] <= (view_ready[s] || (origin_finish && target_slot == 1'(s)))
                         && !(view_start && view_slot == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (view_start)
      target_slot <= view_slot;
    if (sincos_done)
      origin_bit <= 4'd11;
    else if (origin_active)
      origin_bit <= origin_bit - 4'd1;
  end

  // bit-serial origin terms, most significant bit first
  logic origin_clk;
  logic signed [27:0] origin_d;
  logic signed [27:0] origin_t;
  logic signed [27:0] origin_d_next;
  logic signed [27:0] origin_t_next;

  bp_clock_gate u_origin_gate (
    .clk(clk),
    .enable(origin_active | !rst_n),
    .test_enable(scan_en),
    .gated_clk(origin_clk)
  );

  always_comb begin
    logic signed [16:0] d_term;
    logic signed [16:0] t_term;
    d_term = (tile_x0[origin_bit] ? 17'(cosine) : 17'sd0) + (tile_y0[origin_bit] ? 17'(sine) : 17'sd0);
    t_term = (tile_y0[origin_bit] ? 17'(cosine) : 17'sd0) - (tile_x0[origin_bit] ? 17'(sine) : 17'sd0);
    // the sign bit of the tile origin weighs -2^11
    if (origin_bit == 4'd11) begin
      origin_d_next = -28'(d_term);
      origin_t_next = -28'(t_term);
    end else begin
      origin_d_next = (origin_d <<< 1) + 28'(d_term);
      origin_t_next = (origin_t <<< 1) + 28'(t_term);
    end
  end

  always_ff @(posedge origin_clk) begin
    origin_d <= origin_d_next;
    origin_t <= origin_t_next;
  end

  // slot registers
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic view_clk;
    logic start_clk;
    logic signed [15:0] cos_q;
    logic signed [15:0] sin_q;
    logic signed [27:0] d_q;
    logic signed [27:0] t_q;
    logic signed [16:0] zd_q;

    bp_clock_gate u_view_gate (
      .clk(clk),
      .enable((origin_finish && target_slot == 1'(s)) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(view_clk)
    );

    bp_clock_gate u_start_gate (
      .clk(clk),
      .enable((view_start && view_slot == 1'(s)) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(start_clk)
    );

    always_ff @(posedge view_clk) begin
      cos_q <= cosine;
      sin_q <= sine;
      d_q <= origin_d_next;
      t_q <= origin_t_next;
    end

    always_ff @(posedge start_clk)
      zd_q <= 17'(tile_z0) - 17'(view_source_z);
  end

  // Local copies of the geometry that feeds the multipliers and adders take
  // the wires from the register file out of those paths. The geometry is
  // static while the slice is enabled.
  logic [11:0] radius;
  logic [11:0] scale_u;
  logic [11:0] scale_v;
  logic [11:0] pitch;
  logic [17:0] center_u;
  logic [17:0] center_v;
  logic signed [11:0] tilt;

  always_ff @(posedge clk) begin
    radius <= source_radius;
    scale_u <= column_scale;
    scale_v <= row_scale;
    pitch <= slice_pitch;
    center_u <= center_column;
    center_v <= center_row;
    tilt <= row_tilt;
  end

  // column pipeline, each stage behind the valid of the one before
  localparam int STAGES = 15;

  logic control_clk;
  logic [STAGES:1] stage_clk;

  bp_clock_gate u_control_gate (
    .clk(clk),
    .enable(advance | !rst_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // column tag
  for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_tag
    logic valid_in;
    logic [8:0] column_in;
    logic slot_in;
    logic valid_q;
    logic [8:0] column_q;
    logic slot_q;

    if (stage == 1) begin : gen_entry
      assign valid_in = in_valid;
      assign column_in = in_column;
      assign slot_in = in_slot;
    end else begin : gen_follow
      assign valid_in = gen_tag[stage-1].valid_q;
      assign column_in = gen_tag[stage-1].column_q;
      assign slot_in = gen_tag[stage-1].slot_q;
    end

    bp_clock_gate u_stage_gate (
      .clk(clk),
      .enable((advance & valid_in) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );

    always_ff @(posedge control_clk)
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= valid_in;

    always_ff @(posedge stage_clk[stage]) begin
      column_q <= column_in;
      slot_q <= slot_in;
    end
  end

  // stage 2: d and t
  logic [8:0] s1_column;
  logic s1_slot;
  logic signed [5:0] x;
  logic signed [4:0] y;
  logic signed [15:0] cos_view;
  logic signed [15:0] sin_view;
  logic signed [27:0] d_view;
  logic signed [27:0] t_view;
  logic signed [28:0] d_sum;
  logic signed [28:0] t_sum;
  logic signed [21:0] s2_d;
  logic signed [21:0] s2_t;

  assign s1_column = gen_tag[1].column_q;
  assign s1_slot = gen_tag[1].slot_q;

  always_comb begin
    x = $signed({1'b0, s1_column[4:0]});
    y = $signed({1'b0, s1_column[8:5]});
    cos_view = s1_slot ? gen_slot[1].cos_q : gen_slot[0].cos_q;
    sin_view = s1_slot ? gen_slot[1].sin_q : gen_slot[0].sin_q;
    d_view = s1_slot ? gen_slot[1].d_q : gen_slot[0].d_q;
    t_view = s1_slot ? gen_slot[1].t_q : gen_slot[0].t_q;
    d_sum = 29'(d_view) + 29'(x) * 29'(cos_view) + 29'(y) * 29'(sin_view);
    t_sum = 29'(t_view) + 29'(y) * 29'(cos_view) - 29'(x) * 29'(sin_view);
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_d <= 22'(d_sum >>> 7);
    s2_t <= 22'(t_sum >>> 7);
  end

  // stage 3: source distance
  logic signed [23:0] distance;
  logic [18:0] s3_distance;
  logic signed [21:0] s3_t;

  assign distance = $signed({3'b0, radius, 8'b0}) - 24'(s2_d);

  always_ff @(posedge stage_clk[3]) begin
    if (distance < 24'sd65536)
      s3_distance <= 19'd65536;
    else if (distance > 24'sd524287)
      s3_distance <= 19'd524287;
    else
      s3_distance <= distance[18:0];
    s3_t <= s2_t;
  end

  // stages 4 to 10: reciprocal
  logic [19:0] s10_q;
  logic signed [21:0] t_delay [4:10];

  bp_reciprocal u_reciprocal (
    .stage_clk(stage_clk[10:4]),
    .distance(s3_distance),
    .reciprocal(s10_q)
  );

  for (genvar stage = 4; stage <= 10; stage++) begin : gen_t_delay
    logic signed [21:0] t_q;

    if (stage == 4) begin : gen_first
      always_ff @(posedge stage_clk[stage])
        t_q <= s3_t;
    end
    else begin : gen_later
      always_ff @(posedge stage_clk[stage])
        t_q <= t_delay[stage-1];
    end

    assign t_delay[stage] = t_q;
  end

  // stage 11: scales
  logic [18:0] rw_full;
  logic [19:0] s11_mu;
  logic [19:0] s11_mv;
  logic [15:0] s11_rw;
  logic signed [21:0] s11_t;
  logic signed [16:0] s11_zd;

  assign rw_full = 19'((32'(radius) * 32'(s10_q)) >> 13);

  always_ff @(posedge stage_clk[11]) begin
    s11_mu <= 20'((32'(scale_u) * 32'(s10_q)) >> 12);
    s11_mv <= 20'((32'(scale_v) * 32'(s10_q)) >> 12);
    s11_rw <= (rw_full > 19'd65535) ? 16'hFFFF : rw_full[15:0];
    s11_t <= t_delay[10];
    s11_zd <= gen_tag[10].slot_q ? gen_slot[1].zd_q : gen_slot[0].zd_q;
  end

  // stage 12: products of the scales
  logic [17:0] weight_full;
  logic signed [26:0] s12_pu;
  logic signed [25:0] s12_zm;
  logic [15:0] s12_step;
  logic [15:0] s12_weight;

  assign weight_full = 18'((32'(s11_rw) * 32'(s11_rw)) >> 14);

  always_ff @(posedge stage_clk[12]) begin
    s12_pu <= 27'((42'(s11_t) * 42'($signed({1'b0, s11_mu}))) >>> 15);
    s12_zm <= 26'((37'(s11_zd) * 37'($signed({1'b0, s11_mv}))) >>> 11);
    // at most 4095 * 524160 >> 15 = 65503, so the clamp to 65535 is left out
    s12_step <= 16'((32'(pitch) * 32'(s11_mv)) >> 15);
    s12_weight <= (weight_full > 18'd65535) ? 16'hFFFF : weight_full[15:0];
  end

  // stage 13: detector column
  logic signed [23:0] u;
  logic signed [23:0] s13_u;
  logic signed [24:0] s13_du;
  logic signed [26:0] s13_vz;
  logic [15:0] s13_step;
  logic [15:0] s13_weight;

  assign u = sat24(28'($signed({1'b0, center_u})) + 28'(s12_pu));

  always_ff @(posedge stage_clk[13]) begin
    s13_u <= u;
    s13_du <= 25'(u) - $signed({7'b0, center_u});
    s13_vz <= $signed({9'b0, center_v}) + 27'(s12_zm);
    s13_step <= s12_step;
    s13_weight <= s12_weight;
  end

  // stage 14: row tilt, and the window entries
  logic signed [23:0] s14_tp;
  logic signed [26:0] s14_vz;
  logic signed [23:0] s14_u;
  logic [15:0] s14_step;
  logic [15:0] s14_weight;

  always_ff @(posedge stage_clk[14]) begin
    s14_tp <= 24'((37'(tilt) * 37'(s13_du)) >>> 12);
    s14_vz <= s13_vz;
    s14_u <= s13_u;
    s14_step <= s13_step;
    s14_weight <= s13_weight;
  end

  // stage 15: row of slice 0, and the window bounds
  logic [15:0] window_low;
  logic [15:0] window_high;

  bp_pi_window u_pi_window (
    .entry_clk(stage_clk[14]),
    .value_clk(stage_clk[15]),
    .column(s13_u),
    .pi_table(pi_table),
    .low(window_low),
    .high(window_high)
  );

  always_ff @(posedge stage_clk[15]) begin
    out_v0 <= sat24(28'(s14_vz) + 28'(s14_tp));
    out_u <= s14_u;
    out_step <= s14_step;
    out_weight <= s14_weight;
  end

  assign out_lo = $signed({1'b0, window_low});
  assign out_hi = $signed({1'b0, window_high});
  assign out_valid = gen_tag[STAGES].valid_q;
  assign out_column = gen_tag[STAGES].column_q;
  assign out_slot = gen_tag[STAGES].slot_q;

endmodule
