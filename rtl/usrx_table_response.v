// APB table response from clk_half to clk_core, one toggle per completed operation
module usrx_table_response (
  input clock,
  input reset,
  input response_toggle,
  input [31:0] response_data,
  output reg table_done,
  output reg [31:0] table_read_data
);

  reg toggle_seen;
  reg toggle_last;

  wire change = toggle_seen ^ toggle_last;

  always @(posedge clock) begin
    if (reset) begin
      toggle_seen <= 1'b0;
      toggle_last <= 1'b0;
      table_done <= 1'b0;
    end else begin
      toggle_seen <= response_toggle;
      toggle_last <= toggle_seen;
      table_done <= change;
    end
  end

  // Only one APB operation is in flight, so the data holds until we take it.
  always @(posedge clock) begin
    if (change) begin
      table_read_data <= response_data;
    end
  end

endmodule
