module bp_seq #(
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
  output logic load_slot,
  output logic load_slot_free,
  input  logic loader_busy,
  input  logic loader_tile_open,

  input  logic [1:0] view_ready,
  output logic walk_valid,
  output logic [8:0] walk_column,
  output logic walk_slot,

  input  logic column_valid,
  input  logic [8:0] column_index,
  input  logic column_slot,
  output logic [15:0] column_row_origin,
  output logic [8:0] column_window,

  output logic tag_valid,
  output logic [1:0] tag_phase,
  output logic [8:0] tag_column,
  output logic tag_first,
  output logic tag_last,

  input  logic view_done,
  input  logic tile_done,

  output logic idle,
  output logic tile_open
);

  localparam int PHASES = 8 / LANES;
  // the row stage of the lanes and the nine stages behind it
  localparam int TAG_STAGES = 10;

  // loaded views, one per slot
  logic [1:0] slot_full;
  logic [1:0] slot_first;
  logic [1:0] slot_last;
  logic [1:0][15:0] slot_row_origin;
  logic [1:0][8:0] slot_window;
  logic release_slot;
  logic released_slot;

  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_full <= '0;
      load_slot <= 1'b0;
    end
    else begin
      if (view_commit) begin
        slot_full[load_slot] <= 1'b1;
        load_slot <= !load_slot;
      end
      if (release_slot)
        slot_full[released_slot] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (view_commit) begin
      slot_first[load_slot] <= commit_first;
      slot_last[load_slot] <= commit_last;
      slot_row_origin[load_slot] <= commit_row_origin;
      slot_window[load_slot] <= commit_window;
    end

  assign load_slot_free = !slot_full[load_slot];
  assign column_row_origin = slot_row_origin[column_slot];
  assign column_window = slot_window[column_slot];

  // walk
  logic walk_clk;
  logic walking;
  logic count_odd;
  logic [1:0] countdown;
  logic parity_match;
  logic drain_pending;
  logic start;

  bp_clock_gate u_walk_gate (
    .clk(clk),
    .enable(advance | !rst_n),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  // with one phase a column starts every cycle, and column n starts on a count
  // of its own parity, which keeps each accumulator bank on its own parity.
  assign parity_match = PHASES == 1 ? count_odd == walk_column[0] : !count_odd;
  assign walk_valid = walking && countdown == '0 && parity_match;
  assign start = !walking && slot_full[walk_slot] && view_ready[walk_slot] && !drain_pending;

  always_ff @(posedge walk_clk)
    if (!rst_n) begin
      count_odd <= 1'b0;
      walking <= 1'b0;
      walk_column <= '0;
      walk_slot <= 1'b0;
      countdown <= '0;
    end
    else begin
      count_odd <= !count_odd;
      if (walk_valid) begin
        walk_column <= walk_column + 9'd1;
        countdown <= 2'(PHASES - 1);
        if (walk_column == 9'd511) begin
          walking <= 1'b0;
          walk_slot <= !walk_slot;
        end
      end
      else begin
        if (countdown != '0)
          countdown <= countdown - 2'd1;
        if (start)
          walking <= 1'b1;
      end
    end

  // column tags, stage for stage beside the lanes
  logic [TAG_STAGES:1] stage_valid;
  logic [1:0] stage_phase [1:TAG_STAGES];
  logic [8:0] stage_column [1:TAG_STAGES];
  logic stage_first [1:TAG_STAGES];
  logic stage_last [1:TAG_STAGES];
  logic entry_slot;
  logic request_slot;

  always_ff @(posedge walk_clk)
    if (!rst_n)
      stage_valid <= '0;
    else begin
      if (column_valid)
        stage_valid[1] <= 1'b1;
      else if (stage_valid[1])
        stage_valid[1] <= stage_phase[1] != 2'(PHASES - 1);
      stage_valid[TAG_STAGES:2] <= stage_valid[TAG_STAGES-1:1];
    end

  // tag stages, each behind the valid of the one before. The phase count of
  // the first runs on the walk gate.
  for (genvar stage = 1; stage <= TAG_STAGES; stage++) begin : gen_stage
    logic stage_clk;
    logic [1:0] phase_q;
    logic [8:0] column_q;
    logic first_q;
    logic last_q;

    if (stage == 1) begin : gen_entry
      bp_clock_gate u_stage_gate (
        .clk(clk),
        .enable((advance & column_valid) | !rst_n),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge walk_clk)
        if (column_valid)
          phase_q <= '0;
        else
          phase_q <= phase_q + 2'd1;

      always_ff @(posedge stage_clk) begin
        column_q <= column_index;
        first_q <= slot_first[column_slot];
        last_q <= slot_last[column_slot];
        entry_slot <= column_slot;
      end
    end
    else begin : gen_follow
      bp_clock_gate u_stage_gate (
        .clk(clk),
        .enable((advance & stage_valid[stage-1]) | !rst_n),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        phase_q <= stage_phase[stage-1];
        column_q <= stage_column[stage-1];
        first_q <= stage_first[stage-1];
        last_q <= stage_last[stage-1];
      end

      if (stage == 2) begin : gen_slot
        always_ff @(posedge stage_clk)
          request_slot <= entry_slot;
      end
    end

    assign stage_phase[stage] = phase_q;
    assign stage_column[stage] = column_q;
    assign stage_first[stage] = first_q;
    assign stage_last[stage] = last_q;
  end

  assign tag_valid = stage_valid[TAG_STAGES];
  assign tag_phase = stage_phase[TAG_STAGES];
  assign tag_column = stage_column[TAG_STAGES];
  assign tag_first = stage_first[TAG_STAGES];
  assign tag_last = stage_last[TAG_STAGES];

  // a slot is free once its last column has left the request stage
  assign release_slot = advance && stage_valid[2] && stage_phase[2] == 2'(PHASES - 1)
                        && stage_column[2] == 9'd511;
  assign released_slot = request_slot;

  // tile and status
  logic [1:0] accumulating;
  logic [1:0] closed_tiles;

  always_ff @(posedge clk)
    if (!rst_n) begin
      drain_pending <= 1'b0;
      closed_tiles <= '0;
      accumulating <= '0;
    end
    else begin
      if (advance && walk_valid && walk_column == 9'd511 && slot_last[walk_slot])
        drain_pending <= 1'b1;
      else if (tile_done)
        drain_pending <= 1'b0;
      closed_tiles <= closed_tiles + 2'(view_commit && commit_last) - 2'(tile_done);
      accumulating <= accumulating + 2'(release_slot) - 2'(view_done);
    end

  assign idle = !loader_busy && slot_full == '0 && !walking && accumulating == '0 && !drain_pending;
  // closed tiles not yet drained: one draining and one in each slot
  assign tile_open = loader_tile_open || closed_tiles != '0;

endmodule
