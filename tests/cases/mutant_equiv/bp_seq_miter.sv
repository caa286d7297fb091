// Miter of the sequencer and a mutant of it (bp_seq_mutant, which
// scripts/mutant_equiv.sh writes), fed the same inputs, all of them free.
// Every output must be equal in every cycle, but tag_phase, which must be
// equal whenever tag_valid is 1: its one reader in bp_slice, bp_accum, loads it
// only with tag_valid or in reset, and reads its copy only with the valid that
// it loads beside it, which reset clears.
module bp_seq_miter #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic view_commit,
  input  logic commit_first,
  input  logic commit_last,
  input  logic [15:0] commit_row_origin,
  input  logic [8:0] commit_window,
  input  logic loader_busy,
  input  logic loader_tile_open,
  input  logic [1:0] view_ready,
  input  logic column_valid,
  input  logic [8:0] column_index,
  input  logic column_slot,
  input  logic view_done,
  input  logic tile_done
);

  typedef struct packed {
    logic load_slot;
    logic load_slot_free;
    logic walk_valid;
    logic [8:0] walk_column;
    logic walk_slot;
    logic [15:0] column_row_origin;
    logic [8:0] column_window;
    logic tag_valid;
    logic [8:0] tag_column;
    logic tag_first;
    logic tag_last;
    logic idle;
    logic tile_open;
  } outputs_t;

  outputs_t rtl, mutant;
  logic [1:0] rtl_tag_phase, mutant_tag_phase;

  bp_seq #(.LANES(LANES)) u_rtl (
    .clk, .rst_n, .scan_en, .advance, .view_commit, .commit_first, .commit_last,
    .commit_row_origin, .commit_window, .loader_busy, .loader_tile_open, .view_ready,
    .column_valid, .column_index, .column_slot, .view_done, .tile_done,
    .load_slot(rtl.load_slot), .load_slot_free(rtl.load_slot_free),
    .walk_valid(rtl.walk_valid), .walk_column(rtl.walk_column), .walk_slot(rtl.walk_slot),
    .column_row_origin(rtl.column_row_origin), .column_window(rtl.column_window),
    .tag_valid(rtl.tag_valid), .tag_phase(rtl_tag_phase), .tag_column(rtl.tag_column),
    .tag_first(rtl.tag_first), .tag_last(rtl.tag_last), .idle(rtl.idle), .tile_open(rtl.tile_open)
  );

  bp_seq_mutant #(.LANES(LANES)) u_mutant (
    .clk, .rst_n, .scan_en, .advance, .view_commit, .commit_first, .commit_last,
    .commit_row_origin, .commit_window, .loader_busy, .loader_tile_open, .view_ready,
    .column_valid, .column_index, .column_slot, .view_done, .tile_done,
    .load_slot(mutant.load_slot), .load_slot_free(mutant.load_slot_free),
    .walk_valid(mutant.walk_valid), .walk_column(mutant.walk_column), .walk_slot(mutant.walk_slot),
    .column_row_origin(mutant.column_row_origin), .column_window(mutant.column_window),
    .tag_valid(mutant.tag_valid), .tag_phase(mutant_tag_phase), .tag_column(mutant.tag_column),
    .tag_first(mutant.tag_first), .tag_last(mutant.tag_last), .idle(mutant.idle), .tile_open(mutant.tile_open)
  );

  always_comb begin
    outputs_equal: assert (rtl == mutant);
    if (rtl.tag_valid)
      valid_phase_equal: assert (rtl_tag_phase == mutant_tag_phase);
  end

endmodule
