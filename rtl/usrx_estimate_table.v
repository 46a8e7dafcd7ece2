// Minislot estimate table, one 2048x39 macro on clk_half
module usrx_estimate_table (
  input clock,
  input chip_enable,
  input write_enable,
  input [10:0] address,
  input [38:0] write_data,
  output [38:0] read_data
);

  fakeram7_2048x39 u_sram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clock),
    .ce_in(chip_enable)
  );

endmodule
