module bp_accum_mutant_proof (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic [3:0][23:0] contribution,
  input  logic tag_valid,
  input  logic [1:0] tag_phase,
  input  logic [8:0] tag_column,
  input  logic tag_first,
  input  logic tag_last,
  input  logic [1:0][255:0] bank_read_data,
  input  logic m_vox_tready
);

  logic outputs_differ;
  logic written_differs;

  // The miter is read with the accumulator's own assertions ignored, and this
  // wrapper apart from it, so that these assertions are kept.
  bp_accum_mutant_miter u_miter (.*);

  always_comb begin
    outputs_equal: assert (!outputs_differ);
    written_equal: assert (!written_differs);
  end

endmodule
