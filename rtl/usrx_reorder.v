// The reorder follows each channel's writer in write order. It keeps a read
// position per channel, issues lookups round-robin over the channels that
// have unread words, at most eight in flight, and matches the in-order results
// to a small queue of channel and position. A user minislot is read from its
// buffer, checked against overwrite in the cycle after the grant, passed
// through the two register stages of the read mux and held for the equalizer.
// One minislot is in flight at a time, from its read to its hand-over, which
// keeps the error descriptors in order with the words and is still well above
// the rate the equalizer can take. A loss is counted when its error descriptor
// reaches the hand-over register, from where it is always sent.
module usrx_reorder #(
    parameter CHANNELS = 8,
    parameter MINISLOT_W = 400
) (
    input clock,
    input reset,
    input [CHANNELS*24-1:0] writer_position,
    input [CHANNELS-1:0] channel_restart,
    output reg lookup_valid,
    input lookup_ready,
    output reg [10:0] lookup_entry,
    input result_valid,
    output result_ready,
    input [88:0] result_data,
    output [CHANNELS-1:0] buffer_read_request,
    output [CHANNELS*8-1:0] buffer_read_address,
    input [CHANNELS-1:0] buffer_read_grant,
    input [CHANNELS*256-1:0] buffer_read_data,
    output reg minislot_valid,
    input minislot_ready,
    output [MINISLOT_W-1:0] minislot_data,
    output reg [CHANNELS-1:0] loss_event
);

    localparam GROUPS = (CHANNELS + 3) / 4;
    // Lookups in flight, no more than the result queue holds, because that
    // queue has no back pressure
    localparam DEPTH = 8;
    localparam INDEX_W = 3;

    integer k;

    // writer positions and restarts
    reg [CHANNELS*24-1:0] writer;
    reg [CHANNELS*16-1:0] writer_previous_symbol;
    reg [CHANNELS-1:0] restart;
    reg restart_any;

    always @(posedge clock) begin
        writer <= writer_position;
        for (k = 0; k < CHANNELS; k = k + 1) begin
            writer_previous_symbol[k*16 +: 16] <= writer_position[k*24+8 +: 16] - 16'd1;
        end
        if (reset) begin
            restart <= {CHANNELS{1'b0}};
            restart_any <= 1'b0;
        end else begin
            restart <= channel_restart;
            restart_any <= |channel_restart;
        end
    end

    // read positions
    // The flags are registered, so they describe a read position one cycle
    // old. We keep a channel out of arbitration in the cycle after its
    // position is written, while its flags are stale.
    reg [CHANNELS*24-1:0] reader;
    reg [CHANNELS-1:0] pending;
    reg [CHANNELS-1:0] overrun;
    reg [CHANNELS-1:0] changed;

    genvar c;

    // With R <= W, W - R <= 256 holds exactly when both symbol counts are
    // equal, or when W's is one more and W's minislot is at most R's. We test
    // it with equality compares and one 8-bit compare, which keeps the 24-bit
    // carry chain of W - R out of the cycle.
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : gen_distance
            wire [15:0] reader_symbol = reader[c*24+8 +: 16];
            wire same_symbol = writer[c*24+8 +: 16] == reader_symbol;
            wire next_symbol = writer_previous_symbol[c*16 +: 16] == reader_symbol;
            wire behind = writer[c*24 +: 8] <= reader[c*24 +: 8];

            always @(posedge clock) begin
                if (reset) begin
                    pending[c] <= 1'b0;
                    overrun[c] <= 1'b0;
                end else begin
                    pending[c] <= writer[c*24 +: 24] != reader[c*24 +: 24];
                    overrun[c] <= ~(same_symbol | (next_symbol & behind));
                end
            end
        end
    endgenerate

    // in-flight state seen by arbitration
    reg [CHANNELS-1:0] request;
    reg [CHANNELS-1:0] data_phase;
    reg check_valid;
    reg error_pending;
    reg [CHANNELS-1:0] flight_channel;

    wire flight_active = |request | |data_phase | check_valid | error_pending;
    wire [CHANNELS-1:0] flight_hold = flight_channel & {CHANNELS{flight_active}};

    // lookup queue state
    reg [DEPTH-1:0] queue_head;
    reg [INDEX_W-1:0] queue_tail;
    reg [INDEX_W:0] queue_count;

    // round-robin arbitration
    reg act_valid;
    reg act_overrun;
    reg [CHANNELS-1:0] act_channel;
    reg [CHANNELS-1:0] upper;

    wire [CHANNELS-1:0] eligible = pending & ~changed & ~restart & ~flight_hold;
    wire issue_open = ~act_valid & ~lookup_valid & (queue_count != DEPTH);
    wire [CHANNELS-1:0] upper_eligible = eligible & upper;
    wire [CHANNELS-1:0] candidates = |upper_eligible ? upper_eligible : eligible;
    wire [CHANNELS-1:0] choice = candidates & (~candidates + {{(CHANNELS-1){1'b0}}, 1'b1});
    wire arbitrate = issue_open & |eligible;

    always @(posedge clock) begin
        if (reset) begin
            act_valid <= 1'b0;
            upper <= {CHANNELS{1'b1}};
        end else begin
            act_valid <= arbitrate;
            if (arbitrate) begin
                upper <= ~((choice << 1) - {{(CHANNELS-1){1'b0}}, 1'b1});
            end
        end
    end

    always @(posedge clock) begin
        if (arbitrate) begin
            act_channel <= choice;
            act_overrun <= |(choice & overrun);
        end
    end

    // issue
    reg [2:0] act_index;
    reg [23:0] act_reader;
    reg [23:0] act_writer;

    always @(*) begin
        act_index = 3'd0;
        act_reader = 24'd0;
        act_writer = 24'd0;
        for (k = 0; k < CHANNELS; k = k + 1) begin
            if (act_channel[k]) begin
                act_index = act_index | k[2:0];
                act_reader = act_reader | reader[k*24 +: 24];
                act_writer = act_writer | writer[k*24 +: 24];
            end
        end
    end

    wire act_go = act_valid & ~|(act_channel & restart);
    wire act_issue = act_go & ~act_overrun;
    wire act_loss = act_go & act_overrun;
    wire [CHANNELS-1:0] act_loss_channel = act_channel & {CHANNELS{act_loss}};

    always @(posedge clock) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else if (act_issue) begin
            lookup_valid <= 1'b1;
        end else if (lookup_ready) begin
            lookup_valid <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (act_issue) begin
            lookup_entry <= {act_index, act_reader[7:0]};
        end
    end

    // overwrite check and loss
    reg check_intact;
    reg [23:0] flight_writer;

    wire [CHANNELS-1:0] restart_flight = flight_channel & restart;
    wire flight_cancel = |restart_flight;
    wire check_loss = check_valid & ~check_intact & ~flight_cancel;
    wire [CHANNELS-1:0] check_loss_channel = flight_channel & {CHANNELS{check_loss}};
    wire [CHANNELS-1:0] drop = restart | check_loss_channel | act_loss_channel;

    // A loss found at issue is counted only when its descriptor is loaded for
    // hand-over, because a restart or a later loss of the channel drops the
    // descriptor while it is queued.
    wire error_loss = error_pending & ~flight_cancel;
    wire [CHANNELS-1:0] error_loss_channel = flight_channel & {CHANNELS{error_loss}};

    always @(posedge clock) begin
        if (reset) begin
            loss_event <= {CHANNELS{1'b0}};
        end else begin
            loss_event <= check_loss_channel | error_loss_channel;
        end
    end

    // read position update
    // Each channel has its own incrementer, which keeps the issue mux out of
    // the read position's path.
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : gen_reader
            wire [23:0] reader_next = reader[c*24 +: 24] + 24'd1;

            always @(posedge clock) begin
                if (reset || restart[c]) begin
                    reader[c*24 +: 24] <= 24'd0;
                end else if (check_loss_channel[c]) begin
                    reader[c*24 +: 24] <= flight_writer;
                end else if (act_loss_channel[c]) begin
                    reader[c*24 +: 24] <= act_writer;
                end else if (act_issue && act_channel[c]) begin
                    reader[c*24 +: 24] <= reader_next;
                end
            end

            always @(posedge clock) begin
                if (reset) begin
                    changed[c] <= 1'b0;
                end else begin
                    changed[c] <= restart[c] | check_loss_channel[c] | (act_go & act_channel[c]);
                end
            end
        end
    endgenerate

    // lookup queue
    // An entry is marked dropped when its channel loses data or restarts. Its
    // result, if any, is still taken from the table unit and thrown away. The
    // head pointer is one-hot, so the head's flags on the result_ready path
    // are one AND-OR deep.
    reg [2:0] queue_channel [0:DEPTH-1];
    reg [23:0] queue_position [0:DEPTH-1];
    reg [DEPTH-1:0] queue_error;
    reg [DEPTH-1:0] queue_drop;

    wire push = act_go;
    wire pop;

    always @(posedge clock) begin
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (push && queue_tail == k[INDEX_W-1:0]) begin
                queue_channel[k] <= act_index;
                queue_position[k] <= act_overrun ? act_writer : act_reader;
                queue_error[k] <= act_overrun;
                queue_drop[k] <= 1'b0;
            end else if (drop[queue_channel[k]]) begin
                queue_drop[k] <= 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            queue_head <= {{(DEPTH-1){1'b0}}, 1'b1};
            queue_tail <= {INDEX_W{1'b0}};
            queue_count <= {(INDEX_W+1){1'b0}};
        end else begin
            if (push) begin
                queue_tail <= queue_tail + {{(INDEX_W-1){1'b0}}, 1'b1};
            end
            if (pop) begin
                queue_head <= {queue_head[DEPTH-2:0], queue_head[DEPTH-1]};
            end
            queue_count <= queue_count + {{INDEX_W{1'b0}}, push} - {{INDEX_W{1'b0}}, pop};
        end
    end

    // result handling
    reg [CHANNELS-1:0] restart_pending;

    reg [2:0] head_channel;
    reg [23:0] head_position;

    always @(*) begin
        head_channel = 3'd0;
        head_position = 24'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (queue_head[k]) begin
                head_channel = head_channel | queue_channel[k];
                head_position = head_position | queue_position[k];
            end
        end
    end

    wire head_valid = queue_count != {(INDEX_W+1){1'b0}};
    wire head_error = |(queue_error & queue_head);
    wire head_drop = |(queue_drop & queue_head);
    wire result_user = result_data[87:81] != 7'h7f;
    wire slot_free = ~flight_active & ~minislot_valid;

    // The head's drop mark is read from queue_drop alone, so a drop reaches
    // the head a cycle after it is raised and restart and the losses stay off
    // the pop and result_ready path. Nothing starts in the cycle of a restart
    // or an issue loss, so no result of the channel is used before its mark
    // lands. A check loss needs no hold because its flight keeps the slot busy.
    wire start_hold = restart_any | (act_valid & act_overrun);
    wire start_free = slot_free & ~|restart_pending & ~start_hold;

    assign result_ready = head_valid & ~head_error & (head_drop | ~result_user | start_free);
    assign pop = head_valid & (head_error ? (head_drop | start_free) : (result_valid & result_ready));

    wire start_read = head_valid & ~head_error & result_valid & ~head_drop & result_user & start_free;
    wire start_error = head_valid & head_error & ~head_drop & start_free;

    // flight descriptor
    // It loads in every cycle with the slot free and holds while a minislot
    // is in flight, which keeps the pop decision off its wide enable.
    reg [79:0] flight_fields;
    reg [7:0] flight_user;
    reg flight_last;
    reg [23:0] flight_position;

    always @(posedge clock) begin
        if (start_free) begin
            for (k = 0; k < CHANNELS; k = k + 1) begin
                flight_channel[k] <= head_channel == k[2:0];
            end
            flight_position <= head_position;
            flight_fields <= result_data[79:0];
            flight_user <= result_data[87:80];
            flight_last <= result_data[88];
        end
    end

    // buffer read, retried until granted
    reg [CHANNELS*8-1:0] address;

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : gen_read
            wire start_here = start_read && head_channel == c;
            wire start_address = start_free && head_channel == c;

            always @(posedge clock) begin
                if (reset) begin
                    request[c] <= 1'b0;
                    data_phase[c] <= 1'b0;
                end else begin
                    request[c] <= start_here | (request[c] & ~buffer_read_grant[c] & ~restart[c]);
                    data_phase[c] <= request[c] & buffer_read_grant[c] & ~restart[c];
                end
            end

            always @(posedge clock) begin
                if (start_address) begin
                    address[c*8 +: 8] <= head_position[7:0];
                end
            end
        end
    endgenerate

    assign buffer_read_request = request;
    assign buffer_read_address = address;

    // The writer position of the read's channel is registered from the
    // port, so in the cycle after the grant it is exactly the position at
    // the grant.
    always @(posedge clock) begin
        flight_writer <= 24'd0;
        for (k = 0; k < CHANNELS; k = k + 1) begin
            if (flight_channel[k]) begin
                flight_writer <= writer_position[k*24 +: 24];
            end
        end
    end

    // The flight position stands still from the cycle after the start, and
    // the first grant is a cycle later still, so its next symbol count is
    // ready for the check.
    reg [15:0] flight_next_symbol;

    always @(posedge clock) begin
        flight_next_symbol <= flight_position[23:8] + 16'd1;
    end

    wire flight_same_symbol = flight_writer[23:8] == flight_position[23:8];
    wire flight_following_symbol = flight_writer[23:8] == flight_next_symbol;
    wire flight_behind = flight_writer[7:0] <= flight_position[7:0];

    always @(posedge clock) begin
        if (reset) begin
            check_valid <= 1'b0;
            error_pending <= 1'b0;
        end else begin
            check_valid <= |data_phase & ~flight_cancel;
            error_pending <= start_error;
        end
    end

    always @(posedge clock) begin
        if (|data_phase) begin
            check_intact <= flight_same_symbol | (flight_following_symbol & flight_behind);
        end
    end

    // read mux, first stage per group of four buffers
    reg [GROUPS*256-1:0] group_word;
    reg [GROUPS-1:0] group_valid;

    genvar g;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
            localparam FIRST = g * 4;
            localparam COUNT = CHANNELS - FIRST < 4 ? CHANNELS - FIRST : 4;

            wire [COUNT-1:0] group_phase = data_phase[FIRST +: COUNT];

            reg [255:0] selected;

            always @(*) begin
                selected = 256'd0;
                for (k = 0; k < COUNT; k = k + 1) begin
                    selected = selected | (buffer_read_data[(FIRST+k)*256 +: 256] & {256{group_phase[k]}});
                end
            end

            always @(posedge clock) begin
                if (reset) begin
                    group_valid[g] <= 1'b0;
                end else begin
                    group_valid[g] <= |group_phase;
                end
            end

            always @(posedge clock) begin
                if (|group_phase) begin
                    group_word[g*256 +: 256] <= selected;
                end
            end
        end
    endgenerate

    // second stage into the hand-over register
    reg [255:0] word_next;
    wire intact_word = check_valid & check_intact;

    always @(*) begin
        word_next = 256'd0;
        for (k = 0; k < GROUPS; k = k + 1) begin
            word_next = word_next | (group_word[k*256 +: 256] & {256{group_valid[k] & intact_word}});
        end
    end

    // restart descriptors
    reg [CHANNELS-1:0] open;
    reg [CHANNELS*8-1:0] open_user;

    wire inject = slot_free & |restart_pending;
    wire [CHANNELS-1:0] inject_channel = restart_pending & (~restart_pending + {{(CHANNELS-1){1'b0}}, 1'b1});
    wire inject_open = |(inject_channel & open);

    always @(posedge clock) begin
        if (reset) begin
            restart_pending <= {CHANNELS{1'b0}};
        end else begin
            restart_pending <= (restart_pending & ~(inject_channel & {CHANNELS{inject}})) | restart;
        end
    end

    // hand-over register
    wire complete = (check_valid | error_pending) & ~flight_cancel;
    wire load = complete | (inject & inject_open);
    wire [CHANNELS-1:0] load_channel = complete ? flight_channel : inject_channel;

    reg [2:0] load_index;
    reg load_open;
    reg [7:0] load_open_user;

    always @(*) begin
        load_index = 3'd0;
        load_open = 1'b0;
        load_open_user = 8'd0;
        for (k = 0; k < CHANNELS; k = k + 1) begin
            if (load_channel[k]) begin
                load_index = load_index | k[2:0];
                load_open = load_open | open[k];
                load_open_user = load_open_user | open_user[k*8 +: 8];
            end
        end
    end

    reg [255:0] hold_word;
    reg [79:0] hold_fields;
    reg [7:0] hold_user;
    reg [2:0] hold_channel;
    reg hold_first;
    reg hold_last;
    reg hold_error;
    reg [23:0] hold_resume;

    always @(posedge clock) begin
        if (reset) begin
            minislot_valid <= 1'b0;
        end else if (load) begin
            minislot_valid <= 1'b1;
        end else if (minislot_ready) begin
            minislot_valid <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (load) begin
            hold_word <= word_next;
            hold_fields <= flight_fields;
            hold_user <= intact_word ? flight_user : (load_open ? load_open_user : 8'd255);
            hold_channel <= load_index;
            hold_first <= ~load_open;
            hold_last <= intact_word ? flight_last : 1'b1;
            hold_error <= ~intact_word;
            if (!complete) begin
                hold_resume <= 24'd0;
            end else if (check_loss) begin
                hold_resume <= flight_writer;
            end else begin
                hold_resume <= flight_position;
            end
        end
    end

    assign minislot_data = {{(MINISLOT_W-374){1'b0}}, hold_resume, hold_error, hold_last, hold_first, hold_channel, hold_user, hold_fields, hold_word};

    // block tracking at hand-over
    wire transfer = minislot_valid & minislot_ready;

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : gen_block
            always @(posedge clock) begin
                if (reset) begin
                    open[c] <= 1'b0;
                end else if (transfer && hold_channel == c) begin
                    open[c] <= ~hold_last;
                end
            end

            always @(posedge clock) begin
                if (transfer && hold_channel == c) begin
                    open_user[c*8 +: 8] <= hold_user;
                end
            end
        end
    endgenerate

endmodule
