// Per-user table, one 256x128 macro on clk_half
module usrx_user_table (
  input clock,
  input chip_enable,
  input write_enable,
  input [7:0] address,
  input [127:0] write_data,
  output [127:0] read_data
);

  fakeram_256x128 u_sram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clock),
    .ce_in(chip_enable)
  );

endmodule
