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

  // Sum of two words with its carry network written out as a Sklansky tree,
  // in place of + where synthesis had built ripple chains of full adders.
  function automatic logic [31:0] fast_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] half_sum;
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (half_sum[0] & carry_in);
    for (int level = 0; level < 5; level++)
      for (int i = 0; i < 32; i++)
        if (i[level]) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[((i >> level) << level) - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[((i >> level) << level) - 1];
        end
    fast_sum = half_sum ^ {generate_bits[30:0], carry_in};
  endfunction

  // saturation to 24 bits by the top bits of the sum
  function automatic logic signed [23:0] clamp24(input logic [27:0] value);
    if (value[27:23] == 5'b00000 || value[27:23] == 5'b11111)
      clamp24 = value[23:0];
    else
      clamp24 = value[27] ? -24'sd8388608 : 24'sd8388607;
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

  // Bit-serial origin terms, most significant bit first. Each step's term is
  // formed in the cycle before it, so that a step is one sum. The sign bit of
  // the tile origin weighs -2^11, so the first term is held inverted and the
  // step adds the missing 1.
  logic origin_clk;
  logic [3:0] term_bit;
  logic [15:0] term_x;
  logic [15:0] term_y;
  logic [16:0] d_term;
  logic [16:0] t_term;
  logic [16:0] d_term_q;
  logic [16:0] t_term_q;
  logic origin_first;
  logic signed [27:0] origin_d;
  logic signed [27:0] origin_t;
  logic signed [27:0] origin_d_next;
  logic signed [27:0] origin_t_next;

  bp_clock_gate u_origin_gate (
    .clk(clk),
    .enable(sincos_done | origin_active | !rst_n),
    .test_enable(scan_en),
    .gated_clk(origin_clk)
  );

  always_comb begin
    logic x_bit;
    logic y_bit;
    term_bit = sincos_done ? 4'd11 : origin_bit - 4'd1;
    term_x = {4'b0, tile_x0};
    term_y = {4'b0, tile_y0};
    x_bit = term_x[term_bit];
    y_bit = term_y[term_bit];
    d_term = 17'(fast_sum(y_bit ? 32'(sine) : 32'd0, x_bit ? 32'(cosine) : 32'd0, 1'b0));
    t_term = 17'(fast_sum(y_bit ? 32'(cosine) : 32'd0, x_bit ? ~32'(sine) : 32'd0, x_bit));
    if (term_bit == 4'd11) begin
      d_term = ~d_term;
      t_term = ~t_term;
    end
  end

  always_comb begin
    logic [31:0] d_held;
    logic [31:0] t_held;
    origin_first = origin_bit == 4'd11;
    d_held = origin_first ? 32'd0 : 32'(origin_d <<< 1);
    t_held = origin_first ? 32'd0 : 32'(origin_t <<< 1);
    origin_d_next = 28'(fast_sum(d_held, 32'($signed(d_term_q)), origin_first));
    origin_t_next = 28'(fast_sum(t_held, 32'($signed(t_term_q)), origin_first));
  end

  always_ff @(posedge origin_clk) begin
    d_term_q <= d_term;
    t_term_q <= t_term;
    origin_d <= origin_d_next;
    origin_t <= origin_t_next;
  end

  // The z terms are taken at the view start as before, and their difference
  // goes into the slot with the origin terms. The subtraction then runs from
  // local registers and not from the register file.
  logic start_clk;
  logic signed [15:0] start_tile_z;
  logic signed [15:0] start_source_z;

  bp_clock_gate u_start_gate (
    .clk(clk),
    .enable(view_start | !rst_n),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_tile_z <= tile_z0;
    start_source_z <= view_source_z;
  end

  // slot registers
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic view_clk;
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

    always_ff @(posedge view_clk) begin
      cos_q <= cosine;
      sin_q <= sine;
      d_q <= origin_d_next;
      t_q <= origin_t_next;
      zd_q <= 17'(start_tile_z) - 17'(start_source_z);
    end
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

  assign distance = 24'(fast_sum(32'({radius, 8'b0}), ~32'(s2_d), 1'b1));

  always_ff @(posedge stage_clk[3]) begin
    if (distance[23] || distance[22:16] == '0)
      s3_distance <= 19'd65536;
    else if (distance[22:19] != '0)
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
  logic [15:0] weight_low;
  logic signed [26:0] s12_pu;
  logic signed [25:0] s12_zm;
  logic [15:0] s12_step;
  logic [15:0] s12_weight;

  // rw * rw reaches 2^30, where w clamps, exactly when bit 15 of rw is set
  assign weight_low = 16'((30'(s11_rw[14:0]) * 30'(s11_rw[14:0])) >> 14);

  always_ff @(posedge stage_clk[12]) begin
    s12_pu <= 27'((42'(s11_t) * 42'($signed({1'b0, s11_mu}))) >>> 15);
    s12_zm <= 26'((37'(s11_zd) * 37'($signed({1'b0, s11_mv}))) >>> 11);
    // at most 4095 * 524160 >> 15 = 65503, so the clamp to 65535 is left out
    s12_step <= 16'((32'(pitch) * 32'(s11_mv)) >> 15);
    s12_weight <= s11_rw[15] ? 16'hFFFF : weight_low;
  end

  // stage 13: detector column
  logic [27:0] column_sum;
  logic signed [23:0] u;
  logic signed [24:0] du;
  logic signed [23:0] s13_u;
  logic signed [24:0] s13_du;
  logic signed [26:0] s13_vz;
  logic [15:0] s13_step;
  logic [15:0] s13_weight;

  // u - UC is pu itself unless u saturates, so it is taken beside u and not
  // behind it
  always_comb begin
    column_sum = 28'(fast_sum(32'({14'b0, center_u}), 32'(s12_pu), 1'b0));
    u = clamp24(column_sum);
    if (column_sum[27:23] == 5'b00000 || column_sum[27:23] == 5'b11111)
      du = 25'(s12_pu);
    else if (column_sum[27])
      du = -25'sd8388608 - $signed({7'b0, center_u});
    else
      du = 25'sd8388607 - $signed({7'b0, center_u});
  end

  always_ff @(posedge stage_clk[13]) begin
    s13_u <= u;
    s13_du <= du;
    s13_vz <= 27'(fast_sum(32'({14'b0, center_v}), 32'(s12_zm), 1'b0));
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
    .index_clk(stage_clk[13]),
    .entry_clk(stage_clk[14]),
    .value_clk(stage_clk[15]),
    .column(column_sum),
    .pi_table(pi_table),
    .low(window_low),
    .high(window_high)
  );

  always_ff @(posedge stage_clk[15]) begin
    out_v0 <= clamp24(28'(fast_sum(32'(s14_vz), 32'(s14_tp), 1'b0)));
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
