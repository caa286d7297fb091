module bp_accum_miter #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic [LANES-1:0][23:0] contribution,
  input  logic tag_valid,
  input  logic [1:0] tag_phase,
  input  logic [1:0] tag_phase_other,
  input  logic [8:0] tag_column,
  input  logic tag_first,
  input  logic tag_last,
  input  logic [1:0][255:0] bank_read_data,
  input  logic m_vox_tready,
  output logic outputs_differ,
  output logic phase_differs,
  output logic state_differs
);

  typedef struct packed {
    logic [1:0] bank_read_enable;
    logic [7:0] bank_read_address;
    logic [1:0] bank_write_enable;
    logic [7:0] bank_write_address;
    logic [255:0] bank_write_data;
    logic m_vox_tvalid;
    logic [127:0] m_vox_tdata;
    logic m_vox_tlast;
    logic view_done;
    logic tile_done;
    logic saturated;
  } outputs_t;

  outputs_t a, b;

  bp_accum #(.LANES(LANES)) u_a (
    .clk, .rst_n, .scan_en, .advance, .contribution, .tag_valid, .tag_phase,
    .tag_column, .tag_first, .tag_last, .bank_read_data, .m_vox_tready,
    .bank_read_enable(a.bank_read_enable), .bank_read_address(a.bank_read_address),
    .bank_write_enable(a.bank_write_enable), .bank_write_address(a.bank_write_address),
    .bank_write_data(a.bank_write_data), .m_vox_tvalid(a.m_vox_tvalid),
    .m_vox_tdata(a.m_vox_tdata), .m_vox_tlast(a.m_vox_tlast),
    .view_done(a.view_done), .tile_done(a.tile_done), .saturated(a.saturated)
  );

  // the second copy sees its own phase whenever no tag is valid
  bp_accum #(.LANES(LANES)) u_b (
    .clk, .rst_n, .scan_en, .advance, .contribution, .tag_valid,
    .tag_phase(tag_valid ? tag_phase : tag_phase_other),
    .tag_column, .tag_first, .tag_last, .bank_read_data, .m_vox_tready,
    .bank_read_enable(b.bank_read_enable), .bank_read_address(b.bank_read_address),
    .bank_write_enable(b.bank_write_enable), .bank_write_address(b.bank_write_address),
    .bank_write_data(b.bank_write_data), .m_vox_tvalid(b.m_vox_tvalid),
    .m_vox_tdata(b.m_vox_tdata), .m_vox_tlast(b.m_vox_tlast),
    .view_done(b.view_done), .tile_done(b.tile_done), .saturated(b.saturated)
  );

  assign outputs_differ = a != b;

  // Reset and scan shift open the input gate whatever tag_valid is, so the two
  // copies can hold different phases while input_valid is 0.
  assign phase_differs = u_a.input_valid && u_a.input_phase != u_b.input_phase;

  // every other flip-flop and latch, listed by scripts/accum_phase_equiv.sh
  `include "accum_state.svh"

endmodule
