// Pilot front end of one channel. We remove the known pilot sign from both
// pilots of a minislot in one register stage and form meas and slope from
// them in the next. At a frame's first symbol we read the codes of this
// minislot and the next from the map registers, two reads that finish long
// before the minislot's last subcarrier.
module usrx_pilot_front_end (
    input clock,
    input reset,
    input map_start,
    input first_symbol,
    input [7:0] minislot,
    output reg map_read_request,
    output reg [5:0] map_read_word,
    input [31:0] map_read_data,
    input capture,
    input [31:0] pilot_zero,
    input [31:0] pilot_four,
    output reg [7:0] code,
    output reg last,
    output reg [12:0] meas_i,
    output reg [12:0] meas_q,
    output reg [12:0] slope_i,
    output reg [12:0] slope_q
);

    // map reads
    wire map_trigger = map_start & first_symbol;
    wire [7:0] next_minislot = minislot + 8'd1;

    reg [3:0] map_step;

    always @(posedge clock) begin
        if (reset) begin
            map_step <= 4'd0;
            map_read_request <= 1'b0;
        end else begin
            map_step <= {map_step[2:0], map_trigger};
            map_read_request <= map_trigger | map_step[0];
        end
    end

    always @(posedge clock) begin
        if (map_trigger) begin
            map_read_word <= minislot[7:2];
        end else if (map_step[0]) begin
            map_read_word <= next_minislot[7:2];
        end
    end

    wire [7:0] code_this = map_read_data[minislot[1:0]*8 +: 8];
    wire [7:0] code_next = map_read_data[next_minislot[1:0]*8 +: 8];

    // The map registers answer two cycles after each request.
    always @(posedge clock) begin
        if (map_step[2]) begin
            code <= code_this;
        end
        if (map_step[3]) begin
            last <= (minislot == 8'd255) | (code_next != code);
        end
    end

    // pilot sign
    // Positions 0 and 4 differ only in subcarrier bit 2, which the sign mask
    // leaves out, so both pilots of a minislot carry the same sign. We take it
    // a cycle early from the input register, which at position 7 has held the
    // same minislot since position 6, to keep the parity off the adders.
    reg negate;

    always @(posedge clock) begin
        negate <= ^({minislot, 3'b000} & 11'h5a3);
    end

    wire [17:0] flip = {18{negate}};

    wire [17:0] zero_i = {{2{pilot_zero[15]}}, pilot_zero[15:0]};
    wire [17:0] zero_q = {{2{pilot_zero[31]}}, pilot_zero[31:16]};
    wire [17:0] four_i = {{2{pilot_four[15]}}, pilot_four[15:0]};
    wire [17:0] four_q = {{2{pilot_four[31]}}, pilot_four[31:16]};

    // LS estimates
    // We register h = +/-Y for both pilots in every cycle. Both pilots have
    // stood still since position 4, and the minislot since position 6, at
    // least eight cycles before the capture at position 7, so the registers
    // are settled when the adders below use them.
    reg [17:0] estimate_zero_i;
    reg [17:0] estimate_zero_q;
    reg [17:0] estimate_four_i;
    reg [17:0] estimate_four_q;

    always @(posedge clock) begin
        estimate_zero_i <= (zero_i ^ flip) + {17'd0, negate};
        estimate_zero_q <= (zero_q ^ flip) + {17'd0, negate};
        estimate_four_i <= (four_i ^ flip) + {17'd0, negate};
        estimate_four_q <= (four_q ^ flip) + {17'd0, negate};
    end

    // h0 + h4 and h4 - h0
    wire [17:0] sum_i = estimate_zero_i + estimate_four_i;
    wire [17:0] sum_q = estimate_zero_q + estimate_four_q;
    wire [17:0] difference_i = estimate_four_i - estimate_zero_i;
    wire [17:0] difference_q = estimate_four_q - estimate_zero_q;

    always @(posedge clock) begin
        if (capture) begin
            meas_i <= sum_i[17:5];
            meas_q <= sum_q[17:5];
            slope_i <= difference_i[17:5];
            slope_q <= difference_q[17:5];
        end
    end

endmodule
