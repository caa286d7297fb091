module xbar_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam real CLK_PERIOD = 1.0;
  localparam int REQUESTS = 3;
  localparam int SEQUENCE_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 2000;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [LANES-1:0] request_valid = '0;
  logic [LANES-1:0][2:0] request_bank = '0;
  logic [LANES-1:0][7:0] request_address = '0;
  logic [7:0] bank_priority = '0;
  logic [7:0] bank_requested;
  logic [7:0] bank_read_enable;
  logic [7:0][7:0] bank_read_address;
  logic [7:0][63:0] bank_read_data;
  logic stall;
  logic [LANES-1:0][63:0] lane_word;
  logic [7:0] bank_write_enable = '0;
  logic [7:0][7:0] bank_write_address = '0;
  logic [7:0][63:0] bank_write_data = '0;

  bp_xbar #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_bank(request_bank),
    .request_address(request_address),
    .bank_priority(bank_priority),
    .bank_requested(bank_requested),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .stall(stall),
    .lane_word(lane_word)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_row_bank
    bp_row_bank u_row_bank (
      .clk(clk),
      .rst_n(rst_n),
      .read_enable(bank_read_enable[b]),
      .read_address(bank_read_address[b]),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address[b]),
      .write_data(bank_write_data[b]),
      .read_data(bank_read_data[b])
    );
  end

  // word contents
  // Bit 11 of every 16-bit field marks a word that the loader writes during
  // the sequence, so that a misplaced word can be named in the log.
  function automatic logic [63:0] preloaded_word(input int bank, input int address);
    logic [63:0] word;
    for (int field = 0; field < 4; field++)
      word[16 * field +: 16] = {4'(field), 1'b0, 3'(bank), 8'(address)};
    return word;
  endfunction

  function automatic logic [63:0] loader_word(input int bank, input int address);
    logic [63:0] word;
    for (int field = 0; field < 4; field++)
      word[16 * field +: 16] = {4'(field), 1'b1, 3'(bank), 8'(address)};
    return word;
  endfunction

  function automatic string word_name(input logic [63:0] word);
    if ($isunknown(word))
      return "an unknown word";
    if (word == preloaded_word(int'(word[10:8]), int'(word[7:0])))
      return $sformatf("the word of bank %0d address 0x%02h", word[10:8], word[7:0]);
    if (word == loader_word(int'(word[10:8]), int'(word[7:0])))
      return $sformatf("the loader's word for bank %0d address 0x%02h", word[10:8], word[7:0]);
    return $sformatf("0x%016h", word);
  endfunction

  // requests X, Y and Z
  // X has two lanes on one word and no conflict. Y has lanes 0 and 1 on two
  // words of bank 2 and lanes 2 and 3 on two words of bank 5, so lanes 1 and 3
  // wait, and the loader then holds both banks for two cycles. Z drops lane 2.
  string request_name [REQUESTS] = '{"X", "Y", "Z"};
  logic [LANES-1:0] sequence_valid [REQUESTS] = '{4'b1111, 4'b1111, 4'b1011};
  int sequence_bank [REQUESTS][LANES] = '{'{2, 2, 5, 6}, '{2, 2, 5, 5}, '{1, 2, 4, 5}};
  int sequence_address [REQUESTS][LANES] = '{'{'h05, 'h05, 'h21, 'h31},
                                             '{'h40, 'h41, 'h42, 'h43},
                                             '{'h50, 'h51, 'h52, 'h53}};

  localparam int X = 0;
  localparam int Y = 1;
  localparam int Z = 2;
  localparam int PRIORITY_CYCLES = 2;
  localparam logic [7:0] PRIORITY_BANKS = 8'b0010_0100;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  function automatic string reads();
    string text = "";
    for (int b = 0; b < 8; b++)
      if (bank_read_enable[b] === 1'b1)
        text = {text, $sformatf(" %0d:%02h", b, bank_read_address[b])};
    return text == "" ? " none" : text;
  endfunction

  // true when the bank reads of this cycle are exactly those of the given lanes
  function automatic bit reads_lanes(input int request, input logic [LANES-1:0] lanes);
    logic [7:0] enable = '0;
    logic [7:0][7:0] address = '0;
    for (int l = 0; l < LANES; l++)
      if (lanes[l]) begin
        enable[sequence_bank[request][l]] = 1'b1;
        address[sequence_bank[request][l]] = 8'(sequence_address[request][l]);
      end
    if (bank_read_enable !== enable)
      return 1'b0;
    for (int b = 0; b < 8; b++)
      if (enable[b] && bank_read_address[b] !== address[b])
        return 1'b0;
    return 1'b1;
  endfunction

  // true when the given lanes still ask for their banks
  function automatic bit requests_lanes(input int request, input logic [LANES-1:0] lanes);
    for (int l = 0; l < LANES; l++)
      if (lanes[l] && (bank_requested[sequence_bank[request][l]] !== 1'b1
                       || bank_read_address[sequence_bank[request][l]] !== 8'(sequence_address[request][l])))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  logic [63:0] received [REQUESTS][LANES];
  bit [4:1] step_seen = '0;

  initial begin : main
    int stage_request;
    int landing_request;
    int next_request;
    int stage_cycles;
    int cycle;
    bit stalled;
    int checked;
    int wrong;

    // reset, then every word of every row bank through the write port
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      for (int b = 0; b < 8; b++) begin
        bank_write_enable[b] = 1'b1;
        bank_write_address[b] = 8'(address);
        bank_write_data[b] = preloaded_word(b, address);
      end
    end
    @(negedge clk);
    bank_write_enable = '0;
    repeat (3) @(negedge clk);

    // The lanes' request and landing stages are modelled here. Both load at a
    // clock edge only when the cycle before it did not stall, and the landing
    // request takes lane_word at that edge.
    stage_request = -1;
    landing_request = -1;
    next_request = 0;
    stage_cycles = 0;
    stalled = 1'b0;
    for (cycle = 0; cycle < SEQUENCE_CYCLES; cycle++) begin
      @(negedge clk);
      if (!stalled) begin
        landing_request = stage_request;
        stage_request = -1;
        if (next_request < REQUESTS) begin
          stage_request = next_request;
          next_request++;
        end
        stage_cycles = 0;
        request_valid = '0;
        if (stage_request >= 0)
          for (int l = 0; l < LANES; l++) begin
            request_valid[l] = sequence_valid[stage_request][l];
            request_bank[l] = 3'(sequence_bank[stage_request][l]);
            request_address[l] = 8'(sequence_address[stage_request][l]);
          end
      end
      stage_cycles++;

      // loader priority in the second and third cycle of Y
      bank_priority = '0;
      bank_write_enable = '0;
      if (stage_request == Y && stage_cycles >= 2 && stage_cycles < 2 + PRIORITY_CYCLES)
        for (int b = 0; b < 8; b++)
          if (PRIORITY_BANKS[b]) begin
            bank_priority[b] = 1'b1;
            bank_write_enable[b] = 1'b1;
            bank_write_address[b] = 8'h80 + 8'(stage_cycles);
            bank_write_data[b] = loader_word(b, 'h80 + stage_cycles);
          end

      #(CLK_PERIOD / 4.0);
      $display("cycle %0d: request %s, landing %s, stall %b, priority %b, reads%s", cycle,
               stage_request >= 0 ? request_name[stage_request] : "-",
               landing_request >= 0 ? request_name[landing_request] : "-", stall, bank_priority, reads());
      if ($isunknown(stall))
        fail($sformatf("cycle %0d: stall is unknown", cycle));
      if ((bank_read_enable & bank_priority) != '0)
        fail($sformatf("cycle %0d: banks %b read while the loader holds them", cycle,
                       bank_read_enable & bank_priority));

      // the four steps of the sequence
      case (stage_request)
        X:
          if (stall === 1'b0 && reads_lanes(X, 4'b1111)) begin
            step_seen[1] = 1'b1;
            $display("step 1: X served in full in one cycle");
          end
          else
            fail($sformatf("cycle %0d: X was not served in full in one cycle", cycle));
        Y:
          if (stage_cycles == 1) begin
            if (stall === 1'b1 && reads_lanes(Y, 4'b0101)) begin
              step_seen[2] = 1'b1;
              $display("step 2: Y partly served, lanes 0 and 2 read, lanes 1 and 3 wait");
            end
            else
              fail($sformatf("cycle %0d: Y was not partly served with lanes 0 and 2 only", cycle));
          end
          else if (stage_cycles < 2 + PRIORITY_CYCLES) begin
            if (stall === 1'b1 && bank_read_enable === '0 && requests_lanes(Y, 4'b1010)) begin
              if (stage_cycles == 1 + PRIORITY_CYCLES)
                step_seen[3] = 1'b1;
              $display("step 3: stall cycle %0d of %0d under loader priority, lanes 1 and 3 wait",
                       stage_cycles - 1, PRIORITY_CYCLES);
            end
            else
              fail($sformatf("cycle %0d: no stall with lanes 1 and 3 held by the loader", cycle));
          end
          else if (stage_cycles == 2 + PRIORITY_CYCLES) begin
            if (stall === 1'b0 && reads_lanes(Y, 4'b1010)) begin
              step_seen[4] = 1'b1;
              $display("step 4: rest of Y served, lanes 1 and 3 read");
            end
            else
              fail($sformatf("cycle %0d: the rest of Y was not served after the loader's cycles", cycle));
          end
          else
            fail($sformatf("cycle %0d: Y still in the request stage", cycle));
        Z:
          if (stall !== 1'b0 || !reads_lanes(Z, 4'b1011))
            fail($sformatf("cycle %0d: Z was not served in full in one cycle", cycle));
        default: ;
      endcase

      if (stall !== 1'b1 && landing_request >= 0)
        for (int l = 0; l < LANES; l++)
          received[landing_request][l] = lane_word[l];
      stalled = stall === 1'b1;
      if (next_request == REQUESTS && stage_request < 0 && landing_request < 0)
        break;
    end
    if (cycle == SEQUENCE_CYCLES)
      fail($sformatf("the sequence did not end within %0d cycles", SEQUENCE_CYCLES));

    for (int step = 1; step <= 4; step++)
      if (!step_seen[step])
        fail($sformatf("step %0d did not occur", step));

    // every lane's word against the preloaded contents
    checked = 0;
    wrong = 0;
    for (int request = 0; request < REQUESTS; request++)
      for (int l = 0; l < LANES; l++)
        if (sequence_valid[request][l]) begin
          logic [63:0] expected;
          expected = preloaded_word(sequence_bank[request][l], sequence_address[request][l]);
          checked++;
          if (received[request][l] === expected)
            $display("%s lane %0d: %s", request_name[request], l, word_name(received[request][l]));
          else begin
            wrong++;
            fail($sformatf("%s lane %0d: received %s, expected %s", request_name[request], l,
                           word_name(received[request][l]), word_name(expected)));
          end
        end
    $display("words: %0d lane words checked, %0d wrong", checked, wrong);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
