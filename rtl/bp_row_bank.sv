module bp_row_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic read_enable,
  input  logic [7:0] read_address,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_sram (
    .rd_out(read_data),
    .addr_in(write_enable ? write_address : read_address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(read_enable | write_enable)
  );

  // the loader writes only banks that no lane reads
  read_write_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable));

endmodule
