module bp_pi_window (
  input  logic entry_clk,
  input  logic value_clk,
  input  logic signed [23:0] column,
  input  logic [1023:0] pi_table,
  output logic [15:0] low,
  output logic [15:0] high
);

  // entry select on uu[16:4]
  logic [12:0] clamped;
  logic [4:0] index;
  logic [4:0] next_index;
  logic [31:0] entry;
  logic [31:0] next_entry;

  always_comb begin
    if (column < 0)
      clamped = '0;
    else if (column > 24'sd131071)
      clamped = '1;
    else
      clamped = column[16:4];
    index = clamped[12:8];
    next_index = (index == 5'd31) ? index : index + 5'd1;
    entry = pi_table[32 * index +: 32];
    next_entry = pi_table[32 * next_index +: 32];
  end

  logic [15:0] low_entry;
  logic [15:0] low_next;
  logic [15:0] high_entry;
  logic [15:0] high_next;
  logic [7:0] fraction;

  always_ff @(posedge entry_clk) begin
    low_entry <= entry[15:0];
    high_entry <= entry[31:16];
    low_next <= next_entry[15:0];
    high_next <= next_entry[31:16];
    fraction <= clamped[7:0];
  end

  // interpolation as (a * (256 - f) + b * f) >> 8, with 256 - f = ~f + 1
  logic [7:0] complement;
  logic [15:0] low_value;
  logic [15:0] high_value;

  always_comb begin
    complement = ~fraction;
    low_value = 16'((24'(low_entry) * 24'(complement) + 24'(low_entry) + 24'(low_next) * 24'(fraction)) >> 8);
    high_value = 16'((24'(high_entry) * 24'(complement) + 24'(high_entry) + 24'(high_next) * 24'(fraction)) >> 8);
  end

  always_ff @(posedge value_clk) begin
    low <= low_value;
    high <= high_value;
  end

endmodule
