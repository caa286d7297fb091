// The accumulator and a mutant of it (bp_accum_mutant, which
// scripts/accum_mutant_equiv.sh writes) on the same inputs, all of them free.
// The write address and data are compared only in a cycle that writes a bank,
// because bp_acc_bank passes them to the macro only with its write enable.
module bp_accum_mutant_miter #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic [LANES-1:0][23:0] contribution,
  input  logic tag_valid,
  input  logic [1:0] tag_phase,
  input  logic [8:0] tag_column,
  input  logic tag_first,
  input  logic tag_last,
  input  logic [1:0][255:0] bank_read_data,
  input  logic m_vox_tready,
  output logic outputs_differ,
  output logic written_differs
);

  typedef struct packed {
    logic [1:0] bank_read_enable;
    logic [7:0] bank_read_address;
    logic [1:0] bank_write_enable;
    logic m_vox_tvalid;
    logic [127:0] m_vox_tdata;
    logic m_vox_tlast;
    logic view_done;
    logic tile_done;
    logic saturated;
  } outputs_t;

  typedef struct packed {
    logic [7:0] bank_write_address;
    logic [255:0] bank_write_data;
  } written_t;

  outputs_t rtl, mutant;
  written_t rtl_written, mutant_written;

  bp_accum #(.LANES(LANES)) u_rtl (
    .clk, .rst_n, .scan_en, .advance, .contribution, .tag_valid, .tag_phase,
    .tag_column, .tag_first, .tag_last, .bank_read_data, .m_vox_tready,
    .bank_read_enable(rtl.bank_read_enable), .bank_read_address(rtl.bank_read_address),
    .bank_write_enable(rtl.bank_write_enable),
    .bank_write_address(rtl_written.bank_write_address),
    .bank_write_data(rtl_written.bank_write_data), .m_vox_tvalid(rtl.m_vox_tvalid),
    .m_vox_tdata(rtl.m_vox_tdata), .m_vox_tlast(rtl.m_vox_tlast),
    .view_done(rtl.view_done), .tile_done(rtl.tile_done), .saturated(rtl.saturated)
  );

  bp_accum_mutant #(.LANES(LANES)) u_mutant (
    .clk, .rst_n, .scan_en, .advance, .contribution, .tag_valid, .tag_phase,
    .tag_column, .tag_first, .tag_last, .bank_read_data, .m_vox_tready,
    .bank_read_enable(mutant.bank_read_enable), .bank_read_address(mutant.bank_read_address),
    .bank_write_enable(mutant.bank_write_enable),
    .bank_write_address(mutant_written.bank_write_address),
    .bank_write_data(mutant_written.bank_write_data), .m_vox_tvalid(mutant.m_vox_tvalid),
    .m_vox_tdata(mutant.m_vox_tdata), .m_vox_tlast(mutant.m_vox_tlast),
    .view_done(mutant.view_done), .tile_done(mutant.tile_done), .saturated(mutant.saturated)
  );

  assign outputs_differ = rtl != mutant;
  assign written_differs = rtl.bank_write_enable != '0 && rtl_written != mutant_written;

endmodule
