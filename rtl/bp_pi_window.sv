module bp_pi_window (
  input  logic index_clk,
  input  logic entry_clk,
  input  logic value_clk,
  input  logic [27:0] column,
  input  logic [1023:0] pi_table,
  output logic [15:0] low,
  output logic [15:0] high
);

  // Entry select on uu[16:4]. The column comes before its clamp to 24 bits,
  // which cannot move it across 0 or 131071, and the entry indexes are
  // registered with the column, so that the table read starts from registers.
  logic [12:0] clamped;
  logic [4:0] index;
  logic [4:0] next_index;
  logic [7:0] column_fraction;

  always_comb begin
    if (column[27])
      clamped = '0;
    else if (column[26:17] != '0)
      clamped = '1;
    else
      clamped = column[16:4];
  end

  always_ff @(posedge index_clk) begin
    index <= clamped[12:8];
    next_index <= (clamped[12:8] == 5'd31) ? 5'd31 : clamped[12:8] + 5'd1;
    column_fraction <= clamped[7:0];
  end

  logic [31:0] entry;
  logic [31:0] next_entry;

  assign entry = pi_table[32 * index +: 32];
  assign next_entry = pi_table[32 * next_index +: 32];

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
    fraction <= column_fraction;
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
