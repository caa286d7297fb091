module bp_sincos (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [15:0] angle,
  output logic done,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  localparam logic [4:0] LAST_STEP = 5'd15;
  localparam logic [4:0] MAP_CYCLE = 5'd16;

  logic active;
  logic [4:0] count;
  logic [1:0] quadrant;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [18:0] z;
  logic gated_clk;

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= active && count == MAP_CYCLE && !start;
      if (start) begin
        active <= 1'b1;
        count <= '0;
      end else if (active) begin
        active <= count != MAP_CYCLE;
        count <= count + 5'd1;
      end
    end
  end

  // atan(2^-i) in units of 2^-20 turn
  function automatic logic [17:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0: arctangent = 18'd131072;
      4'd1: arctangent = 18'd77376;
      4'd2: arctangent = 18'd40884;
      4'd3: arctangent = 18'd20753;
      4'd4: arctangent = 18'd10417;
      4'd5: arctangent = 18'd5213;
      4'd6: arctangent = 18'd2607;
      4'd7: arctangent = 18'd1304;
      4'd8: arctangent = 18'd652;
      4'd9: arctangent = 18'd326;
      4'd10: arctangent = 18'd163;
      4'd11: arctangent = 18'd81;
      4'd12: arctangent = 18'd41;
      4'd13: arctangent = 18'd20;
      4'd14: arctangent = 18'd10;
      default: arctangent = 18'd5;
    endcase
  endfunction

  // sat16(value >>> 1) and its saturated negation, each from the bits of value
  // alone, so that the negation runs beside the clamp and not behind it
  function automatic logic signed [15:0] half(input logic signed [17:0] value);
    if (value[17] != value[16])
      half = value[17] ? -16'sd32768 : 16'sd32767;
    else
      half = value[16:1];
  endfunction

  function automatic logic signed [15:0] negated_half(input logic signed [17:0] value);
    logic signed [15:0] negated;
    negated = -value[16:1];
    if (value[17] != value[16])
      negated_half = value[17] ? 16'sd32767 : -16'sd32767;
    else if (value[16:1] == 16'h8000)
      negated_half = 16'sd32767;
    else
      negated_half = negated;
  endfunction

  // rotation step
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [18:0] z_step;
  logic signed [17:0] x_rotated;
  logic signed [17:0] y_rotated;
  logic signed [18:0] z_rotated;

  always_comb begin
    x_shifted = x >>> count[3:0];
    y_shifted = y >>> count[3:0];
    z_step = $signed({1'b0, arctangent(count[3:0])});
    if (!z[18]) begin
      x_rotated = x - y_shifted;
      y_rotated = y + x_shifted;
      z_rotated = z - z_step;
    end else begin
      x_rotated = x + y_shifted;
      y_rotated = y - x_shifted;
      z_rotated = z + z_step;
    end
  end

  // quadrant map
  logic signed [15:0] cos_mapped;
  logic signed [15:0] sin_mapped;

  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_mapped = half(x);
        sin_mapped = half(y);
      end
      2'd1: begin
        cos_mapped = negated_half(y);
        sin_mapped = half(x);
      end
      2'd2: begin
        cos_mapped = negated_half(x);
        sin_mapped = negated_half(y);
      end
      default: begin
        cos_mapped = half(y);
        sin_mapped = negated_half(x);
      end
    endcase
  end

  // vector registers, which hold the result after the map cycle
  bp_clock_gate u_gate (
    .clk(clk),
    .enable(start | active | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      quadrant <= angle[15:14];
      x <= 18'sd39797;
      y <= '0;
      z <= $signed({1'b0, angle[13:0], 4'b0});
    end else if (count <= LAST_STEP) begin
      x <= x_rotated;
      y <= y_rotated;
      z <= z_rotated;
    end else begin
      x <= 18'(cos_mapped);
      y <= 18'(sin_mapped);
    end
  end

  assign cosine = x[15:0];
  assign sine = y[15:0];

endmodule
