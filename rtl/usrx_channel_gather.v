// Gather of one channel, placed beside its symbol buffer. Once armed it waits
// for subcarrier 0, then packs each minislot's eight subcarriers into a word,
// keeps the frame count and hands each completed minislot on as a
// record, writing the word two cycles later so that the write meets the record
// at the end of the merge. The input register holds position 7 until the
// channel's next subcarrier, at least eight cycles later, so it serves as the
// word's last lane.
module usrx_channel_gather (
    input clock,
    input reset,
    input arm,
    input disarm,
    input [7:0] frame_length,
    output reg armed,
    output [31:0] status,
    input subcarrier_valid,
    input [15:0] subcarrier_i,
    input [15:0] subcarrier_q,
    input [10:0] subcarrier_index,
    output map_read_request,
    output [5:0] map_read_word,
    input [31:0] map_read_data,
    output reg record_valid,
    output [7:0] record_minislot,
    output record_first,
    output [7:0] record_code,
    output record_last,
    output [12:0] record_meas_i,
    output [12:0] record_meas_q,
    output [12:0] record_slope_i,
    output [12:0] record_slope_q,
    output write_enable,
    output [7:0] write_address,
    output [255:0] write_data,
    output reg [23:0] writer_position,
    output reg restart
);

    // second fan-out stage
    reg sample_valid;
    reg [31:0] sample;
    reg [10:0] sample_index;
    reg sample_start;

    always @(posedge clock) begin
        if (reset) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= subcarrier_valid;
        end
    end

    always @(posedge clock) begin
        if (subcarrier_valid) begin
            sample <= {subcarrier_q, subcarrier_i};
            sample_index <= subcarrier_index;
            sample_start <= subcarrier_index == 11'd0;
        end
    end

    wire [2:0] position = sample_index[2:0];
    wire [7:0] minislot = sample_index[10:3];
    wire symbol_start = sample_start;

    // arming
    reg started;

    wire take = sample_valid & armed & (started | symbol_start);

    always @(posedge clock) begin
        if (reset) begin
            armed <= 1'b0;
            restart <= 1'b0;
        end else begin
            restart <= arm;
            if (arm) begin
                armed <= 1'b1;
            end else if (disarm) begin
                armed <= 1'b0;
            end
        end
    end

    // frame count
    reg [7:0] index_in_frame;

    wire first_symbol = index_in_frame == 8'd0;

    always @(posedge clock) begin
        if (reset || arm) begin
            started <= 1'b0;
            index_in_frame <= 8'd0;
        end else if (take && symbol_start) begin
            started <= 1'b1;
            if (started) begin
                if (index_in_frame >= frame_length) begin
                    index_in_frame <= 8'd0;
                end else begin
                    index_in_frame <= index_in_frame + 8'd1;
                end
            end
        end
    end

    // word packing
    reg [223:0] word_head;

    genvar lane;

    generate
        for (lane = 0; lane < 7; lane = lane + 1) begin : gen_lane
            always @(posedge clock) begin
                if (take && position == lane) begin
                    word_head[lane*32 +: 32] <= sample;
                end
            end
        end
    endgenerate

    // record and delayed write
    reg map_start;
    reg [1:0] write_step;

    always @(posedge clock) begin
        if (reset || arm) begin
            map_start <= 1'b0;
            record_valid <= 1'b0;
            write_step <= 2'd0;
        end else begin
            map_start <= take && position == 3'd0;
            record_valid <= take && position == 3'd7;
            write_step <= {write_step[0], record_valid};
        end
    end

    assign write_enable = write_step[1];
    assign write_address = minislot;
    assign write_data = {sample, word_head};

    assign record_minislot = minislot;
    assign record_first = first_symbol;

    // writer position
    always @(posedge clock) begin
        if (reset || arm) begin
            writer_position <= 24'd0;
        end else if (write_enable) begin
            writer_position <= writer_position + 24'd1;
        end
    end

    // The symbol count and minislot both come from the writer position, so
    // that after a symbol's last word they read the next symbol's minislot 0.
    assign status = {index_in_frame, writer_position[7:0], writer_position[23:8]};

    // pilot front end
    usrx_pilot_front_end u_pilot_front_end (
        .clock(clock),
        .reset(reset),
        .map_start(map_start),
        .first_symbol(first_symbol),
        .minislot(minislot),
        .map_read_request(map_read_request),
        .map_read_word(map_read_word),
        .map_read_data(map_read_data),
        .capture(take && position == 3'd7),
        .pilot_zero(word_head[31:0]),
        .pilot_four(word_head[159:128]),
        .code(record_code),
        .last(record_last),
        .meas_i(record_meas_i),
        .meas_q(record_meas_q),
        .slope_i(record_slope_i),
        .slope_q(record_slope_q)
    );

endmodule
