// One channel's symbol buffer, with the writer's priority over the reorder's read
module usrx_symbol_buffer (
    input clock,
    input write_enable,
    input [7:0] write_address,
    input [255:0] write_data,
    input read_request,
    input [7:0] read_address,
    output read_grant,
    output [255:0] read_data
);

    wire chip_enable = write_enable | read_request;
    wire [7:0] address = write_enable ? write_address : read_address;

    assign read_grant = read_request & ~write_enable;

    fakeram7_256x256 u_sram (
        .clk(clock),
        .ce_in(chip_enable),
        .we_in(write_enable),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
    );

endmodule
