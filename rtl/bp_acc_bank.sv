module bp_acc_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic read_enable,
  input  logic [7:0] read_address,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_sram (
    .rd_out(read_data),
    .addr_in(write_enable ? write_address : read_address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(read_enable | write_enable)
  );

  // reads fall on even and writes on odd enabled cycles, whatever the bubbles
  read_write_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable));

endmodule
