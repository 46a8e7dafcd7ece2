// The packer writes each lane straight into its slot of the beat queue entry at the write
// pointer, and moves the pointer on when a beat is complete: after position 5 (four lanes),
// after position 7 (two lanes) or at an error token. A small descriptor queue, filled at
// the minislot hand-over, supplies the user, channel and block flags of each beat. Credits
// are beats reserved at the hand-over and returned as the output stage reads the queue.
module usrx_llr_packer (
    input          clock,
    input          reset,
    input          minislot_accept,
    input          descriptor_error,
    input  [7:0]   descriptor_user,
    input  [2:0]   descriptor_channel,
    input          descriptor_first,
    input          descriptor_last,
    input  [23:0]  descriptor_resume,
    output reg     credit_grant,
    input          lane_valid,
    input          lane_error,
    input  [2:0]   lane_index,
    input  [59:0]  lane_data,
    output reg [3:0] queue_write_pointer,
    input  [3:0]   queue_read_pointer,
    output [256:0] queue_read_data
);

    // credits
    // free_beats counts the queue entries neither filled nor reserved, and credit_grant
    // always equals free_beats >= 2. The grant is chosen among three compares made before
    // the hand-over is known, so minislot_accept only drives a multiplexer into it.
    reg [3:0] free_beats;
    reg [3:0] read_pointer_seen;
    wire beat_popped = queue_read_pointer != read_pointer_seen;
    wire [3:0] free_after_pop = free_beats + {3'd0, beat_popped};
    wire [3:0] reserved_beats = minislot_accept ? (descriptor_error ? 4'd1 : 4'd2) : 4'd0;
    wire grant_without_accept = free_after_pop >= 4'd2;
    wire grant_after_error = free_after_pop >= 4'd3;
    wire grant_after_minislot = free_after_pop >= 4'd4;

    // The seen pointer, like the write pointer below, follows the read pointer in reset,
    // so the output stage sees an empty queue and the credits see no pop from the first
    // reset edge even while the output stage's own reset is still on its way.
    always @(posedge clock) begin
        if (reset) begin
            free_beats <= 4'd8;
            read_pointer_seen <= queue_read_pointer;
            credit_grant <= 1'b0;
        end else begin
            free_beats <= free_after_pop - reserved_beats;
            read_pointer_seen <= queue_read_pointer;
            if (~minislot_accept)
                credit_grant <= grant_without_accept;
            else if (descriptor_error)
                credit_grant <= grant_after_error;
            else
                credit_grant <= grant_after_minislot;
        end
    end

    // descriptor queue
    // Eight entries always suffice, because every minislot in it still holds at least
    // one of the eight credits.
    reg [36:0] descriptors [0:7];
    reg [2:0] descriptor_head;
    reg [2:0] descriptor_tail;

    always @(posedge clock) begin
        if (minislot_accept)
            descriptors[descriptor_tail] <= {descriptor_resume, descriptor_last, descriptor_first, descriptor_channel, descriptor_user};
    end

    wire [36:0] head = descriptors[descriptor_head];
    wire [7:0] head_user = head[7:0];
    wire [2:0] head_channel = head[10:8];
    wire head_first = head[11];
    wire head_last = head[12];
    wire [23:0] head_resume = head[36:13];

    // beat completion
    wire data_lane = lane_valid & ~lane_error;
    wire first_beat_done = data_lane & (lane_index == 3'd3);
    wire second_beat_done = data_lane & (lane_index == 3'd5);
    wire error_beat = lane_valid & lane_error;
    wire beat_done = first_beat_done | second_beat_done | error_beat;
    wire minislot_done = second_beat_done | error_beat;

    always @(posedge clock) begin
        if (reset) begin
            descriptor_head <= 3'd0;
            descriptor_tail <= 3'd0;
            queue_write_pointer <= queue_read_pointer;
        end else begin
            if (minislot_accept)
                descriptor_tail <= descriptor_tail + 3'd1;
            if (minislot_done)
                descriptor_head <= descriptor_head + 3'd1;
            if (beat_done)
                queue_write_pointer <= queue_write_pointer + 4'd1;
        end
    end

    // slot writes
    // A second beat clears slots 2 and 3, and an error beat clears everything above the
    // resume position, so no entry keeps data of an older beat.
    wire [3:0] slot_enable;
    assign slot_enable[0] = lane_valid & (lane_error | lane_index == 3'd0 | lane_index == 3'd4);
    assign slot_enable[1] = lane_valid & (lane_error | lane_index == 3'd1 | lane_index == 3'd5);
    assign slot_enable[2] = lane_valid & (lane_error | lane_index == 3'd2 | lane_index == 3'd4);
    assign slot_enable[3] = lane_valid & (lane_error | lane_index == 3'd3 | lane_index == 3'd4);

    wire [59:0] slot_data_0 = lane_error ? {36'd0, head_resume} : lane_data;
    wire [59:0] slot_data_1 = lane_error ? 60'd0 : lane_data;
    wire [59:0] slot_data_2 = (data_lane & lane_index == 3'd2) ? lane_data : 60'd0;
    wire [59:0] slot_data_3 = (data_lane & lane_index == 3'd3) ? lane_data : 60'd0;

    wire [2:0] beat_lanes = error_beat ? 3'd0 : first_beat_done ? 3'd4 : 3'd2;
    wire beat_first = head_first & ~second_beat_done;
    wire beat_last = error_beat | (second_beat_done & head_last);
    wire [16:0] beat_tag = {beat_lanes, error_beat, beat_last, beat_first, head_channel, head_user};

    // beat queue
    wire [8*257-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : gen_entry
            wire selected = queue_write_pointer[2:0] == e;
            reg [59:0] slot_0;
            reg [59:0] slot_1;
            reg [59:0] slot_2;
            reg [59:0] slot_3;
            reg [16:0] tag;

            always @(posedge clock) begin
                if (selected & slot_enable[0])
                    slot_0 <= slot_data_0;
                if (selected & slot_enable[1])
                    slot_1 <= slot_data_1;
                if (selected & slot_enable[2])
                    slot_2 <= slot_data_2;
                if (selected & slot_enable[3])
                    slot_3 <= slot_data_3;
                if (selected & beat_done)
                    tag <= beat_tag;
            end

            assign entries[257*e +: 257] = {tag, slot_3, slot_2, slot_1, slot_0};
        end
    endgenerate

    assign queue_read_data = entries[257*queue_read_pointer[2:0] +: 257];

endmodule
