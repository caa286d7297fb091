module bp_slice #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  input  logic s_proj_tvalid,
  output logic s_proj_tready,
  input  logic [127:0] s_proj_tdata,
  input  logic s_proj_tlast,

  output logic m_vox_tvalid,
  input  logic m_vox_tready,
  output logic [127:0] m_vox_tdata,
  output logic m_vox_tlast,

  input  logic s_ahb_hsel,
  input  logic [11:0] s_ahb_haddr,
  input  logic [1:0] s_ahb_htrans,
  input  logic s_ahb_hwrite,
  input  logic [2:0] s_ahb_hsize,
  input  logic [31:0] s_ahb_hwdata,
  input  logic s_ahb_hready,
  output logic [31:0] s_ahb_hrdata,
  output logic s_ahb_hreadyout,
  output logic s_ahb_hresp,
  output logic irq,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // chains are stitched in layout
  assign scan_out = '0;

  // resets
  logic compute_rst_n;
  logic fabric_rst_n;

  bp_reset_sync u_reset_sync_clk (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(compute_rst_n)
  );

  bp_reset_sync u_reset_sync_hclk (
    .clk(hclk),
    .async_rst_n(hresetn),
    .test_mode(test_mode),
    .rst_n(fabric_rst_n)
  );

  // The fabric reset as the compute domain sees it, so that the loader can
  // tell a system reset, which asserts both resets, from a compute reset alone.
  logic fabric_rst_clk_n;

  bp_reset_sync u_reset_sync_fabric_clk (
    .clk(clk),
    .async_rst_n(hresetn),
    .test_mode(test_mode),
    .rst_n(fabric_rst_clk_n)
  );

  // configuration
  logic request;
  logic [11:2] request_address;
  logic request_write;
  logic [31:0] request_write_data;
  logic acknowledge;
  logic [31:0] response_read_data;
  logic response_error;
  logic interrupt_request;

  bp_ahb_bridge u_bridge (
    .hclk(hclk),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .hresetn_raw(hresetn),
    .compute_rst_n_raw(rst_n),
    .hsel(s_ahb_hsel),
    .haddr(s_ahb_haddr),
    .htrans(s_ahb_htrans),
    .hwrite(s_ahb_hwrite),
    .hsize(s_ahb_hsize),
    .hwdata(s_ahb_hwdata),
    .hready(s_ahb_hready),
    .hrdata(s_ahb_hrdata),
    .hreadyout(s_ahb_hreadyout),
    .hresp(s_ahb_hresp),
    .irq(irq),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_read_data(response_read_data),
    .response_error(response_error),
    .interrupt_request(interrupt_request)
  );

  logic enable;
  logic [3:0] slice_index;
  logic signed [11:0] tile_x0;
  logic signed [11:0] tile_y0;
  logic signed [15:0] tile_z0;
  logic [11:0] source_radius;
  logic [11:0] column_scale;
  logic [11:0] row_scale;
  logic [11:0] slice_pitch;
  logic [17:0] center_column;
  logic [17:0] center_row;
  logic signed [11:0] row_tilt;
  logic [1023:0] pi_table;
  logic idle;
  logic tile_open;
  logic tile_done;
  logic packet_error;
  logic view_done;
  logic saturated;

  bp_regs u_regs (
    .clk(clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_read_data(response_read_data),
    .response_error(response_error),
    .enable(enable),
    .slice_index(slice_index),
    .tile_x0(tile_x0),
    .tile_y0(tile_y0),
    .tile_z0(tile_z0),
    .source_radius(source_radius),
    .column_scale(column_scale),
    .row_scale(row_scale),
    .slice_pitch(slice_pitch),
    .center_column(center_column),
    .center_row(center_row),
    .row_tilt(row_tilt),
    .pi_table(pi_table),
    .idle(idle),
    .tile_open(tile_open),
    .tile_done(tile_done),
    .packet_error(packet_error),
    .view_done(view_done),
    .saturated(saturated),
    .interrupt_request(interrupt_request)
  );

  // projection loader
  logic load_slot;
  logic load_slot_free;
  logic view_start;
  logic [15:0] view_angle;
  logic signed [15:0] view_source_z;
  logic view_commit;
  logic commit_first;
  logic commit_last;
  logic [15:0] commit_row_origin;
  logic [8:0] commit_window;
  logic loader_busy;
  logic loader_tile_open;
  logic [7:0] bank_requested;
  logic [7:0] bank_priority;
  logic [7:0] bank_write_enable;
  logic [7:0][7:0] bank_write_address;
  logic [7:0][63:0] bank_write_data;

  bp_loader u_loader (
    .clk(clk),
    .rst_n(compute_rst_n),
    .fabric_rst_n(fabric_rst_clk_n),
    .scan_en(scan_en),
    .enable(enable),
    .slice_index(slice_index),
    .s_proj_tvalid(s_proj_tvalid),
    .s_proj_tready(s_proj_tready),
    .s_proj_tdata(s_proj_tdata),
    .s_proj_tlast(s_proj_tlast),
    .load_slot(load_slot),
    .load_slot_free(load_slot_free),
    .view_start(view_start),
    .view_angle(view_angle),
    .view_source_z(view_source_z),
    .view_commit(view_commit),
    .commit_first(commit_first),
    .commit_last(commit_last),
    .commit_row_origin(commit_row_origin),
    .commit_window(commit_window),
    .busy(loader_busy),
    .tile_open(loader_tile_open),
    .packet_error(packet_error),
    .bank_requested(bank_requested),
    .bank_priority(bank_priority),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data)
  );

  // row banks
  logic [7:0] bank_read_enable;
  logic [7:0][7:0] bank_read_address;
  logic [7:0][63:0] bank_read_data;

  for (genvar b = 0; b < 8; b++) begin : gen_row_bank
    bp_row_bank u_row_bank (
      .clk(clk),
      .rst_n(compute_rst_n),
      .read_enable(bank_read_enable[b]),
      .read_address(bank_read_address[b]),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address[b]),
      .write_data(bank_write_data[b]),
      .read_data(bank_read_data[b])
    );
  end

  // crossbar
  logic stall;
  logic advance;
  logic [LANES-1:0] request_valid;
  logic [LANES-1:0][2:0] request_bank;
  logic [LANES-1:0][7:0] request_bank_address;
  logic [LANES-1:0][63:0] lane_word;

  assign advance = !stall;

  bp_xbar #(
    .LANES(LANES)
  ) u_xbar (
    .clk(clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_bank(request_bank),
    .request_address(request_bank_address),
    .bank_priority(bank_priority),
    .bank_requested(bank_requested),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .stall(stall),
    .lane_word(lane_word)
  );

  // walk and column geometry
  logic [1:0] view_ready;
  logic walk_valid;
  logic [8:0] walk_column;
  logic walk_slot;
  logic column_valid;
  logic [8:0] column_index;
  logic column_slot;
  logic signed [23:0] column_u;
  logic signed [23:0] column_v0;
  logic [15:0] column_step;
  logic [15:0] column_weight;
  logic signed [16:0] column_lo;
  logic signed [16:0] column_hi;
  logic [15:0] column_row_origin;
  logic [8:0] column_window;
  logic tag_valid;
  logic [1:0] tag_phase;
  logic [8:0] tag_column;
  logic tag_first;
  logic tag_last;

  bp_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk(clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .view_commit(view_commit),
    .commit_first(commit_first),
    .commit_last(commit_last),
    .commit_row_origin(commit_row_origin),
    .commit_window(commit_window),
    .load_slot(load_slot),
    .load_slot_free(load_slot_free),
    .loader_busy(loader_busy),
    .loader_tile_open(loader_tile_open),
    .view_ready(view_ready),
    .walk_valid(walk_valid),
    .walk_column(walk_column),
    .walk_slot(walk_slot),
    .column_valid(column_valid),
    .column_index(column_index),
    .column_slot(column_slot),
    .column_row_origin(column_row_origin),
    .column_window(column_window),
    .tag_valid(tag_valid),
    .tag_phase(tag_phase),
    .tag_column(tag_column),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .view_done(view_done),
    .tile_done(tile_done),
    .idle(idle),
    .tile_open(tile_open)
  );

  bp_colgeom u_colgeom (
    .clk(clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .view_start(view_start),
    .view_slot(load_slot),
    .view_angle(view_angle),
    .view_source_z(view_source_z),
    .view_ready(view_ready),
    .in_valid(walk_valid),
    .in_column(walk_column),
    .in_slot(walk_slot),
    .tile_x0(tile_x0),
    .tile_y0(tile_y0),
    .tile_z0(tile_z0),
    .source_radius(source_radius),
    .column_scale(column_scale),
    .row_scale(row_scale),
    .slice_pitch(slice_pitch),
    .center_column(center_column),
    .center_row(center_row),
    .row_tilt(row_tilt),
    .pi_table(pi_table),
    .out_valid(column_valid),
    .out_column(column_index),
    .out_slot(column_slot),
    .out_u(column_u),
    .out_v0(column_v0),
    .out_step(column_step),
    .out_weight(column_weight),
    .out_lo(column_lo),
    .out_hi(column_hi)
  );

  // lanes
  logic [LANES-1:0][23:0] contribution;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    bp_lane #(
      .LANES(LANES),
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .rst_n(compute_rst_n),
      .scan_en(scan_en),
      .advance(advance),
      .column_valid(column_valid),
      .column_slot(column_slot),
      .column_u(column_u),
      .column_v0(column_v0),
      .column_step(column_step),
      .column_weight(column_weight),
      .column_lo(column_lo),
      .column_hi(column_hi),
      .column_row_origin(column_row_origin),
      .column_window(column_window),
      .request_valid(request_valid[l]),
      .request_bank(request_bank[l]),
      .request_address(request_bank_address[l]),
      .word(lane_word[l]),
      .contribution(contribution[l])
    );
  end

  // accumulator and drain
  logic [1:0] acc_read_enable;
  logic [7:0] acc_read_address;
  logic [1:0] acc_write_enable;
  logic [7:0] acc_write_address;
  logic [255:0] acc_write_data;
  logic [1:0][255:0] acc_read_data;

  bp_accum #(
    .LANES(LANES)
  ) u_accum (
    .clk(clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .contribution(contribution),
    .tag_valid(tag_valid),
    .tag_phase(tag_phase),
    .tag_column(tag_column),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .bank_read_enable(acc_read_enable),
    .bank_read_address(acc_read_address),
    .bank_write_enable(acc_write_enable),
    .bank_write_address(acc_write_address),
    .bank_write_data(acc_write_data),
    .bank_read_data(acc_read_data),
    .m_vox_tvalid(m_vox_tvalid),
    .m_vox_tready(m_vox_tready),
    .m_vox_tdata(m_vox_tdata),
    .m_vox_tlast(m_vox_tlast),
    .view_done(view_done),
    .tile_done(tile_done),
    .saturated(saturated)
  );

  for (genvar a = 0; a < 2; a++) begin : gen_acc_bank
    bp_acc_bank u_acc_bank (
      .clk(clk),
      .rst_n(compute_rst_n),
      .read_enable(acc_read_enable[a]),
      .read_address(acc_read_address),
      .write_enable(acc_write_enable[a]),
      .write_address(acc_write_address),
      .write_data(acc_write_data),
      .read_data(acc_read_data[a])
    );
  end

endmodule
