// FFT port registers, the fan-out pipeline along the north row, the channel
// gathers and the record bus. The first fan-out stage has one copy per group
// of four channels and loads only their subcarriers, and the second stage is
// each gather's own input register. Records come back one per cycle at most,
// so we merge them with an AND-OR into one register and add the set select in
// a second; both stages drop a record whose channel is re-armed, as the
// gather drops the matching write.
module usrx_input_stage #(
    parameter CHANNELS = 8
) (
    input clock,
    input reset,
    input fft_valid,
    input [15:0] fft_i,
    input [15:0] fft_q,
    input [2:0] fft_channel,
    input [10:0] fft_subcarrier,
    input [CHANNELS-1:0] arm_pulse,
    input [CHANNELS-1:0] disarm_pulse,
    output [CHANNELS-1:0] armed,
    input [CHANNELS*8-1:0] frame_length,
    output [CHANNELS*32-1:0] channel_status,
    output [CHANNELS-1:0] map_read_request,
    output [CHANNELS*6-1:0] map_read_word,
    input [CHANNELS*32-1:0] map_read_data,
    input [255:0] order_select,
    output reg record_valid,
    output reg [2:0] record_channel,
    output reg [7:0] record_minislot,
    output reg record_first,
    output reg [7:0] record_code,
    output reg record_last,
    output reg record_select,
    output reg [12:0] record_meas_i,
    output reg [12:0] record_meas_q,
    output reg [12:0] record_slope_i,
    output reg [12:0] record_slope_q,
    output [CHANNELS-1:0] buffer_write_enable,
    output [CHANNELS*8-1:0] buffer_write_address,
    output [CHANNELS*256-1:0] buffer_write_data,
    output [CHANNELS*24-1:0] writer_position,
    output [CHANNELS-1:0] channel_restart
);

    localparam GROUPS = (CHANNELS + 3) / 4;

    // FFT port registers
    reg port_valid;
    reg [15:0] port_i;
    reg [15:0] port_q;
    reg [2:0] port_channel;
    reg [10:0] port_subcarrier;

    always @(posedge clock) begin
        if (reset) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= fft_valid;
        end
    end

    always @(posedge clock) begin
        if (fft_valid) begin
            port_i <= fft_i;
            port_q <= fft_q;
            port_channel <= fft_channel;
            port_subcarrier <= fft_subcarrier;
        end
    end

    // first fan-out stage, one per group
    reg [GROUPS-1:0] fanout_valid;
    reg [GROUPS*16-1:0] fanout_i;
    reg [GROUPS*16-1:0] fanout_q;
    reg [GROUPS*2-1:0] fanout_channel;
    reg [GROUPS*11-1:0] fanout_subcarrier;

    genvar g;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : gen_fanout
            wire member = port_valid && port_channel[2] == g[0];

            always @(posedge clock) begin
                if (reset) begin
                    fanout_valid[g] <= 1'b0;
                end else begin
                    fanout_valid[g] <= member;
                end
            end

            always @(posedge clock) begin
                if (member) begin
                    fanout_i[g*16 +: 16] <= port_i;
                    fanout_q[g*16 +: 16] <= port_q;
                    fanout_channel[g*2 +: 2] <= port_channel[1:0];
                    fanout_subcarrier[g*11 +: 11] <= port_subcarrier;
                end
            end
        end
    endgenerate

    // channel gathers
    wire [CHANNELS-1:0] gather_record_valid;
    wire [CHANNELS*8-1:0] gather_minislot;
    wire [CHANNELS-1:0] gather_first;
    wire [CHANNELS*8-1:0] gather_code;
    wire [CHANNELS-1:0] gather_last;
    wire [CHANNELS*13-1:0] gather_meas_i;
    wire [CHANNELS*13-1:0] gather_meas_q;
    wire [CHANNELS*13-1:0] gather_slope_i;
    wire [CHANNELS*13-1:0] gather_slope_q;

    genvar c;

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : gen_gather
            localparam G = c / 4;

            wire subcarrier_valid = fanout_valid[G] && fanout_channel[G*2 +: 2] == c[1:0];

            usrx_channel_gather u_gather (
                .clock(clock),
                .reset(reset),
                .arm(arm_pulse[c]),
                .disarm(disarm_pulse[c]),
                .frame_length(frame_length[c*8 +: 8]),
                .armed(armed[c]),
                .status(channel_status[c*32 +: 32]),
                .subcarrier_valid(subcarrier_valid),
                .subcarrier_i(fanout_i[G*16 +: 16]),
                .subcarrier_q(fanout_q[G*16 +: 16]),
                .subcarrier_index(fanout_subcarrier[G*11 +: 11]),
                .map_read_request(map_read_request[c]),
                .map_read_word(map_read_word[c*6 +: 6]),
                .map_read_data(map_read_data[c*32 +: 32]),
                .record_valid(gather_record_valid[c]),
                .record_minislot(gather_minislot[c*8 +: 8]),
                .record_first(gather_first[c]),
                .record_code(gather_code[c*8 +: 8]),
                .record_last(gather_last[c]),
                .record_meas_i(gather_meas_i[c*13 +: 13]),
                .record_meas_q(gather_meas_q[c*13 +: 13]),
                .record_slope_i(gather_slope_i[c*13 +: 13]),
                .record_slope_q(gather_slope_q[c*13 +: 13]),
                .write_enable(buffer_write_enable[c]),
                .write_address(buffer_write_address[c*8 +: 8]),
                .write_data(buffer_write_data[c*256 +: 256]),
                .writer_position(writer_position[c*24 +: 24]),
                .restart(channel_restart[c])
            );
        end
    endgenerate

    // record merge
    reg [2:0] merged_channel;
    reg [7:0] merged_minislot;
    reg merged_first;
    reg [7:0] merged_code;
    reg merged_last;
    reg [12:0] merged_meas_i;
    reg [12:0] merged_meas_q;
    reg [12:0] merged_slope_i;
    reg [12:0] merged_slope_q;

    integer k;

    always @(*) begin
        merged_channel = 3'd0;
        merged_minislot = 8'd0;
        merged_first = 1'b0;
        merged_code = 8'd0;
        merged_last = 1'b0;
        merged_meas_i = 13'd0;
        merged_meas_q = 13'd0;
        merged_slope_i = 13'd0;
        merged_slope_q = 13'd0;
        for (k = 0; k < CHANNELS; k = k + 1) begin
            if (gather_record_valid[k]) begin
                merged_channel = merged_channel | k[2:0];
                merged_minislot = merged_minislot | gather_minislot[k*8 +: 8];
                merged_first = merged_first | gather_first[k];
                merged_code = merged_code | gather_code[k*8 +: 8];
                merged_last = merged_last | gather_last[k];
                merged_meas_i = merged_meas_i | gather_meas_i[k*13 +: 13];
                merged_meas_q = merged_meas_q | gather_meas_q[k*13 +: 13];
                merged_slope_i = merged_slope_i | gather_slope_i[k*13 +: 13];
                merged_slope_q = merged_slope_q | gather_slope_q[k*13 +: 13];
            end
        end
    end

    reg merge_valid;
    reg [2:0] merge_channel;
    reg [7:0] merge_minislot;
    reg merge_first;
    reg [7:0] merge_code;
    reg merge_last;
    reg [12:0] merge_meas_i;
    reg [12:0] merge_meas_q;
    reg [12:0] merge_slope_i;
    reg [12:0] merge_slope_q;

    wire merge_load = |(gather_record_valid & ~arm_pulse);

    always @(posedge clock) begin
        if (reset) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= merge_load;
        end
    end

    always @(posedge clock) begin
        if (merge_load) begin
            merge_channel <= merged_channel;
            merge_minislot <= merged_minislot;
            merge_first <= merged_first;
            merge_code <= merged_code;
            merge_last <= merged_last;
            merge_meas_i <= merged_meas_i;
            merge_meas_q <= merged_meas_q;
            merge_slope_i <= merged_slope_i;
            merge_slope_q <= merged_slope_q;
        end
    end

    // set select and record register
    wire record_load = merge_valid & ~arm_pulse[merge_channel];

    always @(posedge clock) begin
        if (reset) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= record_load;
        end
    end

    always @(posedge clock) begin
        if (record_load) begin
            record_channel <= merge_channel;
            record_minislot <= merge_minislot;
            record_first <= merge_first;
            record_code <= merge_code;
            record_last <= merge_last;
            record_select <= order_select[merge_code];
            record_meas_i <= merge_meas_i;
            record_meas_q <= merge_meas_q;
            record_slope_i <= merge_slope_i;
            record_slope_q <= merge_slope_q;
        end
    end

endmodule
