module bp_ahb_bridge (
  input  logic hclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic hresetn_raw,
  input  logic compute_rst_n_raw,

  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  output logic irq,

  output logic request,
  output logic [11:2] request_address,
  output logic request_write,
  output logic [31:0] request_write_data,
  input  logic acknowledge,
  input  logic [31:0] response_read_data,
  input  logic response_error,
  input  logic interrupt_request
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    REQUEST,
    ANSWER,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // crossings from the compute domain
  logic acknowledge_synced;
  logic compute_out_of_reset;
  logic compute_running;
  logic compute_reset;

  bp_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  bp_sync u_interrupt_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(interrupt_request),
    .q(irq)
  );

  // The compute reset clears this pair at once, so a pulse shorter than an
  // hclk cycle is still caught. Its release is then synchronized again.
  bp_reset_sync u_compute_reset_catch (
    .clk(hclk),
    .async_rst_n(compute_rst_n_raw),
    .test_mode(test_mode),
    .rst_n(compute_out_of_reset)
  );

  // reads as running until it has filled after a fabric reset
  bp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_compute_reset_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(compute_out_of_reset),
    .q(compute_running)
  );

  assign compute_reset = !compute_running;

  // address phase
  logic reset_held;
  logic phase_load;
  logic phase_clk;
  logic phase_valid;
  logic phase_word;
  logic phase_write;
  logic [11:2] phase_address;

  always_ff @(posedge hclk)
    reset_held <= !rst_n;

  // The address phase has no reset, because one that falls between the end
  // of hresetn and the release of the bridge must be kept. At the first edge
  // of a reset it is dropped unless hready takes a new one, since the access
  // it held is abandoned.
  assign phase_load = hready || (!rst_n && !reset_held);

  bp_clock_gate u_phase_gate (
    .clk(hclk),
    .enable(phase_load),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_valid <= hready && hsel && (htrans == NONSEQ || htrans == SEQ);
    phase_word <= hsize == WORD && haddr[1:0] == 2'b00;
    phase_write <= hwrite;
    phase_address <= haddr[11:2];
  end

  // access sequence
  state_t state;
  logic [2:0] settle_count;
  logic settled;
  logic wake_needed;
  logic refuse;
  logic can_send;
  logic start;
  logic start_wake;
  logic answered;
  logic answer_error;

  assign refuse = !phase_word || compute_reset;
  assign can_send = rst_n && state == IDLE && settled && !acknowledge_synced && !compute_reset;
  assign start_wake = can_send && wake_needed && !(phase_valid && refuse);
  assign start = can_send && !wake_needed && phase_valid && !refuse;
  assign answered = state == REQUEST && acknowledge_synced && !compute_reset;

  // A request dropped by a reset or by the compute-reset flag may still be
  // acknowledged a few cycles later. Eight quiet cycles let that acknowledge
  // reach the synchronizer before the next request, so that it is never taken
  // for the answer to a new one.
  always_ff @(posedge hclk)
    if (!rst_n || compute_reset)
      settle_count <= 3'd0;
    else if (!settled)
      settle_count <= settle_count + 3'd1;

  assign settled = settle_count == 3'd7;

  // The compute side answers its first request after a reset without effect.
  // A read of the bridge's own, made after every reset and every time the
  // flag clears, uses up that answer.
  always_ff @(posedge hclk)
    if (!rst_n || compute_reset)
      wake_needed <= 1'b1;
    else if (state == WAKE && acknowledge_synced)
      wake_needed <= 1'b0;

  always_ff @(posedge hclk)
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end
    else
      case (state)
        IDLE:
          if (phase_valid && refuse)
            state <= ERROR_FIRST;
          else if (start_wake) begin
            state <= WAKE;
            request <= 1'b1;
          end
          else if (start) begin
            state <= REQUEST;
            request <= 1'b1;
          end

        WAKE:
          if (compute_reset || acknowledge_synced) begin
            state <= IDLE;
            request <= 1'b0;
          end

        REQUEST:
          if (compute_reset) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
          end
          else if (acknowledge_synced) begin
            state <= ANSWER;
            request <= 1'b0;
          end

        // one more cycle, so that the irq synchronizer has seen what the
        // access did to the flags before it completes
        ANSWER:
          if (answer_error || compute_reset)
            state <= ERROR_FIRST;
          else
            state <= DONE;

        DONE:
          state <= IDLE;

        ERROR_FIRST:
          state <= ERROR_SECOND;

        ERROR_SECOND:
          state <= IDLE;

        default: state <= IDLE;
      endcase

  // held for the compute side
  logic request_clk;

  bp_clock_gate u_request_gate (
    .clk(hclk),
    .enable(start || start_wake),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= phase_address;
    request_write <= phase_write && !wake_needed;
    request_write_data <= hwdata;
  end

  // answer from the compute side
  logic answer_clk;

  bp_clock_gate u_answer_gate (
    .clk(hclk),
    .enable(answered),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    hrdata <= response_read_data;
    answer_error <= response_error;
  end

  // response
  logic ready;

  always_comb
    case (state)
      IDLE, WAKE: ready = !phase_valid;
      DONE, ERROR_SECOND: ready = 1'b1;
      default: ready = 1'b0;
    endcase

  // high in reset, before any edge has reset the sequence
  assign hreadyout = ready || !hresetn_raw;
  assign hresp = state == ERROR_FIRST || state == ERROR_SECOND;

endmodule
