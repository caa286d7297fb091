module bp_slice (clk, rst_n, hclk, hresetn, s_proj_tvalid, s_proj_tready, s_proj_tdata, s_proj_tlast,
    m_vox_tvalid, m_vox_tready, m_vox_tdata, m_vox_tlast, s_ahb_hsel, s_ahb_haddr, s_ahb_htrans, s_ahb_hwrite,
    s_ahb_hsize, s_ahb_hwdata, s_ahb_hready, s_ahb_hrdata, s_ahb_hreadyout, s_ahb_hresp, irq, scan_en, test_mode,
    scan_in, scan_out);
  input clk;
  input rst_n;
  input hclk;
  input hresetn;
  input s_proj_tvalid;
  output s_proj_tready;
  input [127:0] s_proj_tdata;
  input s_proj_tlast;
  output m_vox_tvalid;
  input m_vox_tready;
  output [127:0] m_vox_tdata;
  output m_vox_tlast;
  input s_ahb_hsel;
  input [11:0] s_ahb_haddr;
  input [1:0] s_ahb_htrans;
  input s_ahb_hwrite;
  input [2:0] s_ahb_hsize;
  input [31:0] s_ahb_hwdata;
  input s_ahb_hready;
  output [31:0] s_ahb_hrdata;
  output s_ahb_hreadyout;
  output s_ahb_hresp;
  output irq;
  input scan_en;
  input test_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;
  wire [12:0] delayed;

  SDFHx1_ASAP7_75t_R launch (.CLK(clk), .D(s_proj_tvalid), .SE(scan_en), .SI(scan_in[0]), .QN(delayed[0]));
  HB4xp67_ASAP7_75t_R delay_0 (.A(delayed[0]), .Y(delayed[1]));
  HB4xp67_ASAP7_75t_R delay_1 (.A(delayed[1]), .Y(delayed[2]));
  HB4xp67_ASAP7_75t_R delay_2 (.A(delayed[2]), .Y(delayed[3]));
  HB4xp67_ASAP7_75t_R delay_3 (.A(delayed[3]), .Y(delayed[4]));
  HB4xp67_ASAP7_75t_R delay_4 (.A(delayed[4]), .Y(delayed[5]));
  HB4xp67_ASAP7_75t_R delay_5 (.A(delayed[5]), .Y(delayed[6]));
  HB4xp67_ASAP7_75t_R delay_6 (.A(delayed[6]), .Y(delayed[7]));
  HB4xp67_ASAP7_75t_R delay_7 (.A(delayed[7]), .Y(delayed[8]));
  HB4xp67_ASAP7_75t_R delay_8 (.A(delayed[8]), .Y(delayed[9]));
  HB4xp67_ASAP7_75t_R delay_9 (.A(delayed[9]), .Y(delayed[10]));
  HB4xp67_ASAP7_75t_R delay_10 (.A(delayed[10]), .Y(delayed[11]));
  HB4xp67_ASAP7_75t_R delay_11 (.A(delayed[11]), .Y(delayed[12]));
  SDFHx1_ASAP7_75t_R capture (.CLK(clk), .D(delayed[12]), .SE(scan_en), .SI(scan_in[1]), .QN(s_proj_tready));
endmodule
