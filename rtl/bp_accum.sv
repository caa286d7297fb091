module bp_accum #(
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

  output logic [1:0] bank_read_enable,
  output logic [7:0] bank_read_address,
  output logic [1:0] bank_write_enable,
  output logic [7:0] bank_write_address,
  output logic [255:0] bank_write_data,
  input  logic [1:0][255:0] bank_read_data,

  output logic m_vox_tvalid,
  input  logic m_vox_tready,
  output logic [127:0] m_vox_tdata,
  output logic m_vox_tlast,

  output logic view_done,
  output logic tile_done,
  output logic saturated
);

  localparam int PHASES = 8 / LANES;
  // the sum is formed this many cycles after phase 0 enters, and read two before
  localparam int SUM_DELAY = PHASES < 2 ? 2 : PHASES;
  localparam int READ_PHASE = SUM_DELAY - 2;

  // next state of the drain, with the read it issues
  typedef struct packed {
    logic read;
    logic draining;
    logic [8:0] column;
    logic read_last;
    logic captured_valid;
    logic upper_valid;
    logic upper_last;
    logic output_valid;
  } drain_step_t;

  logic pipe_clk;

  bp_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(advance | !rst_n),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // a bank is read only on the count parity given here and written only on
  // the other. With one phase the two banks alternate every cycle.
  function automatic logic read_parity(input logic bank);
    read_parity = PHASES == 1 ? bank : 1'b0;
  endfunction

  // input stage
  logic count_odd;
  logic input_valid;
  logic [PHASES-1:0] phase_valid;
  logic [1:0] input_phase;
  logic [8:0] input_column;
  logic input_first;
  logic input_last;
  logic [LANES-1:0][23:0] input_contribution;

  always_ff @(posedge pipe_clk)
    if (!rst_n) begin
      count_odd <= 1'b0;
      input_valid <= 1'b0;
      phase_valid <= '0;
    end
    else begin
      count_odd <= !count_odd;
      input_valid <= tag_valid;
      for (int p = 0; p < PHASES; p++)
        phase_valid[p] <= tag_valid && tag_phase == 2'(p);
    end

  logic input_clk;

  bp_clock_gate u_input_gate (
    .clk(clk),
    .enable((advance & tag_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_phase <= tag_phase;
    input_column <= tag_column;
    input_first <= tag_first;
    input_last <= tag_last;
    input_contribution <= contribution;
  end

  // phase_valid is the input stage's valid and phase, decoded a stage early so
  // that advance reaches the phase gates and the walk read through one gate
  input_phase_decoded: assert property (@(posedge clk) disable iff (!rst_n)
    phase_valid == PHASES'(input_valid ? 1 << input_phase : 0));

  // contributions of one column, gathered over its phases
  logic [7:0][23:0] gathered;
  logic gathered_valid;
  logic [8:0] gathered_column;
  logic gathered_last;

  for (genvar p = 0; p < PHASES; p++) begin : gen_phase
    logic phase_clk;

    bp_clock_gate u_phase_gate (
      .clk(clk),
      .enable((advance & phase_valid[p]) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(phase_clk)
    );

    logic [LANES-1:0][23:0] part;

    always_ff @(posedge phase_clk)
      part <= input_contribution;

    assign gathered[LANES * p +: LANES] = part;

    if (p == PHASES - 1) begin : gen_tag
      always_ff @(posedge phase_clk) begin
        gathered_column <= input_column;
        gathered_last <= input_last;
      end
    end
  end

  always_ff @(posedge pipe_clk)
    if (!rst_n)
      gathered_valid <= 1'b0;
    else
      gathered_valid <= input_valid && input_phase == 2'(PHASES - 1);

  // with one phase the next column arrives before the sum, so hold a copy
  logic [7:0][23:0] addend;
  logic addend_valid;
  logic [8:0] addend_column;
  logic addend_last;

  if (PHASES == 1) begin : gen_hold
    always_ff @(posedge pipe_clk)
      if (!rst_n)
        addend_valid <= 1'b0;
      else
        addend_valid <= gathered_valid;

    logic addend_clk;

    bp_clock_gate u_addend_gate (
      .clk(clk),
      .enable((advance & gathered_valid) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(addend_clk)
    );

    always_ff @(posedge addend_clk) begin
      addend <= gathered;
      addend_column <= gathered_column;
      addend_last <= gathered_last;
    end
  end
  else begin : gen_direct
    assign addend = gathered;
    assign addend_valid = gathered_valid;
    assign addend_column = gathered_column;
    assign addend_last = gathered_last;
  end

  // read of the column word
  logic walk_read;
  logic walk_first;
  logic capture_zero;
  logic draining;
  logic drain_read;
  logic read_pending;
  logic [8:0] drain_column;
  logic capture_load;
  logic capture_bank;
  logic [255:0] sum_base;
  logic [255:0] drain_word;


  assign walk_read = phase_valid[READ_PHASE] && !input_first && count_odd == read_parity(input_column[0]);
  assign walk_first = phase_valid[READ_PHASE] && input_first;

  // A stalled cycle would repeat the read, whose word is captured only in an
  // advancing one, so the bank is selected only when the pipeline advances.
  always_comb begin
    bank_read_enable = '0;
    if (walk_read && advance)
      bank_read_enable[input_column[0]] = 1'b1;
    if (drain_read)
      bank_read_enable[drain_column[0]] = 1'b1;
  end

  // The walk of a tile waits for the drain of the one before, so the drain's
  // own flag picks the address and the port reaches no address pin.
  assign bank_read_address = draining ? drain_column[8:1] : input_column[8:1];

  // the word lands one cycle after its read, stalled or not. A read repeated
  // in a stalled cycle is not captured, so the word stays until its sum. The
  // first view of a tile reads nothing and captures zero in the same slot,
  // which keeps that choice off the adders.
  always_ff @(posedge clk)
    if (!rst_n) begin
      capture_load <= 1'b0;
      capture_zero <= 1'b0;
    end
    else begin
      capture_load <= ((walk_read || walk_first) && advance) || drain_read;
      capture_zero <= walk_first && advance;
    end

  always_ff @(posedge clk)
    capture_bank <= draining ? drain_column[0] : input_column[0];

  // with one phase the next column's word lands before this column's sum, so
  // each bank gets its own capture register.
  if (PHASES == 1) begin : gen_two_captures
    logic drain_bank;

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
      logic capture_clk;
      logic [255:0] captured;

      bp_clock_gate u_capture_gate (
        .clk(clk),
        .enable((capture_load && capture_bank == 1'(bank)) | !rst_n),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
      );

      always_ff @(posedge capture_clk)
        captured <= capture_zero ? '0 : bank_read_data[bank];
    end

    always_ff @(posedge clk)
      if (read_pending)
        drain_bank <= capture_bank;

    assign sum_base = addend_column[0] ? gen_bank[1].captured : gen_bank[0].captured;
    assign drain_word = drain_bank ? gen_bank[1].captured : gen_bank[0].captured;
  end
  else begin : gen_one_capture
    logic capture_clk;
    logic [255:0] captured;

    bp_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_load | !rst_n),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk)
      captured <= capture_zero ? '0 : bank_read_data[capture_bank];

    assign sum_base = captured;
    assign drain_word = captured;
  end

  // saturating sums, written on the other parity
  logic sum_valid;
  logic sum_ends_view;
  logic [8:0] sum_column;
  logic sum_last;

  always_ff @(posedge pipe_clk)
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_ends_view <= 1'b0;
    end
    else begin
      sum_valid <= addend_valid;
      sum_ends_view <= addend_valid && addend_column == 9'd511;
    end

  logic [7:0][31:0] sum;
  logic [7:0] overflow;

  // Carries of the low 24 bits of each sum, by a prefix network with every
  // level kept. Synthesis times the capture word on an ideal clock, not on its
  // gated one, and would otherwise build a slower chain that fails.
  localparam int CARRY_LEVELS = $clog2(24) + 1;

  (* keep *) logic [7:0][CARRY_LEVELS-1:0][23:0] carry_generate;
  (* keep *) logic [7:0][CARRY_LEVELS-1:0][23:0] carry_propagate;

  always_comb
    for (int k = 0; k < 8; k++) begin
      carry_generate[k][0] = addend[k] & sum_base[32 * k +: 24];
      carry_propagate[k][0] = addend[k] | sum_base[32 * k +: 24];
      for (int level = 1; level < CARRY_LEVELS; level++)
        for (int i = 0; i < 24; i++) begin
          int below;
          below = ((i >> (level - 1)) << (level - 1)) - 1;
          if ((i >> (level - 1)) % 2 == 1) begin
            carry_generate[k][level][i] = carry_generate[k][level - 1][i]
                                          || (carry_propagate[k][level - 1][i] && carry_generate[k][level - 1][below]);
            carry_propagate[k][level][i] = carry_propagate[k][level - 1][i] && carry_propagate[k][level - 1][below];
          end
          else begin
            carry_generate[k][level][i] = carry_generate[k][level - 1][i];
            carry_propagate[k][level][i] = carry_propagate[k][level - 1][i];
          end
        end
    end

  // The top byte of a sum is that of its base, one more or one less, so the
  // carry out of the low 24 bits decides it and the overflow alone. Both
  // choices are formed beside the carries and the carry picks one.
  always_comb
    for (int k = 0; k < 8; k++) begin
      logic negative;
      logic [7:0] high;
      logic [23:0] low;
      logic carry;
      logic clamp_up;
      logic clamp_down;
      negative = addend[k][23];
      high = sum_base[32 * k + 24 +: 8];
      low = addend[k] ^ sum_base[32 * k +: 24] ^ {carry_generate[k][CARRY_LEVELS - 1][22:0], 1'b0};
      carry = carry_generate[k][CARRY_LEVELS - 1][23];
      clamp_up = !negative && high == 8'h7f;
      clamp_down = negative && high == 8'h80;
      if (carry) begin
        overflow[k] = clamp_up;
        sum[k] = {negative || clamp_up ? high : high + 8'd1, low | {24{clamp_up}}};
      end
      else begin
        overflow[k] = clamp_down;
        sum[k] = {!negative || clamp_down ? high : high - 8'd1, low & {24{!clamp_down}}};
      end
    end

  logic sum_clk;

  bp_clock_gate u_sum_gate (
    .clk(clk),
    .enable((advance & addend_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_column <= addend_column;
    sum_last <= addend_last;
    bank_write_data <= sum;
  end

  // A sum is written in the first cycle that presents it. The sum rank holds
  // through a stall, so the word is final then, and a write repeated in the
  // stalled cycles after it would select the bank for nothing.
  logic moved;

  always_ff @(posedge clk)
    if (!rst_n)
      moved <= 1'b0;
    else
      moved <= advance;

  always_comb begin
    bank_write_enable = '0;
    if (sum_valid && moved && count_odd != read_parity(sum_column[0]))
      bank_write_enable[sum_column[0]] = 1'b1;
  end

  assign bank_write_address = sum_column[8:1];

  // Saturation, from release 1.2. These registers run on the free clock, not
  // on the pipeline's gated one: each capture is taken in every cycle, and is
  // used only in the cycle after a clock edge at which the pipeline registered
  // a valid sum for its write. The count parity toggles at each such edge
  // alone, so it then differs from its own capture. A sum held while the
  // pipeline waits is counted once, and a total formed in a cycle without that
  // edge is never counted. The pulse on saturated follows the edge that
  // registered the sum by one cycle.
  logic [7:0] overflow_capture;
  logic valid_capture;
  logic count_capture;

  always_ff @(posedge clk) begin
    overflow_capture <= overflow;
    valid_capture <= addend_valid;
    count_capture <= count_odd;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      saturated <= 1'b0;
    else
      saturated <= valid_capture && count_odd != count_capture && |overflow_capture;

  // only a sum that the pipeline registered for its write sets the flag
  saturated_written: assert property (@(posedge clk) disable iff (!rst_n)
    saturated |-> $past(advance && addend_valid, 2));

  read_on_parity: assert property (@(posedge clk) disable iff (!rst_n)
    input_valid && input_phase == 2'(READ_PHASE) |-> count_odd == read_parity(input_column[0]));

  write_on_parity: assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid |-> count_odd != read_parity(sum_column[0]));

  // every registered sum is written once, in the first cycle that presents it
  sum_written_once: assert property (@(posedge clk) disable iff (!rst_n)
    (bank_write_enable != '0) == (sum_valid && moved));

  // a sum is formed only from a captured word that a selected bank returned
  written_word_known: assert property (@(posedge clk) disable iff (!rst_n)
    bank_write_enable != '0 |-> !$isunknown(bank_write_data));

  sum_end_decoded: assert property (@(posedge clk) disable iff (!rst_n)
    sum_ends_view == (sum_valid && sum_column == 9'd511));

  // the walk reads nothing while the drain runs
  drain_alone: assert property (@(posedge clk) disable iff (!rst_n)
    draining |-> !walk_read && !walk_first);

  // the walk selects a bank only in a cycle that takes its word
  walk_read_taken: assert property (@(posedge clk) disable iff (!rst_n)
    walk_read && !drain_read |-> (bank_read_enable != '0) == advance);

  // view and tile events
  logic view_end;
  logic drain_start;

  // the last column's test is registered beside the sum, so that advance
  // passes one gate to the view and tile events
  assign view_end = advance && sum_ends_view;

  always_ff @(posedge clk)
    if (!rst_n) begin
      view_done <= 1'b0;
      drain_start <= 1'b0;
    end
    else begin
      view_done <= view_end;
      drain_start <= view_end && sum_last;
    end

  // the drain moves the captured word to the output register half by half,
  // and its upper half waits in upper_half so that the next read can land
  logic read_pending_last;
  logic captured_valid;
  logic captured_last;
  logic upper_valid;
  logic upper_last;
  logic output_valid;
  logic upper_clk;
  logic output_clk;
  logic [127:0] upper_half;
  drain_step_t drain_next;

  // m_vox_tready comes late in the cycle, so the drain's next state is formed
  // from the registers for each value of the port and the port picks one. The
  // keep holds synthesis to that order.
  (* keep *) drain_step_t [1:0] drain_step;

  always_comb
    for (int ready = 0; ready < 2; ready++) begin
      logic taken;
      logic move_upper;
      logic move_captured;
      drain_step_t step;
      taken = !output_valid || ready == 1;
      move_upper = upper_valid && taken;
      move_captured = captured_valid && !upper_valid && taken;
      step.read = draining && !read_pending && (!captured_valid || move_captured);
      step.draining = draining;
      step.column = drain_column;
      if (drain_start) begin
        step.draining = 1'b1;
        step.column = '0;
      end
      else if (step.read) begin
        step.column = drain_column + 9'd1;
        if (drain_column == 9'd511)
          step.draining = 1'b0;
      end
      step.read_last = step.read && drain_column == 9'd511;
      step.captured_valid = read_pending || (captured_valid && !move_captured);
      step.upper_valid = move_captured || (upper_valid && !move_upper);
      step.upper_last = move_captured ? captured_last : upper_last;
      step.output_valid = (output_valid && ready == 0) || move_captured || move_upper;
      drain_step[ready] = step;
    end

  assign drain_next = m_vox_tready ? drain_step[1] : drain_step[0];
  assign drain_read = drain_step[0].read || (drain_step[1].read && m_vox_tready);

  always_ff @(posedge clk)
    if (!rst_n) begin
      draining <= 1'b0;
      drain_column <= '0;
      read_pending <= 1'b0;
      read_pending_last <= 1'b0;
      captured_valid <= 1'b0;
      captured_last <= 1'b0;
      upper_valid <= 1'b0;
      upper_last <= 1'b0;
      output_valid <= 1'b0;
      tile_done <= 1'b0;
    end
    else begin
      draining <= drain_next.draining;
      drain_column <= drain_next.column;
      read_pending <= drain_read;
      read_pending_last <= drain_next.read_last;
      captured_valid <= drain_next.captured_valid;
      if (read_pending)
        captured_last <= read_pending_last;
      upper_valid <= drain_next.upper_valid;
      upper_last <= drain_next.upper_last;
      output_valid <= drain_next.output_valid;
      tile_done <= output_valid && m_vox_tready && m_vox_tlast;
    end

  // The gates open for every beat that is waiting, and the port decides at
  // the data inputs whether it moves, so that no gate enable sees the port.
  bp_clock_gate u_upper_gate (
    .clk(clk),
    .enable((captured_valid & !upper_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  bp_clock_gate u_output_gate (
    .clk(clk),
    .enable(captured_valid | upper_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // what the two registers take if the port holds the beat, formed ahead of
  // the port like the drain's next state
  (* keep *) logic [127:0] upper_waiting;
  (* keep *) logic [128:0] output_beat;
  (* keep *) logic [128:0] output_waiting;

  assign upper_waiting = output_valid && rst_n ? upper_half : drain_word[255:128];
  assign output_beat = upper_valid ? {upper_half, upper_last} : {drain_word[127:0], 1'b0};
  assign output_waiting = output_valid ? {m_vox_tdata, m_vox_tlast} : output_beat;

  always_ff @(posedge upper_clk)
    upper_half <= m_vox_tready ? drain_word[255:128] : upper_waiting;

  always_ff @(posedge output_clk)
    if (!rst_n) begin
      m_vox_tdata <= '0;
      m_vox_tlast <= 1'b0;
    end
    else
      {m_vox_tdata, m_vox_tlast} <= m_vox_tready ? output_beat : output_waiting;

  // no beat is offered while the domain is in reset
  assign m_vox_tvalid = output_valid && rst_n;

endmodule
