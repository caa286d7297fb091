module lockstep_compare (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  input  logic s_proj_tvalid,
  input  logic [127:0] s_proj_tdata,
  input  logic s_proj_tlast,
  input  logic m_vox_tready,
  input  logic s_ahb_hsel,
  input  logic [11:0] s_ahb_haddr,
  input  logic [1:0] s_ahb_htrans,
  input  logic s_ahb_hwrite,
  input  logic [2:0] s_ahb_hsize,
  input  logic [31:0] s_ahb_hwdata,
  input  logic s_ahb_hready,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [8:0] scan_in,

  input  logic s_proj_tready,
  input  logic m_vox_tvalid,
  input  logic [127:0] m_vox_tdata,
  input  logic m_vox_tlast,
  input  logic [31:0] s_ahb_hrdata,
  input  logic s_ahb_hreadyout,
  input  logic s_ahb_hresp,
  input  logic irq,
  input  logic [8:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int REPORT_LIMIT = 10;

  // release 1.3 on the same inputs
  logic reference_s_proj_tready;
  logic reference_m_vox_tvalid;
  logic [127:0] reference_m_vox_tdata;
  logic reference_m_vox_tlast;
  logic [31:0] reference_s_ahb_hrdata;
  logic reference_s_ahb_hreadyout;
  logic reference_s_ahb_hresp;
  logic reference_irq;
  logic [8:0] reference_scan_out;

  r13_bp_slice reference (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_proj_tvalid(s_proj_tvalid),
    .s_proj_tready(reference_s_proj_tready),
    .s_proj_tdata(s_proj_tdata),
    .s_proj_tlast(s_proj_tlast),
    .m_vox_tvalid(reference_m_vox_tvalid),
    .m_vox_tready(m_vox_tready),
    .m_vox_tdata(reference_m_vox_tdata),
    .m_vox_tlast(reference_m_vox_tlast),
    .s_ahb_hsel(s_ahb_hsel),
    .s_ahb_haddr(s_ahb_haddr),
    .s_ahb_htrans(s_ahb_htrans),
    .s_ahb_hwrite(s_ahb_hwrite),
    .s_ahb_hsize(s_ahb_hsize),
    .s_ahb_hwdata(s_ahb_hwdata),
    .s_ahb_hready(s_ahb_hready),
    .s_ahb_hrdata(reference_s_ahb_hrdata),
    .s_ahb_hreadyout(reference_s_ahb_hreadyout),
    .s_ahb_hresp(reference_s_ahb_hresp),
    .irq(reference_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(reference_scan_out)
  );

  longint clk_edges = 0;
  longint hclk_edges = 0;
  longint mismatches = 0;

  task automatic compare(input string port, input string clock, input longint edge_count,
                         input logic [127:0] value, input logic [127:0] reference_value);
    if (value !== reference_value) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $error("lockstep mismatch: %s at %0.3f ns, %s edge %0d: 0x%0h, release 1.3 gives 0x%0h",
               port, $realtime, clock, edge_count, value, reference_value);
    end
  endtask

  // every port at every clk edge
  always @(posedge clk) begin
    clk_edges++;
    compare("s_proj_tready", "clk", clk_edges, s_proj_tready, reference_s_proj_tready);
    compare("m_vox_tvalid", "clk", clk_edges, m_vox_tvalid, reference_m_vox_tvalid);
    compare("m_vox_tdata", "clk", clk_edges, m_vox_tdata, reference_m_vox_tdata);
    compare("m_vox_tlast", "clk", clk_edges, m_vox_tlast, reference_m_vox_tlast);
    compare("s_ahb_hrdata", "clk", clk_edges, s_ahb_hrdata, reference_s_ahb_hrdata);
    compare("s_ahb_hreadyout", "clk", clk_edges, s_ahb_hreadyout, reference_s_ahb_hreadyout);
    compare("s_ahb_hresp", "clk", clk_edges, s_ahb_hresp, reference_s_ahb_hresp);
    compare("irq", "clk", clk_edges, irq, reference_irq);
    compare("scan_out", "clk", clk_edges, scan_out, reference_scan_out);
  end

  // the bus ports again at every hclk edge
  always @(posedge hclk) begin
    hclk_edges++;
    compare("s_ahb_hrdata", "hclk", hclk_edges, s_ahb_hrdata, reference_s_ahb_hrdata);
    compare("s_ahb_hreadyout", "hclk", hclk_edges, s_ahb_hreadyout, reference_s_ahb_hreadyout);
    compare("s_ahb_hresp", "hclk", hclk_edges, s_ahb_hresp, reference_s_ahb_hresp);
    compare("irq", "hclk", hclk_edges, irq, reference_irq);
  end

  // traffic, counted in release 1.3 so that the counts do not depend on the new RTL
  longint conflict_cycles = 0;
  longint collision_cycles = 0;
  longint stall_cycles = 0;
  longint bubble_cycles = 0;
  longint held_cycles = 0;
  longint back_pressure_cycles = 0;
  longint voxel_beats = 0;
  logic in_packet = 1'b0;

  always @(posedge clk) begin
    bit conflict;
    bit collision;
    conflict = 1'b0;
    collision = 1'b0;
    if (reference.compute_rst_n === 1'b1) begin
      for (int l = 0; l < LANES; l++) begin
        if (reference.u_xbar.active[l] === 1'b1) begin
          if (reference.bank_priority[reference.request_bank[l]] === 1'b1) collision = 1'b1;
          for (int i = 0; i < l; i++)
            if (reference.u_xbar.active[i] === 1'b1 && reference.request_bank[i] == reference.request_bank[l]
                && reference.request_bank_address[i] != reference.request_bank_address[l])
              conflict = 1'b1;
        end
      end
      if (conflict) conflict_cycles++;
      if (collision) collision_cycles++;
      if (reference.stall === 1'b1) stall_cycles++;
    end

    if (rst_n === 1'b1) begin
      if (in_packet && s_proj_tvalid !== 1'b1) bubble_cycles++;
      if (s_proj_tvalid === 1'b1 && reference_s_proj_tready !== 1'b1) held_cycles++;
      if (reference_m_vox_tvalid === 1'b1 && m_vox_tready !== 1'b1) back_pressure_cycles++;
      if (reference_m_vox_tvalid === 1'b1 && m_vox_tready === 1'b1) voxel_beats++;
      if (s_proj_tvalid === 1'b1 && reference_s_proj_tready === 1'b1) in_packet <= s_proj_tlast !== 1'b1;
    end else begin
      in_packet <= 1'b0;
    end
  end

  final begin
    $display("lockstep: %0d clk edges and %0d hclk edges compared, %0d mismatches", clk_edges, hclk_edges, mismatches);
    $display("traffic: conflict cycles %0d, collision cycles %0d, stall cycles %0d, bubble cycles %0d, held beat cycles %0d, back-pressure cycles %0d, voxel beats %0d",
             conflict_cycles, collision_cycles, stall_cycles, bubble_cycles, held_cycles, back_pressure_cycles, voxel_beats);
    if (mismatches == 0 && clk_edges > 0 && hclk_edges > 0) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL");
  end
endmodule
