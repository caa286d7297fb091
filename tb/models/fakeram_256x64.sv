module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] memory [256];

  // Read data is unknown after a write or an idle cycle, so that the design
  // cannot depend on the output holding.
  always_ff @(posedge clk)
    if (ce_in && $isunknown({we_in, addr_in})) begin
      memory <= '{default: 'x};
      rd_out <= 'x;
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;

endmodule
