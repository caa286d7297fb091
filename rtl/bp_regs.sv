module bp_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic request,
  input  logic [11:2] request_address,
  input  logic request_write,
  input  logic [31:0] request_write_data,
  output logic acknowledge,
  output logic [31:0] response_read_data,
  output logic response_error,

  output logic enable,
  output logic [3:0] slice_index,
  output logic signed [11:0] tile_x0,
  output logic signed [11:0] tile_y0,
  output logic signed [15:0] tile_z0,
  output logic [11:0] source_radius,
  output logic [11:0] column_scale,
  output logic [11:0] row_scale,
  output logic [11:0] slice_pitch,
  output logic [17:0] center_column,
  output logic [17:0] center_row,
  output logic signed [11:0] row_tilt,
  output logic [1023:0] pi_table,

  input  logic idle,
  input  logic tile_open,
  input  logic tile_done,
  input  logic packet_error,
  input  logic view_done,
  input  logic saturated,
  output logic interrupt_request
);

  // word index of each register below 0x040
  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] IRQ_ENABLE = 4'd2;
  localparam logic [3:0] SLICE_INDEX = 4'd3;
  localparam logic [3:0] TILE_X0 = 4'd4;
  localparam logic [3:0] TILE_Y0 = 4'd5;
  localparam logic [3:0] TILE_Z0 = 4'd6;
  localparam logic [3:0] SOURCE_RADIUS = 4'd7;
  localparam logic [3:0] COLUMN_SCALE = 4'd8;
  localparam logic [3:0] ROW_SCALE = 4'd9;
  localparam logic [3:0] CENTER_COLUMN = 4'd10;
  localparam logic [3:0] CENTER_ROW = 4'd11;
  localparam logic [3:0] SLICE_PITCH = 4'd12;
  localparam logic [3:0] ROW_TILT = 4'd13;
  localparam logic [3:0] VIEW_COUNT = 4'd14;
  localparam logic [3:0] TILE_COUNT = 4'd15;

  // request handshake
  logic request_synced;
  logic request_previous;
  logic take;
  logic serving;
  logic fresh;

  bp_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  assign take = request_synced & !request_previous;

  always_ff @(posedge clk)
    if (!rst_n) begin
      request_previous <= 1'b0;
      serving <= 1'b0;
      acknowledge <= 1'b0;
      fresh <= 1'b1;
    end
    else begin
      request_previous <= request_synced;
      serving <= take;
      if (serving)
        acknowledge <= 1'b1;
      else if (!request_synced)
        acknowledge <= 1'b0;
      if (serving)
        fresh <= 1'b0;
    end

  // request decode
  logic request_in_low_block;
  logic request_in_table;
  logic [3:0] request_index;
  logic [4:0] request_entry;
  logic request_read_only;
  logic request_guarded;

  assign request_in_low_block = request_address[11:6] == 6'd0;
  assign request_in_table = request_address[11:7] == 5'b00010;
  assign request_index = request_address[5:2];
  assign request_entry = request_address[6:2];

  assign request_read_only = request_in_low_block && (request_index == VIEW_COUNT || request_index == TILE_COUNT);
  assign request_guarded = request_in_table || (request_index >= SLICE_INDEX && request_index <= ROW_TILT);

  // access taken from the bridge
  logic access_clk;
  logic access_write;
  logic [31:0] access_data;
  logic access_rejected;
  logic access_guarded_write;
  logic [15:0] access_low_select;
  logic [31:0] access_table_select;

  bp_clock_gate u_access_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  // The address is decoded where it is taken, to start the write enables and
  // the read select at registers. The held fields are stable by then, and the
  // decode only lengthens the crossing path, whose bound is 1.0 ns.
  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_data <= request_write_data;
    access_rejected <= (!request_in_low_block && !request_in_table) || (request_write && request_read_only);
    access_guarded_write <= request_write && request_guarded;

    // an unmapped address selects by its index too, and that data reaches hrdata
    access_low_select <= request_in_table ? 16'd0 : 16'd1 << request_index;
    access_table_select <= request_in_table ? 32'd1 << request_entry : 32'd0;
  end

  // datapath status
  logic idle_seen;
  logic tile_open_seen;
  logic tile_done_seen;
  logic packet_error_seen;
  logic view_done_seen;

  always_ff @(posedge clk) begin
    idle_seen <= idle;
    tile_open_seen <= tile_open;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      tile_done_seen <= 1'b0;
      packet_error_seen <= 1'b0;
      view_done_seen <= 1'b0;
    end
    else begin
      tile_done_seen <= tile_done;
      packet_error_seen <= packet_error;
      view_done_seen <= view_done;
    end

  // write enables
  logic disabled;
  logic refused;
  logic write_allowed;
  logic [15:0] low_write;
  logic [31:0] table_write;

  assign disabled = !enable && idle_seen;
  assign refused = access_rejected || (access_guarded_write && !disabled);

  // The first request after a reset may have been sent before the bridge saw
  // the reset, and the bridge will end it with ERROR. It is answered without
  // effect, and the bridge sends a read of its own to use up this answer.
  assign write_allowed = serving && access_write && !refused && !fresh;

  assign low_write = write_allowed ? access_low_select : 16'd0;
  assign table_write = write_allowed ? access_table_select : 32'd0;

  // control, status and interrupt
  logic [2:0] irq_enable;
  logic tile_done_flag;
  logic packet_error_flag;
  logic saturated_flag;

  always_ff @(posedge clk)
    if (!rst_n) begin
      enable <= 1'b0;
      irq_enable <= 3'b000;
      tile_done_flag <= 1'b0;
      packet_error_flag <= 1'b0;
      saturated_flag <= 1'b0;
      interrupt_request <= 1'b0;
    end
    else begin
      if (low_write[CTRL])
        enable <= access_data[0];
      if (low_write[IRQ_ENABLE])
        irq_enable <= access_data[2:0];

      // a flag set in the cycle of its clearing write stays set
      tile_done_flag <= tile_done_seen || (tile_done_flag && !(low_write[STATUS] && access_data[0]));
      packet_error_flag <= packet_error_seen || (packet_error_flag && !(low_write[STATUS] && access_data[1]));
      saturated_flag <= saturated || (saturated_flag && !(low_write[STATUS] && access_data[2]));

      interrupt_request <= |({saturated_flag, packet_error_flag, tile_done_flag} & irq_enable);
    end

  // the bench reaches a clearing write in the cycle of a set, which the ports
  // cannot tell from a set one cycle later
  saturated_set_wins: assert property (@(posedge clk) disable iff (!rst_n)
    saturated |=> saturated_flag);

  // geometry registers
  logic [ROW_TILT:SLICE_INDEX] geometry_clk;

  for (genvar g = int'(SLICE_INDEX); g <= int'(ROW_TILT); g++) begin : gen_geometry_gate
    bp_clock_gate u_gate (
      .clk(clk),
      .enable(low_write[g] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(geometry_clk[g])
    );
  end

  always_ff @(posedge geometry_clk[SLICE_INDEX])
    if (!rst_n)
      slice_index <= '0;
    else
      slice_index <= access_data[3:0];

  always_ff @(posedge geometry_clk[TILE_X0])
    if (!rst_n)
      tile_x0 <= '0;
    else
      tile_x0 <= access_data[11:0];

  always_ff @(posedge geometry_clk[TILE_Y0])
    if (!rst_n)
      tile_y0 <= '0;
    else
      tile_y0 <= access_data[11:0];

  always_ff @(posedge geometry_clk[TILE_Z0])
    if (!rst_n)
      tile_z0 <= '0;
    else
      tile_z0 <= access_data[15:0];

  always_ff @(posedge geometry_clk[SOURCE_RADIUS])
    if (!rst_n)
      source_radius <= '0;
    else
      source_radius <= access_data[11:0];

  always_ff @(posedge geometry_clk[COLUMN_SCALE])
    if (!rst_n)
      column_scale <= '0;
    else
      column_scale <= access_data[11:0];

  always_ff @(posedge geometry_clk[ROW_SCALE])
    if (!rst_n)
      row_scale <= '0;
    else
      row_scale <= access_data[11:0];

  always_ff @(posedge geometry_clk[CENTER_COLUMN])
    if (!rst_n)
      center_column <= '0;
    else
      center_column <= access_data[17:0];

  always_ff @(posedge geometry_clk[CENTER_ROW])
    if (!rst_n)
      center_row <= '0;
    else
      center_row <= access_data[17:0];

  always_ff @(posedge geometry_clk[SLICE_PITCH])
    if (!rst_n)
      slice_pitch <= '0;
    else
      slice_pitch <= access_data[11:0];

  always_ff @(posedge geometry_clk[ROW_TILT])
    if (!rst_n)
      row_tilt <= '0;
    else
      row_tilt <= access_data[11:0];

  // pi-window table
  for (genvar e = 0; e < 32; e++) begin : gen_table_entry
    logic entry_clk;
    logic [31:0] value;

    bp_clock_gate u_gate (
      .clk(clk),
      .enable(table_write[e] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      if (!rst_n)
        value <= '0;
      else
        value <= access_data;

    assign pi_table[32*e +: 32] = value;
  end

  // view and tile counters
  logic view_count_clk;
  logic tile_count_clk;
  logic [15:0] view_count;
  logic [15:0] tile_count;

  bp_clock_gate u_view_count_gate (
    .clk(clk),
    .enable(view_done_seen || !rst_n),
    .test_enable(scan_en),
    .gated_clk(view_count_clk)
  );

  bp_clock_gate u_tile_count_gate (
    .clk(clk),
    .enable(tile_done_seen || !rst_n),
    .test_enable(scan_en),
    .gated_clk(tile_count_clk)
  );

  always_ff @(posedge view_count_clk)
    if (!rst_n)
      view_count <= '0;
    else
      view_count <= view_count + 16'd1;

  always_ff @(posedge tile_count_clk)
    if (!rst_n)
      tile_count <= '0;
    else
      tile_count <= tile_count + 16'd1;

  // read data
  logic [15:0][31:0] low_word;
  logic [31:0] read_data;

  always_comb begin
    low_word = '0;
    low_word[CTRL][0] = enable;
    low_word[STATUS][9:0] = {tile_open_seen, idle_seen, 5'd0, saturated_flag, packet_error_flag, tile_done_flag};
    low_word[IRQ_ENABLE][2:0] = irq_enable;
    low_word[SLICE_INDEX][3:0] = slice_index;
    low_word[TILE_X0][11:0] = tile_x0;
    low_word[TILE_Y0][11:0] = tile_y0;
    low_word[TILE_Z0][15:0] = tile_z0;
    low_word[SOURCE_RADIUS][11:0] = source_radius;
    low_word[COLUMN_SCALE][11:0] = column_scale;
    low_word[ROW_SCALE][11:0] = row_scale;
    low_word[CENTER_COLUMN][17:0] = center_column;
    low_word[CENTER_ROW][17:0] = center_row;
    low_word[SLICE_PITCH][11:0] = slice_pitch;
    low_word[ROW_TILT][11:0] = row_tilt;
    low_word[VIEW_COUNT][15:0] = view_count;
    low_word[TILE_COUNT][15:0] = tile_count;
  end

  // and-or over the one-hot selects
  always_comb begin
    read_data = '0;
    for (int k = 0; k < 16; k++)
      read_data |= {32{access_low_select[k]}} & low_word[k];
    for (int e = 0; e < 32; e++)
      read_data |= {32{access_table_select[e]}} & pi_table[32*e +: 32];
  end

  // Held for the bridge, which samples them only after it has seen the
  // acknowledge. They load at the answer alone and keep their value through
  // a reset, so an answer already given stays readable.
  logic response_clk;

  bp_clock_gate u_response_gate (
    .clk(clk),
    .enable(serving),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_read_data <= read_data;
    response_error <= refused;
  end

endmodule
