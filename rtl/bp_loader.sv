module bp_loader (
  input  logic clk,
  input  logic rst_n,
  input  logic fabric_rst_n,
  input  logic scan_en,

  input  logic enable,
  input  logic [3:0] slice_index,

  input  logic s_proj_tvalid,
  output logic s_proj_tready,
  input  logic [127:0] s_proj_tdata,
  input  logic s_proj_tlast,

  input  logic load_slot,
  input  logic load_slot_free,
  output logic view_start,
  output logic [15:0] view_angle,
  output logic signed [15:0] view_source_z,
  output logic view_commit,
  output logic commit_first,
  output logic commit_last,
  output logic [15:0] commit_row_origin,
  output logic [8:0] commit_window,
  output logic busy,
  output logic tile_open,
  output logic packet_error,

  input  logic [7:0] bank_requested,
  output logic [7:0] bank_priority,
  output logic [7:0] bank_write_enable,
  output logic [7:0][7:0] bank_write_address,
  output logic [7:0][63:0] bank_write_data
);

  typedef enum logic [2:0] {
    HEADER0,
    HEADER1,
    HEADER2,
    SAMPLES,
    DISCARD
  } position_t;

  position_t position;
  logic [8:0] column;
  logic half;
  logic ready;
  logic transfer;

  assign s_proj_tready = ready && rst_n;
  assign transfer = s_proj_tvalid && s_proj_tready;

  // header fields
  logic header_clk;
  logic [15:0] row_origin;
  logic [8:0] count;
  logic first;
  logic last;
  logic [15:0] window;
  logic used;
  logic checked;
  logic tile_open_state;
  logic in_packet;
  logic abandon;
  logic skip_rest;
  logic count_ok;
  logic [15:0] window_field;

  assign count_ok = s_proj_tdata[63:48] != '0 && s_proj_tdata[63:48] <= 16'd510;
  assign window_field = s_proj_tdata[16 * slice_index[2:0] +: 16];

  // The ranks that take stream data open their gates on registered terms
  // alone, and the stream's valid picks at their data inputs, because a gate's
  // clock pin lies early in the tree and its enable setup is long, which the
  // port's budget cannot meet.
  logic header_armed;

  assign header_armed = ready && ((position == HEADER0 && !skip_rest) || position == HEADER1 || position == HEADER2);

  bp_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_armed | !rst_n),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk)
    if (s_proj_tvalid)
      if (position == HEADER0) begin
        view_angle <= s_proj_tdata[15:0];
        view_source_z <= s_proj_tdata[31:16];
        row_origin <= s_proj_tdata[47:32];
        count <= s_proj_tdata[56:48];
        first <= s_proj_tdata[64];
        last <= s_proj_tdata[65];
      end
      else if ((position == HEADER1) != slice_index[3])
        window <= window_field;

  // window of this slice
  logic [16:0] window_end;
  logic window_bad;
  logic kept;
  logic last_beat;
  logic [8:0] offset;

  assign window_end = 17'(window) + 17'd64;
  assign window_bad = window_end >= 17'(count);
  assign kept = position == SAMPLES && used && !window_bad
                && 16'(column) >= window && 17'(column) <= window_end;
  assign last_beat = half && column == count - 9'd1;
  assign offset = column - window[8:0];

  // one column of samples, and the one before it
  logic lower_clk;
  logic column_clk;
  logic [127:0] lower_rows;
  logic [255:0] current;
  logic [255:0] previous;

  bp_clock_gate u_lower_gate (
    .clk(clk),
    .enable((ready && kept && !half) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  bp_clock_gate u_column_gate (
    .clk(clk),
    .enable((ready && kept && half) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge lower_clk)
    if (s_proj_tvalid)
      lower_rows <= s_proj_tdata;

  always_ff @(posedge column_clk)
    if (s_proj_tvalid) begin
      current <= {s_proj_tdata, lower_rows};
      previous <= current;
    end

  // word (r, c) goes to bank r mod 8, the lower row of a bank first
  logic [15:0] pending;
  logic [15:0] pending_after;
  logic [15:0] pending_next;
  logic [5:0] pending_column;
  logic [7:0] pending_bank;
  logic [15:0] written;
  logic new_words;

  function automatic logic [15:0] sample(input logic [255:0] samples, input int row);
    sample = row > 15 ? 16'd0 : samples[16 * row +: 16];
  endfunction

  function automatic logic [63:0] neighbourhood(input int row, input logic [255:0] left,
                                                input logic [255:0] right);
    neighbourhood = {sample(right, row + 1), sample(left, row + 1), sample(right, row), sample(left, row)};
  endfunction

  always_comb
    for (int b = 0; b < 8; b++) begin
      pending_bank[b] = pending[b] || pending[b + 8];
      bank_write_enable[b] = pending_bank[b] && (bank_priority[b] || !bank_requested[b]);
      written[b] = bank_write_enable[b] && pending[b];
      written[b + 8] = bank_write_enable[b] && !pending[b];
      bank_write_address[b] = {load_slot, !pending[b], pending_column};
      bank_write_data[b] = pending[b] ? neighbourhood(b, previous, current)
                                      : neighbourhood(b + 8, previous, current);
    end

  assign new_words = transfer && kept && half && offset != '0;
  assign pending_after = pending & ~written;

  // ready and write priority
  logic at_most_one;
  logic header2_ok;
  logic hold_needs_empty;
  logic advance_needs_empty;
  logic ready_hold;
  logic ready_advance;
  logic commit_pending;
  logic finish;

  assign at_most_one = (pending_after[7:0] & pending_after[15:8]) == '0;
  assign header2_ok = !used || (load_slot_free && !commit_pending);
  assign hold_needs_empty = kept && half;
  assign advance_needs_empty = kept && !half;
  assign ready_hold = position == HEADER2 ? header2_ok : !hold_needs_empty || at_most_one;
  assign ready_advance = position == HEADER1 ? header2_ok : !advance_needs_empty || at_most_one;

  // The next state is formed for each value of the stream's valid, which then
  // picks one at the registers' inputs and so passes a single gate.
  // A column may be taken while each bank still holds one word, and the writes
  // then take priority in that cycle so that none is overwritten.
  logic [1:0] taken;
  logic [1:0][15:0] pending_choice;
  logic [1:0] ready_choice;
  logic [1:0] commit_choice;
  logic [1:0][7:0] priority_choice;
  logic commit_pending_next;

  always_comb
    for (int valid = 0; valid < 2; valid++) begin
      logic words;
      logic needs_empty;
      logic ends_view;
      taken[valid] = valid == 1 && s_proj_tready;
      words = taken[valid] && kept && half && offset != '0;
      pending_choice[valid] = words ? '1 : pending_after;
      ready_choice[valid] = taken[valid] ? s_proj_tlast || ready_advance : ready_hold;
      needs_empty = taken[valid] ? !s_proj_tlast && advance_needs_empty : hold_needs_empty;
      ends_view = taken[valid] && s_proj_tlast && position == SAMPLES && last_beat && !window_bad && used;
      commit_choice[valid] = ends_view || (commit_pending && !view_commit);
      for (int b = 0; b < 8; b++)
        priority_choice[valid][b] = ((needs_empty && (ready_choice[valid] || valid == 1)) || commit_choice[valid])
                                    && (pending_choice[valid][b] || pending_choice[valid][b + 8]);
    end

  assign pending_next = s_proj_tvalid ? pending_choice[1] : pending_choice[0];
  assign commit_pending_next = s_proj_tvalid ? commit_choice[1] : commit_choice[0];

  always_ff @(posedge clk)
    if (!rst_n) begin
      ready <= 1'b0;
      bank_priority <= '0;
      pending <= '0;
    end
    else begin
      ready <= s_proj_tvalid ? ready_choice[1] : ready_choice[0];
      bank_priority <= s_proj_tvalid ? priority_choice[1] : priority_choice[0];
      pending <= pending_next;
    end

  // loaded whenever the words run out, so that no stream handshake drives it
  always_ff @(posedge clk)
    if (pending_after == '0)
      pending_column <= offset[5:0] - 6'd1;

  // A compute reset alone may fall inside a packet, and the rest of that packet
  // is then skipped to its s_proj_tlast without any check, like a packet whose
  // header beat 0 is taken while ENABLE is clear. A system reset asserts hresetn
  // as well (fabric_rst_n, synchronized to clk), and the source then starts
  // with a header.
  always_ff @(posedge clk)
    if (!rst_n)
      skip_rest <= fabric_rst_n && (skip_rest || position != HEADER0);
    else if (transfer && s_proj_tlast)
      skip_rest <= 1'b0;

  // packet framing
  logic packet_checked;
  logic malformed;
  logic packet_end;

  assign packet_end = transfer && s_proj_tlast;
  assign finish = packet_end && position == SAMPLES && last_beat && !window_bad && used;
  assign packet_checked = position == HEADER0 ? enable : checked;

  always_comb
    case (position)
      SAMPLES: malformed = !last_beat || window_bad;
      DISCARD: malformed = 1'b1;
      default: malformed = 1'b1;
    endcase

  // the framing state after a taken beat, which the stream's valid then picks
  logic discard_error;
  position_t position_taken;
  logic checked_taken;
  logic used_taken;
  logic discard_error_taken;
  logic packet_error_taken;
  logic view_start_taken;

  always_comb begin
    position_taken = position;
    checked_taken = checked;
    used_taken = used;
    discard_error_taken = discard_error;
    packet_error_taken = s_proj_tlast && packet_checked && (position == DISCARD ? discard_error : malformed);
    view_start_taken = position == HEADER2 && !s_proj_tlast && used;
    case (position)
      HEADER0: begin
        checked_taken = enable;
        used_taken = enable && count_ok && (s_proj_tdata[64] || (tile_open_state && !abandon));
        discard_error_taken = !count_ok;
        if (s_proj_tlast)
          position_taken = HEADER0;
        else if (!enable || !count_ok)
          position_taken = DISCARD;
        else
          position_taken = HEADER1;
      end
      HEADER1: position_taken = s_proj_tlast ? HEADER0 : HEADER2;
      HEADER2: position_taken = s_proj_tlast ? HEADER0 : SAMPLES;
      SAMPLES: begin
        discard_error_taken = 1'b1;
        if (s_proj_tlast)
          position_taken = HEADER0;
        else if (last_beat || window_bad)
          position_taken = DISCARD;
      end
      default: if (s_proj_tlast) position_taken = HEADER0;
    endcase
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      position <= HEADER0;
      used <= 1'b0;
      checked <= 1'b0;
      discard_error <= 1'b0;
      packet_error <= 1'b0;
      view_start <= 1'b0;
    end
    else begin
      packet_error <= s_proj_tvalid && s_proj_tready && !skip_rest && packet_error_taken;
      view_start <= s_proj_tvalid && s_proj_tready && view_start_taken;
      if (s_proj_tvalid && s_proj_tready && !skip_rest) begin
        position <= position_taken;
        checked <= checked_taken;
        used <= used_taken;
        discard_error <= discard_error_taken;
      end
    end

  always_ff @(posedge clk)
    if (s_proj_tvalid && s_proj_tready)
      if (position == HEADER2) begin
        column <= '0;
        half <= 1'b0;
      end
      else if (position == SAMPLES) begin
        column <= column + 9'(half);
        half <= !half;
      end

  // views and tiles
  assign view_commit = commit_pending && pending == '0;
  assign in_packet = used && position != HEADER0;

  // A clear of ENABLE inside a used packet is held until the packet has ended,
  // so that setting ENABLE again before its last beat still abandons the tile.
  always_ff @(posedge clk)
    if (!rst_n) begin
      commit_pending <= 1'b0;
      tile_open_state <= 1'b0;
      abandon <= 1'b0;
    end
    else begin
      commit_pending <= commit_pending_next;
      abandon <= in_packet && (abandon || !enable);
      if (finish)
        tile_open_state <= first ? !last : tile_open_state && !last;
      else if (!in_packet && (abandon || !enable))
        tile_open_state <= 1'b0;
    end

  always_ff @(posedge clk)
    if (!commit_pending) begin
      commit_first <= first;
      commit_last <= last;
      commit_row_origin <= row_origin;
      commit_window <= window[8:0];
    end

  assign busy = (used && position != HEADER0) || pending != '0 || commit_pending;
  assign tile_open = tile_open_state || (commit_pending && commit_last);

  new_words_fit: assert property (@(posedge clk) disable iff (!rst_n)
    new_words |-> pending_after == '0);

endmodule
