// The output stage pops the beat queue whenever its skid register is free and places
// the beat in the port registers, or in the skid register while the port holds a beat
// that llr_ready has not taken. The pop never looks at llr_ready, so llr_ready only
// steers the loads of the port and skid registers.
module usrx_llr_output (
    input            clock,
    input            reset,
    input      [3:0] queue_write_pointer,
    output reg [3:0] queue_read_pointer,
    input  [256:0]   queue_read_data,
    output reg       llr_valid,
    input            llr_ready,
    output reg [239:0] llr_data,
    output reg [7:0] llr_user,
    output reg [2:0] llr_channel,
    output reg       llr_first,
    output reg       llr_last,
    output reg       llr_error,
    output reg [2:0] llr_lanes
);

    // The write pointer is a clk_core register sampled here without a synchronizer,
    // because clk_qtr is a gated branch of clk_core and the path is timed by STA.
    wire queue_filled = queue_write_pointer != queue_read_pointer;

    reg skid_valid;
    reg [256:0] skid_beat;

    wire pop = queue_filled & ~skid_valid;
    wire port_free = ~llr_valid | llr_ready;
    wire [256:0] next_beat = skid_valid ? skid_beat : queue_read_data;

    always @(posedge clock) begin
        if (reset) begin
            queue_read_pointer <= 4'd0;
            skid_valid <= 1'b0;
        end else begin
            if (pop)
                queue_read_pointer <= queue_read_pointer + 4'd1;
            skid_valid <= (skid_valid | pop) & ~port_free;
        end
    end

    always @(posedge clock) begin
        if (pop & ~port_free)
            skid_beat <= queue_read_data;
    end

    // port registers
    always @(posedge clock) begin
        if (reset) begin
            llr_valid <= 1'b0;
            llr_user <= 8'd0;
            llr_channel <= 3'd0;
            llr_first <= 1'b0;
            llr_last <= 1'b0;
            llr_error <= 1'b0;
            llr_lanes <= 3'd0;
        end else if (port_free) begin
            llr_valid <= skid_valid | pop;
            if (skid_valid | pop) begin
                llr_data <= next_beat[239:0];
                llr_user <= next_beat[247:240];
                llr_channel <= next_beat[250:248];
                llr_first <= next_beat[251];
                llr_last <= next_beat[252];
                llr_error <= next_beat[253];
                llr_lanes <= next_beat[256:254];
            end
        end
    end

endmodule
