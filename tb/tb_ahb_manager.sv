module tb_ahb_manager (
  input  logic hclk,
  input  logic hresetn,
  input  logic rst_n,
  output logic hsel,
  output logic [11:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [31:0] hwdata,
  output logic hready,
  input  logic hreadyout,
  input  logic hresp,
  input  logic [31:0] hrdata,
  input  logic irq
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;
  localparam int HUNG = 3;
  localparam int HANG_LIMIT = 512;

  int errors = 0;

  // driven values
  logic select_drive = 1'b0;
  logic [11:0] address_drive = '0;
  logic [1:0] trans_drive = 2'b00;
  logic write_drive = 1'b0;
  logic [2:0] size_drive = 3'd2;
  logic [31:0] write_data_drive = '0;
  logic other_wait = 1'b0;

  // idle in the fabric reset
  assign hsel = select_drive & hresetn;
  assign haddr = address_drive;
  assign htrans = hresetn ? trans_drive : 2'b00;
  assign hwrite = write_drive;
  assign hsize = size_drive;
  assign hwdata = write_data_drive;
  assign hready = hreadyout & ~other_wait;

  // bus monitor
  int address_count = 0;
  int completion_count = 0;
  int fabric_resets = 0;
  int data_phase_resets = 0;
  logic in_data_phase = 1'b0;
  logic error_first_cycle = 1'b0;
  logic completion_response = 1'b0;
  logic [31:0] completion_read_data = '0;
  logic completion_irq = 1'b0;
  int compute_reset_edges = 0;
  int irq_low_edges = 0;
  int busy_edges = 0;

  always @(negedge hresetn) fabric_resets <= fabric_resets + 1;

  // hclk edges in a compute reset
  always @(posedge hclk or negedge rst_n)
    if (!rst_n) compute_reset_edges <= compute_reset_edges + 1;
    else compute_reset_edges <= 0;

  always @(posedge hclk) begin
    if (irq !== 1'b1) irq_low_edges <= irq_low_edges + 1;
    if (hresetn === 1'b1 && (hreadyout !== 1'b1 || hresp !== 1'b0)) busy_edges <= busy_edges + 1;
    if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) address_count <= address_count + 1;
  end

  // data phase and response form
  always @(posedge hclk) begin
    if (in_data_phase && data_phase_resets == fabric_resets && hresetn === 1'b1) begin
      if (hreadyout === 1'b1) begin
        completion_count <= completion_count + 1;
        completion_response <= hresp;
        completion_read_data <= hrdata;
        completion_irq <= irq;
        error_first_cycle <= 1'b0;
        if (hresp === 1'b1 && !error_first_cycle) begin
          errors++;
          $error("ahb: ERROR response without its first cycle (address 0x%03h)", haddr);
        end
        if (hresp !== 1'b1 && error_first_cycle) begin
          errors++;
          $error("ahb: first cycle of an ERROR response not followed by the second");
        end
        // The compute-reset flag reaches the bridge through two flip-flops, so three edges are allowed.
        if (hresp === 1'b0 && rst_n === 1'b0 && compute_reset_edges >= 4) begin
          errors++;
          $error("ahb: OKAY completion while rst_n is asserted");
        end
      end else begin
        if (hreadyout !== 1'b0) begin
          errors++;
          $error("ahb: s_ahb_hreadyout unknown in a data phase");
        end
        if (error_first_cycle) begin
          errors++;
          $error("ahb: ERROR response longer than two cycles");
        end
        error_first_cycle <= (hresp === 1'b1);
        if (hresp !== 1'b0 && hresp !== 1'b1) begin
          errors++;
          $error("ahb: s_ahb_hresp unknown in a data phase");
        end
      end
    end else begin
      error_first_cycle <= 1'b0;
    end
  end

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABANDONED: return "ABANDONED";
      default: return "HUNG";
    endcase
  endfunction

  task automatic go_idle();
    select_drive = 1'b0;
    trans_drive = 2'b00;
    in_data_phase = 1'b0;
  endtask

  task automatic present(input logic write, input logic [11:0] address, input logic [2:0] size);
    select_drive = 1'b1;
    address_drive = address;
    trans_drive = 2'b10;
    write_drive = write;
    size_drive = size;
  endtask

  // wait, or leave on a fabric reset
  task automatic wait_for(input bit completion, input int target, input int resets_at_start, output int response);
    int waited;
    waited = 0;
    response = OKAY;
    while ((completion ? completion_count : address_count) != target) begin
      @(negedge hclk or negedge hresetn);
      waited++;
      if (fabric_resets != resets_at_start || hresetn !== 1'b1) begin
        response = ABANDONED;
        return;
      end
      if (waited > HANG_LIMIT) begin
        response = HUNG;
        return;
      end
    end
  endtask

  // one access
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, input bit immediate,
                          output int response, output logic [31:0] read_data);
    int resets_at_start;
    int target;
    read_data = '0;
    if (!immediate) @(negedge hclk);
    resets_at_start = fabric_resets;
    target = address_count + 1;
    present(write, address, size);
    wait_for(1'b0, target, resets_at_start, response);
    if (response != OKAY) begin
      go_idle();
      if (response == HUNG) begin
        errors++;
        $error("ahb: address phase at 0x%03h never taken", address);
      end
      return;
    end

    select_drive = 1'b0;
    trans_drive = 2'b00;
    write_data_drive = data;
    data_phase_resets = resets_at_start;
    in_data_phase = 1'b1;
    target = completion_count + 1;
    wait_for(1'b1, target, resets_at_start, response);
    in_data_phase = 1'b0;
    if (response == HUNG) begin
      errors++;
      $error("ahb: %s at 0x%03h not completed after %0d hclk cycles", write ? "write" : "read", address, HANG_LIMIT);
      return;
    end
    if (response == ABANDONED) return;
    response = completion_response ? ERROR : OKAY;
    read_data = completion_read_data;
  endtask

  // pipelined pair
  task automatic transfer_pair(input logic first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                               input logic second_write, input logic [11:0] second_address, input logic [31:0] second_data,
                               output int first_response, output logic [31:0] first_read_data,
                               output int second_response, output logic [31:0] second_read_data);
    int resets_at_start;
    int target;
    int address_target;
    first_read_data = '0;
    second_read_data = '0;
    second_response = HUNG;
    @(negedge hclk);
    resets_at_start = fabric_resets;
    target = address_count + 1;
    present(first_write, first_address, 3'd2);
    wait_for(1'b0, target, resets_at_start, first_response);
    if (first_response != OKAY) begin
      go_idle();
      errors++;
      $error("ahb: pipelined pair, first address phase not taken");
      return;
    end

    write_data_drive = first_data;
    data_phase_resets = resets_at_start;
    in_data_phase = 1'b1;
    present(second_write, second_address, 3'd2);
    address_target = address_count + 1;
    target = completion_count + 1;
    wait_for(1'b1, target, resets_at_start, first_response);
    if (first_response != OKAY) begin
      go_idle();
      errors++;
      $error("ahb: pipelined pair, first access %s", response_name(first_response));
      return;
    end
    first_response = completion_response ? ERROR : OKAY;
    first_read_data = completion_read_data;
    if (address_count != address_target) begin
      go_idle();
      errors++;
      $error("ahb: pipelined pair, second address phase not taken with the first completion");
      return;
    end

    select_drive = 1'b0;
    trans_drive = 2'b00;
    write_data_drive = second_data;
    target = completion_count + 1;
    wait_for(1'b1, target, resets_at_start, second_response);
    in_data_phase = 1'b0;
    if (second_response != OKAY) begin
      errors++;
      $error("ahb: pipelined pair, second access %s", response_name(second_response));
      return;
    end
    second_response = completion_response ? ERROR : OKAY;
    second_read_data = completion_read_data;
  endtask

  // address phase not taken
  task automatic ignored_phase(input logic select, input logic [1:0] trans, input logic [11:0] address,
                               input logic [31:0] data);
    int busy_at_start;
    @(negedge hclk);
    busy_at_start = busy_edges;
    select_drive = select;
    address_drive = address;
    trans_drive = trans;
    write_drive = 1'b1;
    size_drive = 3'd2;
    @(negedge hclk);
    select_drive = 1'b0;
    trans_drive = 2'b00;
    write_data_drive = data;
    repeat (3) @(negedge hclk);
    if (busy_edges != busy_at_start) begin
      errors++;
      $error("ahb: response to an address phase that was not taken (hsel %b, htrans %b)", select, trans);
    end
  endtask

  // A write whose address phase waits two cycles on another subordinate's hready, with a decoy on
  // hwdata, so that a bridge taking the address phase early would write the decoy.
  task automatic held_write(input logic [11:0] address, input logic [31:0] decoy, input logic [31:0] data,
                            output int response);
    logic [31:0] read_data;
    @(negedge hclk);
    write_data_drive = decoy;
    other_wait = 1'b1;
    fork
      transfer(1'b1, address, 3'd2, data, 1'b1, response, read_data);
      begin
        repeat (2) @(negedge hclk);
        other_wait = 1'b0;
      end
    join
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected,
                              input bit immediate = 1'b0, input logic [2:0] size = 3'd2);
    int response;
    logic [31:0] read_data;
    transfer(1'b1, address, size, data, immediate, response, read_data);
    if (response != expected) begin
      errors++;
      $error("ahb: write 0x%03h = 0x%08h (hsize %0d): %s, expected %s", address, data, size,
             response_name(response), response_name(expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input int expected,
                             input bit immediate = 1'b0, input logic [2:0] size = 3'd2);
    int response;
    logic [31:0] read_data;
    transfer(1'b0, address, size, 32'h0, immediate, response, read_data);
    if (response != expected) begin
      errors++;
      $error("ahb: read 0x%03h (hsize %0d): %s, expected %s", address, size,
             response_name(response), response_name(expected));
    end else if (expected == OKAY && read_data !== expected_data) begin
      errors++;
      $error("ahb: read 0x%03h: 0x%08h, expected 0x%08h", address, read_data, expected_data);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int response;
    transfer(1'b0, address, 3'd2, 32'h0, 1'b0, response, data);
    if (response != OKAY) begin
      errors++;
      $error("ahb: read 0x%03h: %s, expected OKAY", address, response_name(response));
    end
  endtask
endmodule
