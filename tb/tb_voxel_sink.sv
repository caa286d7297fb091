module tb_voxel_sink (
  input  logic clk,
  input  logic [63:0] cycle,
  input  logic tvalid,
  output logic tready,
  input  logic [127:0] tdata,
  input  logic tlast
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 8192;
  localparam int REPORT_LIMIT = 20;

  // expect.hex word: 135 end, 128 tlast, 127:0 tdata
  logic [135:0] words [0:DEPTH-1];
  int count = 0;
  int errors = 0;
  int mismatches = 0;
  int received = 0;
  int extra = 0;
  int tiles_received = 0;
  int stall_cycles = 0;
  logic [63:0] last_cycle = '0;
  bit compare = 1'b1;

  int beyond = 0;

  bit back_pressure = 1'b0;
  logic [31:0] random_state = 32'h1;
  int low_run = 0;

  // beats still allowed without back-pressure, -1 for no limit
  int ready_beats = -1;

  task automatic load(input string path);
    count = -1;
    received = 0;
    $readmemh(path, words);
    for (int i = 0; i < DEPTH; i++) begin
      if (words[i][135] === 1'b1) begin
        count = i;
        break;
      end
    end
    if (count < 0) begin
      errors++;
      $error("%s: no end marker", path);
      count = 0;
    end
  endtask

  task automatic set_back_pressure(input int seed);
    random_state = 32'h9E3779B9 ^ seed;
    back_pressure = 1'b1;
  endtask

  // tready high for the given number of beats, then low, without random back-pressure
  task automatic limit_ready(input int beats);
    back_pressure = 1'b0;
    low_run = 0;
    ready_beats = beats;
  endtask

  // random back-pressure
  always @(negedge clk) begin
    if (!back_pressure) begin
      tready <= (ready_beats != 0);
    end else begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      if (low_run > 0) begin
        low_run--;
        tready <= 1'b0;
      end else if (random_state[5:0] == 6'd0) begin
        low_run = int'(random_state[10:6]);
        tready <= 1'b0;
      end else begin
        tready <= (random_state[13:11] < 3'd5);
      end
    end
  end

  // compare every beat taken
  always @(posedge clk) begin
    if (tvalid === 1'b1 && tready !== 1'b1) stall_cycles++;
    if (tvalid === 1'b1 && tready === 1'b1) begin
      if (received < count) begin
        if (tdata !== words[received][127:0] || tlast !== words[received][128]) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $error("voxel beat %0d: tdata 0x%032h tlast %b, expected tdata 0x%032h tlast %b",
                   received, tdata, tlast, words[received][127:0], words[received][128]);
        end
      end else if (compare) begin
        errors++;
        beyond++;
        if (beyond <= REPORT_LIMIT)
          $error("voxel beat %0d: beyond the %0d beats expected (tdata 0x%032h tlast %b)",
                 received, count, tdata, tlast);
      end else begin
        extra++;
      end
      if (received < count || compare) received++;
      if (ready_beats > 0) ready_beats--;
      if (tlast === 1'b1) tiles_received++;
      last_cycle <= cycle;
    end
  end
endmodule
