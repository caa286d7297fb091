module lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  bp_slice_tb bench ();

  lockstep_compare compare (
    .clk(bench.clk),
    .rst_n(bench.rst_n),
    .hclk(bench.hclk),
    .hresetn(bench.hresetn),
    .s_proj_tvalid(bench.s_proj_tvalid),
    .s_proj_tdata(bench.s_proj_tdata),
    .s_proj_tlast(bench.s_proj_tlast),
    .m_vox_tready(bench.m_vox_tready),
    .s_ahb_hsel(bench.s_ahb_hsel),
    .s_ahb_haddr(bench.s_ahb_haddr),
    .s_ahb_htrans(bench.s_ahb_htrans),
    .s_ahb_hwrite(bench.s_ahb_hwrite),
    .s_ahb_hsize(bench.s_ahb_hsize),
    .s_ahb_hwdata(bench.s_ahb_hwdata),
    .s_ahb_hready(bench.s_ahb_hready),
    .scan_en(bench.scan_en),
    .test_mode(bench.test_mode),
    .scan_in(bench.scan_in),
    .s_proj_tready(bench.s_proj_tready),
    .m_vox_tvalid(bench.m_vox_tvalid),
    .m_vox_tdata(bench.m_vox_tdata),
    .m_vox_tlast(bench.m_vox_tlast),
    .s_ahb_hrdata(bench.s_ahb_hrdata),
    .s_ahb_hreadyout(bench.s_ahb_hreadyout),
    .s_ahb_hresp(bench.s_ahb_hresp),
    .irq(bench.irq),
    .scan_out(bench.scan_out)
  );
endmodule
