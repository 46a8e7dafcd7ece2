// APB3 slave on pclk. Each access becomes one four-phase request to the
// register file on clk_core: we hold the request with its address and data
// until the synchronized acknowledge arrives, take the response, drop the
// request and raise apb_pready. While the core is in reset, or when it goes
// into reset under a waiting access, the access completes with apb_pslverr.
module usrx_apb_slave (
  input pclk,
  input presetn,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [15:2] apb_paddr,
  input [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output reg apb_pready,
  output reg apb_pslverr,
  output reg request,
  output reg request_write,
  output reg [15:2] request_address,
  output reg [31:0] request_write_data,
  input acknowledge,
  input [31:0] response_read_data,
  input response_error,
  input core_in_reset
);

  localparam IDLE = 2'd0;
  localparam HOLD = 2'd1;
  localparam WAIT = 2'd2;
  localparam DONE = 2'd3;

  wire presetn_synchronized;
  wire reset;
  wire acknowledge_synchronized;
  wire core_in_reset_synchronized;

  reg [1:0] state;

  // synchronizers
  usrx_synchronizer u_reset_synchronizer (
    .clock(pclk),
    .data_in(presetn),
    .data_out(presetn_synchronized)
  );

  assign reset = ~presetn_synchronized;

  usrx_synchronizer u_acknowledge_synchronizer (
    .clock(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_synchronized)
  );

  usrx_synchronizer u_core_reset_synchronizer (
    .clock(pclk),
    .data_in(core_in_reset),
    .data_out(core_in_reset_synchronized)
  );

  // request fields
  // These are not reset, so a request that presetn cuts short still sees
  // stable address and data while the core side takes them.
  always @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr;
      request_write_data <= apb_pwdata;
    end
  end

  // access sequence
  // A new request waits in HOLD until the acknowledge of the previous one is
  // low, which after presetn may still be on its way back from the core.
  always @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (core_in_reset_synchronized) begin
              apb_prdata <= 32'd0;
              apb_pslverr <= 1'b1;
              apb_pready <= 1'b1;
              state <= DONE;
            end else if (acknowledge_synchronized) begin
              state <= HOLD;
            end else begin
              request <= 1'b1;
              state <= WAIT;
            end
          end
        end
        HOLD: begin
          if (core_in_reset_synchronized) begin
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            state <= DONE;
          end else if (!acknowledge_synchronized) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_synchronized) begin
            request <= 1'b0;
            apb_prdata <= response_read_data;
            apb_pslverr <= response_error;
            apb_pready <= 1'b1;
            state <= DONE;
          end else if (core_in_reset_synchronized) begin
            request <= 1'b0;
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (apb_psel && apb_penable) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
