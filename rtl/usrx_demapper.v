// The demapper scales z and P by the user's LLR scale, then runs the max-log recursion
// on the I and Q axes side by side, one level per stage, so level j of both axes is
// ready j stages after level 0. An input stage gives every Booth tree its own copy of the
// scale, and the scaled sums are finished in a low and a high half. Every level stage
// clamps the level finished one stage earlier into its two slots, and the last stage clears
// the slots at and above the order, giving one 60-bit lane per subcarrier. Error tokens
// pass through untouched.
module usrx_demapper (
    input             clock,
    input             reset,
    input             equalized_valid,
    input             equalized_error,
    input      [2:0]  equalized_index,
    input      [3:0]  equalized_order,
    input      [7:0]  equalized_scale,
    input      [30:0] equalized_z_i,
    input      [30:0] equalized_z_q,
    input      [27:0] equalized_power,
    output reg        lane_valid,
    output reg        lane_error,
    output reg [2:0]  lane_index,
    output reg [59:0] lane_data
);

    localparam SCALED_WIDTH = 40;
    localparam THRESHOLD_WIDTH = 36;
    localparam SCALE_ROWS = 6;
    localparam LEVELS = 6;

    // stage 1: input registers, one scale per product
    reg input_valid;
    reg input_error;
    reg [2:0] input_index;
    reg [3:0] input_order;
    reg [30:0] input_z_i;
    reg [30:0] input_z_q;
    reg [27:0] input_power;

    always @(posedge clock) begin
        if (reset) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= equalized_valid;
        end
        if (equalized_valid) begin
            input_error <= equalized_error;
            input_index <= equalized_index;
            input_order <= equalized_order;
            input_z_i <= equalized_z_i;
            input_z_q <= equalized_z_q;
            input_power <= equalized_power;
        end
    end

    reg [7:0] input_scale_i;
    reg [7:0] input_scale_q;
    reg [7:0] input_scale_threshold;

    // The scale selects every Booth row of three trees, so each tree gets its own copy.
    // The keep attribute stops synthesis from merging the copies.
    (* keep *)
    always @(posedge clock) begin
        if (equalized_valid) begin
            input_scale_i <= equalized_scale;
            input_scale_q <= equalized_scale;
            input_scale_threshold <= equalized_scale;
        end
    end

    // stage 2: scale products, carry-save
    wire [SCALE_ROWS*SCALED_WIDTH-1:0] rows_scaled_i;
    wire [SCALE_ROWS*SCALED_WIDTH-1:0] rows_scaled_q;
    wire [SCALE_ROWS*THRESHOLD_WIDTH-1:0] rows_threshold;

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(31),
        .MULTIPLIER_WIDTH(9),
        .WIDTH(SCALED_WIDTH),
        .NEGATE(0)
    ) u_rows_scaled_i (
        .multiplicand(input_z_i),
        .multiplier({1'b0, input_scale_i}),
        .rows(rows_scaled_i)
    );

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(31),
        .MULTIPLIER_WIDTH(9),
        .WIDTH(SCALED_WIDTH),
        .NEGATE(0)
    ) u_rows_scaled_q (
        .multiplicand(input_z_q),
        .multiplier({1'b0, input_scale_q}),
        .rows(rows_scaled_q)
    );

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(29),
        .MULTIPLIER_WIDTH(9),
        .WIDTH(THRESHOLD_WIDTH),
        .NEGATE(0)
    ) u_rows_threshold (
        .multiplicand({1'b0, input_power}),
        .multiplier({1'b0, input_scale_threshold}),
        .rows(rows_threshold)
    );

    wire [SCALED_WIDTH-1:0] scaled_sum_i;
    wire [SCALED_WIDTH-1:0] scaled_carry_i;
    wire [SCALED_WIDTH-1:0] scaled_sum_q;
    wire [SCALED_WIDTH-1:0] scaled_carry_q;
    wire [THRESHOLD_WIDTH-1:0] threshold_sum;
    wire [THRESHOLD_WIDTH-1:0] threshold_carry;

    usrx_carry_save #(
        .ROWS(SCALE_ROWS),
        .WIDTH(SCALED_WIDTH)
    ) u_scaled_tree_i (
        .rows(rows_scaled_i),
        .sum(scaled_sum_i),
        .carry(scaled_carry_i)
    );

    usrx_carry_save #(
        .ROWS(SCALE_ROWS),
        .WIDTH(SCALED_WIDTH)
    ) u_scaled_tree_q (
        .rows(rows_scaled_q),
        .sum(scaled_sum_q),
        .carry(scaled_carry_q)
    );

    usrx_carry_save #(
        .ROWS(SCALE_ROWS),
        .WIDTH(THRESHOLD_WIDTH)
    ) u_threshold_tree (
        .rows(rows_threshold),
        .sum(threshold_sum),
        .carry(threshold_carry)
    );

    reg scale_valid;
    reg scale_error;
    reg [2:0] scale_index;
    reg [3:0] scale_order;
    reg [SCALED_WIDTH-1:0] scale_sum_i;
    reg [SCALED_WIDTH-1:0] scale_carry_i;
    reg [SCALED_WIDTH-1:0] scale_sum_q;
    reg [SCALED_WIDTH-1:0] scale_carry_q;
    reg [THRESHOLD_WIDTH-1:0] scale_threshold_sum;
    reg [THRESHOLD_WIDTH-1:0] scale_threshold_carry;

    always @(posedge clock) begin
        if (reset) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= input_valid;
        end
        if (input_valid) begin
            scale_error <= input_error;
            scale_index <= input_index;
            scale_order <= input_order;
            scale_sum_i <= scaled_sum_i;
            scale_carry_i <= scaled_carry_i;
            scale_sum_q <= scaled_sum_q;
            scale_carry_q <= scaled_carry_q;
            scale_threshold_sum <= threshold_sum;
            scale_threshold_carry <= threshold_carry;
        end
    end

    // stage 3: v and T, carries out of the dropped bits
    wire [20:0] scaled_low_i = {1'b0, scale_sum_i[19:0]} + {1'b0, scale_carry_i[19:0]};
    wire [20:0] scaled_low_q = {1'b0, scale_sum_q[19:0]} + {1'b0, scale_carry_q[19:0]};
    wire [16:0] threshold_low = {1'b0, scale_threshold_sum[15:0]} + {1'b0, scale_threshold_carry[15:0]};

    reg low_valid;
    reg low_error;
    reg [2:0] low_index;
    reg [3:0] low_order;
    reg low_carry_i;
    reg low_carry_q;
    reg low_carry_threshold;
    reg [19:0] low_sum_i;
    reg [19:0] low_addend_i;
    reg [19:0] low_sum_q;
    reg [19:0] low_addend_q;
    reg [19:0] low_threshold_sum;
    reg [19:0] low_threshold_addend;

    always @(posedge clock) begin
        if (reset) begin
            low_valid <= 1'b0;
        end else begin
            low_valid <= scale_valid;
        end
        if (scale_valid) begin
            low_error <= scale_error;
            low_index <= scale_index;
            low_order <= scale_order;
            low_carry_i <= scaled_low_i[20];
            low_carry_q <= scaled_low_q[20];
            low_carry_threshold <= threshold_low[16];
            low_sum_i <= scale_sum_i[39:20];
            low_addend_i <= scale_carry_i[39:20];
            low_sum_q <= scale_sum_q[39:20];
            low_addend_q <= scale_carry_q[39:20];
            low_threshold_sum <= scale_threshold_sum[35:16];
            low_threshold_addend <= scale_threshold_carry[35:16];
        end
    end

    // stage 4: v and T, kept bits
    wire [LEVELS-1:0] chain_valid;
    wire [LEVELS-1:0] chain_error;
    wire [LEVELS*3-1:0] chain_index;
    wire [LEVELS*4-1:0] chain_order;
    wire [LEVELS*20-1:0] chain_level_i;
    wire [LEVELS*20-1:0] chain_level_q;
    wire [(LEVELS-1)*20-1:0] chain_threshold;
    wire [LEVELS*60-1:0] chain_llr;

    reg level0_valid;
    reg level0_error;
    reg [2:0] level0_index;
    reg [3:0] level0_order;
    reg [19:0] level0_i;
    reg [19:0] level0_q;
    reg [19:0] level0_threshold;

    always @(posedge clock) begin
        if (reset) begin
            level0_valid <= 1'b0;
        end else begin
            level0_valid <= low_valid;
        end
        if (low_valid) begin
            level0_error <= low_error;
            level0_index <= low_index;
            level0_order <= low_order;
            level0_i <= low_sum_i + low_addend_i + {19'd0, low_carry_i};
            level0_q <= low_sum_q + low_addend_q + {19'd0, low_carry_q};
            level0_threshold <= (low_threshold_sum + low_threshold_addend + {19'd0, low_carry_threshold}) >> 1;
        end
    end

    assign chain_valid[0] = level0_valid;
    assign chain_error[0] = level0_error;
    assign chain_index[2:0] = level0_index;
    assign chain_order[3:0] = level0_order;
    assign chain_level_i[19:0] = level0_i;
    assign chain_level_q[19:0] = level0_q;
    assign chain_threshold[19:0] = level0_threshold;
    assign chain_llr[59:0] = 60'd0;

    function [4:0] clamp15;
        input [19:0] value;
        begin
            if (!value[19] && value[18:4] != 15'd0)
                clamp15 = 5'b01111;
            else if (value[19] && (value[18:4] != 15'h7fff || value[3:0] == 4'd0))
                clamp15 = 5'b10001;
            else
                clamp15 = value[4:0];
        end
    endfunction

    // T >>> j - |L| as one adder: L itself when L is negative, else its complement plus one
    function [19:0] next_level;
        input [19:0] threshold_shifted;
        input [19:0] level;
        begin
            next_level = threshold_shifted + (level ^ {20{~level[19]}}) + {19'd0, ~level[19]};
        end
    endfunction

    // stages 5 to 9: recursion, one level each
    // The threshold register of each level already holds T >> j, so the shift is wiring.
    genvar j;
    generate
        for (j = 1; j < LEVELS; j = j + 1) begin : gen_level
            wire previous_valid = chain_valid[j-1];
            wire [19:0] previous_i = chain_level_i[20*(j-1) +: 20];
            wire [19:0] previous_q = chain_level_q[20*(j-1) +: 20];
            wire [19:0] previous_threshold = chain_threshold[20*(j-1) +: 20];

            reg valid;
            reg error;
            reg [2:0] index;
            reg [3:0] order;
            reg [19:0] level_i;
            reg [19:0] level_q;
            reg [10*j-1:0] llr;
            wire [10*j-1:0] llr_next;

            if (j == 1) begin : gen_first_slots
                assign llr_next = {clamp15(previous_q), clamp15(previous_i)};
            end else begin : gen_more_slots
                assign llr_next = {clamp15(previous_q), clamp15(previous_i), chain_llr[60*(j-1) +: 10*(j-1)]};
            end

            always @(posedge clock) begin
                if (reset) begin
                    valid <= 1'b0;
                end else begin
                    valid <= previous_valid;
                end
                if (previous_valid) begin
                    error <= chain_error[j-1];
                    index <= chain_index[3*(j-1) +: 3];
                    order <= chain_order[4*(j-1) +: 4];
                    level_i <= next_level(previous_threshold, previous_i);
                    level_q <= next_level(previous_threshold, previous_q);
                    llr <= llr_next;
                end
            end

            assign chain_valid[j] = valid;
            assign chain_error[j] = error;
            assign chain_index[3*j +: 3] = index;
            assign chain_order[4*j +: 4] = order;
            assign chain_level_i[20*j +: 20] = level_i;
            assign chain_level_q[20*j +: 20] = level_q;

            // the last level needs no threshold after it
            if (j < LEVELS - 1) begin : gen_threshold
                reg [19:0] threshold_kept;

                always @(posedge clock) begin
                    if (previous_valid)
                        threshold_kept <= previous_threshold >> 1;
                end

                assign chain_threshold[20*j +: 20] = threshold_kept;
            end
            assign chain_llr[60*j +: 60] = {{(60-10*j){1'b0}}, llr};
        end
    endgenerate

    // stage 10: last clamp, slots at and above the order cleared
    wire [3:0] last_order = chain_order[4*(LEVELS-1) +: 4];
    wire [3:0] slot_count = (last_order == 4'd0) ? 4'd1 : (last_order > 4'd12) ? 4'd12 : last_order;
    wire [59:0] last_llr = {clamp15(chain_level_q[20*(LEVELS-1) +: 20]),
                            clamp15(chain_level_i[20*(LEVELS-1) +: 20]),
                            chain_llr[60*(LEVELS-1) +: 50]};
    reg [59:0] slot_mask;
    integer s;

    always @(*) begin
        for (s = 0; s < 12; s = s + 1)
            slot_mask[5*s +: 5] = (s < slot_count) ? 5'b11111 : 5'b00000;
    end

    always @(posedge clock) begin
        if (reset) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= chain_valid[LEVELS-1];
        end
        if (chain_valid[LEVELS-1]) begin
            lane_error <= chain_error[LEVELS-1];
            lane_index <= chain_index[3*(LEVELS-1) +: 3];
            lane_data <= last_llr & slot_mask;
        end
    end

endmodule
