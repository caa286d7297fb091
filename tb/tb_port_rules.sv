module tb_port_rules (
  input  logic clk,
  input  logic test_mode,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic s_proj_tready,
  input  logic m_vox_tvalid,
  input  logic m_vox_tready,
  input  logic [127:0] m_vox_tdata,
  input  logic m_vox_tlast,
  input  logic s_ahb_hreadyout
);
  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  int compute_resets = 0;

  always @(negedge rst_n) compute_resets <= compute_resets + 1;

  // voxel beat held until taken
  logic voxel_pending = 1'b0;
  logic [127:0] voxel_data = '0;
  logic voxel_last = 1'b0;
  int voxel_pending_resets = 0;

  always @(posedge clk) begin
    if (voxel_pending && rst_n === 1'b1 && compute_resets == voxel_pending_resets) begin
      if (m_vox_tvalid !== 1'b1) begin
        errors++;
        $error("m_vox_tvalid fell before the beat was taken");
      end else if (m_vox_tdata !== voxel_data || m_vox_tlast !== voxel_last) begin
        errors++;
        $error("m_vox beat changed before it was taken: tdata 0x%032h tlast %b, then tdata 0x%032h tlast %b",
               voxel_data, voxel_last, m_vox_tdata, m_vox_tlast);
      end
    end
    voxel_pending <= rst_n === 1'b1 && m_vox_tvalid === 1'b1 && m_vox_tready !== 1'b1;
    voxel_data <= m_vox_tdata;
    voxel_last <= m_vox_tlast;
    voxel_pending_resets <= compute_resets;
  end

  // stream handshakes closed in the compute reset
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (s_proj_tready !== 1'b0) begin
        errors++;
        $error("s_proj_tready not low while rst_n is asserted");
      end
      if (m_vox_tvalid !== 1'b0) begin
        errors++;
        $error("m_vox_tvalid not low while rst_n is asserted");
      end
    end
  end

  always @(negedge rst_n) begin
    #0.05;
    if (rst_n === 1'b0 && (s_proj_tready !== 1'b0 || m_vox_tvalid !== 1'b0)) begin
      errors++;
      $error("s_proj_tready or m_vox_tvalid still high just after rst_n was asserted");
    end
  end

  // low until the third edge, unless test_mode bypasses the synchronizer
  int edges_since_release = 3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_since_release <= test_mode === 1'b1 ? 3 : 0;
    end else if (edges_since_release < 3) begin
      if (s_proj_tready !== 1'b0 || m_vox_tvalid !== 1'b0) begin
        errors++;
        $error("s_proj_tready or m_vox_tvalid high at clk edge %0d after rst_n was released",
               edges_since_release + 1);
      end
      edges_since_release <= edges_since_release + 1;
    end
  end

  // ready high in the fabric reset
  always @(posedge hclk) begin
    if (hresetn === 1'b0 && s_ahb_hreadyout !== 1'b1) begin
      errors++;
      $error("s_ahb_hreadyout not high while hresetn is asserted");
    end
  end

  always @(negedge hresetn) begin
    #0.05;
    if (hresetn === 1'b0 && s_ahb_hreadyout !== 1'b1) begin
      errors++;
      $error("s_ahb_hreadyout not high just after hresetn was asserted");
    end
  end
endmodule
