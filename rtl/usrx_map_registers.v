// Minislot-to-user maps, one bank of 64 words per channel. Each word has its
// own write enable, so synthesis gives it one clock gate. Every bank registers
// the word to read, then the value through its read mux, so the front end
// gets its word two cycles after the request. An APB read borrows the bank in
// a cycle when that front end is not reading and takes one more cycle through
// the mux over the banks.
module usrx_map_registers #(
  parameter CHANNELS = 8
) (
  input clock,
  input write_enable,
  input [2:0] write_channel,
  input [5:0] write_word,
  input [31:0] write_data,
  input [CHANNELS-1:0] read_request,
  input [CHANNELS*6-1:0] read_word,
  output [CHANNELS*32-1:0] read_data,
  input apb_read_request,
  input [2:0] apb_read_channel,
  input [5:0] apb_read_word,
  output reg apb_read_done,
  output reg [31:0] apb_read_data
);

  wire [CHANNELS-1:0] channel_line;
  wire [CHANNELS-1:0] borrow;

  reg [CHANNELS-1:0] address_borrow;
  reg [CHANNELS-1:0] value_borrow;
  reg [31:0] borrowed;
  reg apb_issued;

  integer c;

  // The register file holds its request until the read is done, so we borrow
  // once per request and ignore it for the cycles it stays high after that.
  always @(posedge clock) begin
    apb_issued <= apb_read_request & (apb_issued | |borrow);
  end

  assign borrow = {CHANNELS{apb_read_request & ~apb_issued}} & ~read_request & channel_line;

  genvar bank;
  genvar word;

  generate
    for (bank = 0; bank < CHANNELS; bank = bank + 1) begin : gen_bank
      localparam [2:0] CHANNEL = bank;

      wire [64*32-1:0] contents;
      wire [63:0] select_line;

      reg [5:0] address_word;
      reg address_front;
      reg [31:0] read_value;
      reg [31:0] select_value;

      integer line;

      // storage
      for (word = 0; word < 64; word = word + 1) begin : gen_word
        localparam [5:0] WORD = word;

        reg [31:0] value;

        always @(posedge clock) begin
          if (write_enable && write_channel == CHANNEL && write_word == WORD) begin
            value <= write_data;
          end
        end

        assign contents[word*32 +: 32] = value;
      end

      // read address
      assign channel_line[bank] = apb_read_channel == CHANNEL;

      always @(posedge clock) begin
        if (read_request[bank] || borrow[bank]) begin
          address_word <= read_request[bank] ? read_word[bank*6 +: 6] : apb_read_word;
        end
      end

      always @(posedge clock) begin
        address_front <= read_request[bank];
        address_borrow[bank] <= borrow[bank];
      end

      // read mux
      // We decode the word to one line per word and OR the gated words,
      // which maps onto AO222 cells at well under half the count of a mux tree.
      assign select_line = 64'd1 << address_word;

      always @(*) begin
        select_value = 32'd0;
        for (line = 0; line < 64; line = line + 1) begin
          select_value = select_value | (contents[line*32 +: 32] & {32{select_line[line]}});
        end
      end

      always @(posedge clock) begin
        if (address_front || address_borrow[bank]) begin
          read_value <= select_value;
        end
      end

      assign read_data[bank*32 +: 32] = read_value;
    end
  endgenerate

  // APB read
  always @(posedge clock) begin
    value_borrow <= address_borrow;
  end

  always @(*) begin
    borrowed = 32'd0;
    for (c = 0; c < CHANNELS; c = c + 1) begin
      borrowed = borrowed | (read_data[c*32 +: 32] & {32{value_borrow[c]}});
    end
  end

  always @(posedge clock) begin
    apb_read_done <= |value_borrow;
  end

  always @(posedge clock) begin
    if (|value_borrow) begin
      apb_read_data <= borrowed;
    end
  end

endmodule
