// Lookup result queue from clk_half to clk_core, eight entries and an output register
module usrx_result_queue (
  input write_clock,
  input write_reset,
  input write_valid,
  input [88:0] write_data,

  input read_clock,
  input read_reset,
  output reg result_valid,
  input result_ready,
  output reg [88:0] result_data
);

  // Write side on clk_half
  reg [88:0] storage [0:7];
  reg [3:0] write_pointer;

  always @(posedge write_clock) begin
    if (write_valid) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  always @(posedge write_clock) begin
    if (write_reset) begin
      write_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, write_valid};
    end
  end

  // Read side on clk_core
  reg [3:0] write_pointer_seen;
  reg [3:0] read_pointer;

  wire available = write_pointer_seen != read_pointer;
  wire load = available & (~result_valid | result_ready);

  always @(posedge read_clock) begin
    if (read_reset) begin
      write_pointer_seen <= 4'd0;
      read_pointer <= 4'd0;
      result_valid <= 1'b0;
    end else begin
      write_pointer_seen <= write_pointer;
      read_pointer <= read_pointer + {3'd0, load};
      result_valid <= load | (result_valid & ~result_ready);
    end
  end

  // The entry is stable from the clk_half edge before write_pointer_seen
  // moved, so the read mux path is one register to the next.
  always @(posedge read_clock) begin
    if (load) begin
      result_data <= storage[read_pointer[2:0]];
    end
  end

endmodule
