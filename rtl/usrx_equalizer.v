// The equalizer holds one minislot and sends its six data subcarriers (positions 1, 2, 3,
// 5, 6 and 7) down a ten-stage pipeline, one per cycle, so the pilots never enter it.
// Each subcarrier gets its own channel Hp from the estimate and slope, rotated by the
// frequency offset, and leaves as z = y conj(Hr) with P = |Hr|^2 for the demapper. The z
// and P carry-save trees span two stages, every final add is split into a low and a high
// half in stages of their own, and an error descriptor takes one cycle and travels as a
// token, in order with the lanes.
module usrx_equalizer (
    input             clock,
    input             reset,
    input             minislot_valid,
    output            minislot_ready,
    input      [399:0] minislot_data,
    input             credit_grant,
    output            minislot_accept,
    output            descriptor_error,
    output     [7:0]  descriptor_user,
    output     [2:0]  descriptor_channel,
    output            descriptor_first,
    output            descriptor_last,
    output     [23:0] descriptor_resume,
    output reg        equalized_valid,
    output reg        equalized_error,
    output reg [2:0]  equalized_index,
    output reg [3:0]  equalized_order,
    output reg [7:0]  equalized_scale,
    output reg [30:0] equalized_z_i,
    output reg [30:0] equalized_z_q,
    output reg [27:0] equalized_power
);

    // minislot hand-over
    reg busy;
    reg held_error;
    reg [2:0] index;
    wire final_cycle = held_error | (index == 3'd5);

    assign minislot_ready = credit_grant & (~busy | final_cycle);
    assign minislot_accept = minislot_valid & minislot_ready;

    assign descriptor_error = minislot_data[349];
    assign descriptor_user = minislot_data[343:336];
    assign descriptor_channel = minislot_data[346:344];
    assign descriptor_first = minislot_data[347];
    assign descriptor_last = minislot_data[348];
    assign descriptor_resume = minislot_data[373:350];

    always @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
            held_error <= 1'b0;
            index <= 3'd0;
        end else if (minislot_accept) begin
            busy <= 1'b1;
            held_error <= descriptor_error;
            index <= 3'd0;
        end else if (busy) begin
            busy <= ~final_cycle;
            index <= index + 3'd1;
        end
    end

    reg [191:0] word;
    reg [12:0] estimate_i;
    reg [12:0] estimate_q;
    reg [12:0] slope_i;
    reg [12:0] slope_q;
    reg [15:0] frequency;
    reg [3:0] order;
    reg [7:0] scale;

    always @(posedge clock) begin
        if (minislot_accept) begin
            word <= {minislot_data[255:160], minislot_data[127:32]};
            estimate_i <= minislot_data[268:256];
            estimate_q <= minislot_data[281:269];
            slope_i <= minislot_data[294:282];
            slope_q <= minislot_data[307:295];
            frequency <= minislot_data[323:308];
            order <= minislot_data[327:324];
            scale <= minislot_data[335:328];
        end
    end

    // stage 1: serialize, U.slope * d >>> 2
    function [15:0] slope_times_distance;
        input [12:0] slope;
        input [2:0] position_index;
        reg [15:0] extended;
        begin
            extended = {{3{slope[12]}}, slope};
            case (position_index)
                3'd0: slope_times_distance = -extended;
                3'd1: slope_times_distance = 16'd0;
                3'd2: slope_times_distance = extended;
                3'd3: slope_times_distance = {extended[14:0], 1'b0} + extended;
                3'd4: slope_times_distance = {extended[13:0], 2'b00};
                default: slope_times_distance = {extended[13:0], 2'b00} + extended;
            endcase
        end
    endfunction

    reg [31:0] subcarrier;
    wire [15:0] slope_times_d_i = slope_times_distance(slope_i, index);
    wire [15:0] slope_times_d_q = slope_times_distance(slope_q, index);
    wire [13:0] offset_i = slope_times_d_i[15:2];
    wire [13:0] offset_q = slope_times_d_q[15:2];

    always @(*) begin
        case (index)
            3'd0: subcarrier = word[31:0];
            3'd1: subcarrier = word[63:32];
            3'd2: subcarrier = word[95:64];
            3'd3: subcarrier = word[127:96];
            3'd4: subcarrier = word[159:128];
            default: subcarrier = word[191:160];
        endcase
    end

    reg stage1_valid;
    reg stage1_error;
    reg [2:0] stage1_index;
    reg [31:0] stage1_y;
    reg [13:0] stage1_offset_i;
    reg [13:0] stage1_offset_q;
    reg [12:0] stage1_estimate_i;
    reg [12:0] stage1_estimate_q;
    reg [15:0] stage1_frequency;
    reg [3:0] stage1_order;
    reg [7:0] stage1_scale;

    always @(posedge clock) begin
        if (reset) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= busy;
        end
        if (busy) begin
            stage1_error <= held_error;
            stage1_index <= index;
            stage1_y <= subcarrier;
            stage1_offset_i <= offset_i;
            stage1_offset_q <= offset_q;
            stage1_estimate_i <= estimate_i;
            stage1_estimate_q <= estimate_q;
            stage1_frequency <= frequency;
            stage1_order <= order;
            stage1_scale <= scale;
        end
    end

    // stage 2: interpolation
    reg stage2_valid;
    reg stage2_error;
    reg [2:0] stage2_index;
    reg [31:0] stage2_y;
    reg [14:0] stage2_hp_i;
    reg [14:0] stage2_hp_q;
    reg [15:0] stage2_frequency;
    reg [3:0] stage2_order;
    reg [7:0] stage2_scale;

    always @(posedge clock) begin
        if (reset) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
        if (stage1_valid) begin
            stage2_error <= stage1_error;
            stage2_index <= stage1_index;
            stage2_y <= stage1_y;
            stage2_hp_i <= {{2{stage1_estimate_i[12]}}, stage1_estimate_i} + {stage1_offset_i[13], stage1_offset_i};
            stage2_hp_q <= {{2{stage1_estimate_q[12]}}, stage1_estimate_q} + {stage1_offset_q[13], stage1_offset_q};
            stage2_frequency <= stage1_frequency;
            stage2_order <= stage1_order;
            stage2_scale <= stage1_scale;
        end
    end

    // stage 3: rotation products, carry-save
    // We fold Hp_i - floor(Hp_q f / 2^14) into one tree as floor((Hp_i 2^14 - Hp_q f + 16383) / 2^14).
    localparam ROTATION_WIDTH = 31;
    localparam ROTATION_ROWS = 9;

    wire [ROTATION_ROWS*ROTATION_WIDTH-1:0] rotation_rows_i;
    wire [ROTATION_ROWS*ROTATION_WIDTH-1:0] rotation_rows_q;
    wire [ROTATION_WIDTH-1:0] hp_i_scaled = {{2{stage2_hp_i[14]}}, stage2_hp_i, 14'd0};
    wire [ROTATION_WIDTH-1:0] hp_q_scaled = {{2{stage2_hp_q[14]}}, stage2_hp_q, 14'd0};
    wire [ROTATION_WIDTH-1:0] round_up = 31'd16383;

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(15),
        .MULTIPLIER_WIDTH(16),
        .WIDTH(ROTATION_WIDTH),
        .NEGATE(1)
    ) u_rotation_rows_i (
        .multiplicand(stage2_hp_q),
        .multiplier(stage2_frequency),
        .rows(rotation_rows_i)
    );

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(15),
        .MULTIPLIER_WIDTH(16),
        .WIDTH(ROTATION_WIDTH),
        .NEGATE(0)
    ) u_rotation_rows_q (
        .multiplicand(stage2_hp_i),
        .multiplier(stage2_frequency),
        .rows(rotation_rows_q)
    );

    wire [ROTATION_WIDTH-1:0] rotation_sum_i;
    wire [ROTATION_WIDTH-1:0] rotation_carry_i;
    wire [ROTATION_WIDTH-1:0] rotation_sum_q;
    wire [ROTATION_WIDTH-1:0] rotation_carry_q;

    usrx_carry_save #(
        .ROWS(ROTATION_ROWS + 2),
        .WIDTH(ROTATION_WIDTH)
    ) u_rotation_tree_i (
        .rows({round_up, hp_i_scaled, rotation_rows_i}),
        .sum(rotation_sum_i),
        .carry(rotation_carry_i)
    );

    usrx_carry_save #(
        .ROWS(ROTATION_ROWS + 1),
        .WIDTH(ROTATION_WIDTH)
    ) u_rotation_tree_q (
        .rows({hp_q_scaled, rotation_rows_q}),
        .sum(rotation_sum_q),
        .carry(rotation_carry_q)
    );

    reg stage3_valid;
    reg stage3_error;
    reg [2:0] stage3_index;
    reg [31:0] stage3_y;
    reg [ROTATION_WIDTH-1:0] stage3_sum_i;
    reg [ROTATION_WIDTH-1:0] stage3_carry_i;
    reg [ROTATION_WIDTH-1:0] stage3_sum_q;
    reg [ROTATION_WIDTH-1:0] stage3_carry_q;
    reg [3:0] stage3_order;
    reg [7:0] stage3_scale;

    always @(posedge clock) begin
        if (reset) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
        if (stage2_valid) begin
            stage3_error <= stage2_error;
            stage3_index <= stage2_index;
            stage3_y <= stage2_y;
            stage3_sum_i <= rotation_sum_i;
            stage3_carry_i <= rotation_carry_i;
            stage3_sum_q <= rotation_sum_q;
            stage3_carry_q <= rotation_carry_q;
            stage3_order <= stage2_order;
            stage3_scale <= stage2_scale;
        end
    end

    // stage 4: rotation sum, low half
    wire [16:0] rotated_low_i = {1'b0, stage3_sum_i[15:0]} + {1'b0, stage3_carry_i[15:0]};
    wire [16:0] rotated_low_q = {1'b0, stage3_sum_q[15:0]} + {1'b0, stage3_carry_q[15:0]};

    reg stage4_valid;
    reg stage4_error;
    reg [2:0] stage4_index;
    reg [31:0] stage4_y;
    reg [2:0] stage4_low_i;
    reg [2:0] stage4_low_q;
    reg [14:0] stage4_sum_i;
    reg [14:0] stage4_carry_i;
    reg [14:0] stage4_sum_q;
    reg [14:0] stage4_carry_q;
    reg [3:0] stage4_order;
    reg [7:0] stage4_scale;

    always @(posedge clock) begin
        if (reset) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
        if (stage3_valid) begin
            stage4_error <= stage3_error;
            stage4_index <= stage3_index;
            stage4_y <= stage3_y;
            stage4_low_i <= rotated_low_i[16:14];
            stage4_low_q <= rotated_low_q[16:14];
            stage4_sum_i <= stage3_sum_i[30:16];
            stage4_carry_i <= stage3_carry_i[30:16];
            stage4_sum_q <= stage3_sum_q[30:16];
            stage4_carry_q <= stage3_carry_q[30:16];
            stage4_order <= stage3_order;
            stage4_scale <= stage3_scale;
        end
    end

    // stage 5: rotation sum, high half
    wire [14:0] rotated_high_i = stage4_sum_i + stage4_carry_i + {14'd0, stage4_low_i[2]};
    wire [14:0] rotated_high_q = stage4_sum_q + stage4_carry_q + {14'd0, stage4_low_q[2]};

    reg stage5_valid;
    reg stage5_error;
    reg [2:0] stage5_index;
    reg [31:0] stage5_y;
    reg [16:0] stage5_rotated_i;
    reg [16:0] stage5_rotated_q;
    reg [3:0] stage5_order;
    reg [7:0] stage5_scale;

    always @(posedge clock) begin
        if (reset) begin
            stage5_valid <= 1'b0;
        end else begin
            stage5_valid <= stage4_valid;
        end
        if (stage4_valid) begin
            stage5_error <= stage4_error;
            stage5_index <= stage4_index;
            stage5_y <= stage4_y;
            stage5_rotated_i <= {rotated_high_i, stage4_low_i[1:0]};
            stage5_rotated_q <= {rotated_high_q, stage4_low_q[1:0]};
            stage5_order <= stage4_order;
            stage5_scale <= stage4_scale;
        end
    end

    // stage 6: sat14, one Hr and y register per product
    function [13:0] saturate14;
        input [16:0] value;
        begin
            if (value[16:13] == 4'b0000 || value[16:13] == 4'b1111)
                saturate14 = value[13:0];
            else
                saturate14 = {value[16], {13{~value[16]}}};
        end
    endfunction

    wire [13:0] hr_i = saturate14(stage5_rotated_i);
    wire [13:0] hr_q = saturate14(stage5_rotated_q);

    reg stage6_valid;
    reg stage6_error;
    reg [2:0] stage6_index;
    reg [3:0] stage6_order;
    reg [7:0] stage6_scale;

    always @(posedge clock) begin
        if (reset) begin
            stage6_valid <= 1'b0;
        end else begin
            stage6_valid <= stage5_valid;
        end
        if (stage5_valid) begin
            stage6_error <= stage5_error;
            stage6_index <= stage5_index;
            stage6_order <= stage5_order;
            stage6_scale <= stage5_scale;
        end
    end

    reg [15:0] stage6_y_i_for_z_i;
    reg [15:0] stage6_y_q_for_z_i;
    reg [15:0] stage6_y_q_for_z_q;
    reg [15:0] stage6_y_i_for_z_q;
    reg [13:0] stage6_hr_i_for_z_i;
    reg [13:0] stage6_hr_q_for_z_i;
    reg [13:0] stage6_hr_i_for_z_q;
    reg [13:0] stage6_hr_q_for_z_q;
    reg [13:0] stage6_hr_i_for_power;
    reg [13:0] stage6_hr_q_for_power;

    // Each Booth recoder and row multiplexer gets its own copy of the operands, so no
    // register drives more than one tree. The keep attribute stops synthesis from
    // merging the copies back into one register.
    (* keep *)
    always @(posedge clock) begin
        if (stage5_valid) begin
            stage6_y_i_for_z_i <= stage5_y[15:0];
            stage6_y_q_for_z_i <= stage5_y[31:16];
            stage6_y_q_for_z_q <= stage5_y[31:16];
            stage6_y_i_for_z_q <= stage5_y[15:0];
            stage6_hr_i_for_z_i <= hr_i;
            stage6_hr_q_for_z_i <= hr_q;
            stage6_hr_i_for_z_q <= hr_i;
            stage6_hr_q_for_z_q <= hr_q;
            stage6_hr_i_for_power <= hr_i;
            stage6_hr_q_for_power <= hr_q;
        end
    end

    // stage 7: z and P products, first half of the carry-save trees
    // The first six rows of each product and the last two rows of both products reduce
    // to a sum and carry each, so stage 8 takes six rows. P is formed modulo 2^28, the
    // width of equalized_power, which holds the largest |Hr|^2 of 2^27.
    localparam Z_WIDTH = 31;
    localparam POWER_WIDTH = 28;
    localparam PRODUCT_ROWS = 8;
    localparam LOWER_ROWS = 6;
    localparam PARTIAL_ROWS = 6;

    wire [PRODUCT_ROWS*Z_WIDTH-1:0] rows_yi_hri;
    wire [PRODUCT_ROWS*Z_WIDTH-1:0] rows_yq_hrq;
    wire [PRODUCT_ROWS*Z_WIDTH-1:0] rows_yq_hri;
    wire [PRODUCT_ROWS*Z_WIDTH-1:0] rows_yi_hrq_negated;
    wire [PRODUCT_ROWS*POWER_WIDTH-1:0] rows_hri_squared;
    wire [PRODUCT_ROWS*POWER_WIDTH-1:0] rows_hrq_squared;

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(16),
        .MULTIPLIER_WIDTH(14),
        .WIDTH(Z_WIDTH),
        .NEGATE(0)
    ) u_rows_yi_hri (
        .multiplicand(stage6_y_i_for_z_i),
        .multiplier(stage6_hr_i_for_z_i),
        .rows(rows_yi_hri)
    );

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(16),
        .MULTIPLIER_WIDTH(14),
        .WIDTH(Z_WIDTH),
        .NEGATE(0)
    ) u_rows_yq_hrq (
        .multiplicand(stage6_y_q_for_z_i),
        .multiplier(stage6_hr_q_for_z_i),
        .rows(rows_yq_hrq)
    );

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(16),
        .MULTIPLIER_WIDTH(14),
        .WIDTH(Z_WIDTH),
        .NEGATE(0)
    ) u_rows_yq_hri (
        .multiplicand(stage6_y_q_for_z_q),
        .multiplier(stage6_hr_i_for_z_q),
        .rows(rows_yq_hri)
    );

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(16),
        .MULTIPLIER_WIDTH(14),
        .WIDTH(Z_WIDTH),
        .NEGATE(1)
    ) u_rows_yi_hrq (
        .multiplicand(stage6_y_i_for_z_q),
        .multiplier(stage6_hr_q_for_z_q),
        .rows(rows_yi_hrq_negated)
    );

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(14),
        .MULTIPLIER_WIDTH(14),
        .WIDTH(POWER_WIDTH),
        .NEGATE(0)
    ) u_rows_hri_squared (
        .multiplicand(stage6_hr_i_for_power),
        .multiplier(stage6_hr_i_for_power),
        .rows(rows_hri_squared)
    );

    usrx_booth_rows #(
        .MULTIPLICAND_WIDTH(14),
        .MULTIPLIER_WIDTH(14),
        .WIDTH(POWER_WIDTH),
        .NEGATE(0)
    ) u_rows_hrq_squared (
        .multiplicand(stage6_hr_q_for_power),
        .multiplier(stage6_hr_q_for_power),
        .rows(rows_hrq_squared)
    );

    wire [PARTIAL_ROWS*Z_WIDTH-1:0] partial_i;
    wire [PARTIAL_ROWS*Z_WIDTH-1:0] partial_q;
    wire [PARTIAL_ROWS*POWER_WIDTH-1:0] partial_power;

    // z_i halves
    usrx_carry_save #(
        .ROWS(LOWER_ROWS),
        .WIDTH(Z_WIDTH)
    ) u_z_lower_yi_hri (
        .rows(rows_yi_hri[LOWER_ROWS*Z_WIDTH-1:0]),
        .sum(partial_i[0*Z_WIDTH +: Z_WIDTH]),
        .carry(partial_i[1*Z_WIDTH +: Z_WIDTH])
    );

    usrx_carry_save #(
        .ROWS(LOWER_ROWS),
        .WIDTH(Z_WIDTH)
    ) u_z_lower_yq_hrq (
        .rows(rows_yq_hrq[LOWER_ROWS*Z_WIDTH-1:0]),
        .sum(partial_i[2*Z_WIDTH +: Z_WIDTH]),
        .carry(partial_i[3*Z_WIDTH +: Z_WIDTH])
    );

    usrx_carry_save #(
        .ROWS(2*(PRODUCT_ROWS-LOWER_ROWS)),
        .WIDTH(Z_WIDTH)
    ) u_z_upper_i (
        .rows({rows_yq_hrq[PRODUCT_ROWS*Z_WIDTH-1:LOWER_ROWS*Z_WIDTH], rows_yi_hri[PRODUCT_ROWS*Z_WIDTH-1:LOWER_ROWS*Z_WIDTH]}),
        .sum(partial_i[4*Z_WIDTH +: Z_WIDTH]),
        .carry(partial_i[5*Z_WIDTH +: Z_WIDTH])
    );

    // z_q halves
    usrx_carry_save #(
        .ROWS(LOWER_ROWS),
        .WIDTH(Z_WIDTH)
    ) u_z_lower_yq_hri (
        .rows(rows_yq_hri[LOWER_ROWS*Z_WIDTH-1:0]),
        .sum(partial_q[0*Z_WIDTH +: Z_WIDTH]),
        .carry(partial_q[1*Z_WIDTH +: Z_WIDTH])
    );

    usrx_carry_save #(
        .ROWS(LOWER_ROWS),
        .WIDTH(Z_WIDTH)
    ) u_z_lower_yi_hrq (
        .rows(rows_yi_hrq_negated[LOWER_ROWS*Z_WIDTH-1:0]),
        .sum(partial_q[2*Z_WIDTH +: Z_WIDTH]),
        .carry(partial_q[3*Z_WIDTH +: Z_WIDTH])
    );

    usrx_carry_save #(
        .ROWS(2*(PRODUCT_ROWS-LOWER_ROWS)),
        .WIDTH(Z_WIDTH)
    ) u_z_upper_q (
        .rows({rows_yi_hrq_negated[PRODUCT_ROWS*Z_WIDTH-1:LOWER_ROWS*Z_WIDTH], rows_yq_hri[PRODUCT_ROWS*Z_WIDTH-1:LOWER_ROWS*Z_WIDTH]}),
        .sum(partial_q[4*Z_WIDTH +: Z_WIDTH]),
        .carry(partial_q[5*Z_WIDTH +: Z_WIDTH])
    );

    // P halves
    usrx_carry_save #(
        .ROWS(LOWER_ROWS),
        .WIDTH(POWER_WIDTH)
    ) u_power_lower_hri (
        .rows(rows_hri_squared[LOWER_ROWS*POWER_WIDTH-1:0]),
        .sum(partial_power[0*POWER_WIDTH +: POWER_WIDTH]),
        .carry(partial_power[1*POWER_WIDTH +: POWER_WIDTH])
    );

    usrx_carry_save #(
        .ROWS(LOWER_ROWS),
        .WIDTH(POWER_WIDTH)
    ) u_power_lower_hrq (
        .rows(rows_hrq_squared[LOWER_ROWS*POWER_WIDTH-1:0]),
        .sum(partial_power[2*POWER_WIDTH +: POWER_WIDTH]),
        .carry(partial_power[3*POWER_WIDTH +: POWER_WIDTH])
    );

    usrx_carry_save #(
        .ROWS(2*(PRODUCT_ROWS-LOWER_ROWS)),
        .WIDTH(POWER_WIDTH)
    ) u_power_upper (
        .rows({rows_hrq_squared[PRODUCT_ROWS*POWER_WIDTH-1:LOWER_ROWS*POWER_WIDTH], rows_hri_squared[PRODUCT_ROWS*POWER_WIDTH-1:LOWER_ROWS*POWER_WIDTH]}),
        .sum(partial_power[4*POWER_WIDTH +: POWER_WIDTH]),
        .carry(partial_power[5*POWER_WIDTH +: POWER_WIDTH])
    );

    reg stage7_valid;
    reg stage7_error;
    reg [2:0] stage7_index;
    reg [PARTIAL_ROWS*Z_WIDTH-1:0] stage7_partial_i;
    reg [PARTIAL_ROWS*Z_WIDTH-1:0] stage7_partial_q;
    reg [PARTIAL_ROWS*POWER_WIDTH-1:0] stage7_partial_power;
    reg [3:0] stage7_order;
    reg [7:0] stage7_scale;

    always @(posedge clock) begin
        if (reset) begin
            stage7_valid <= 1'b0;
        end else begin
            stage7_valid <= stage6_valid;
        end
        if (stage6_valid) begin
            stage7_error <= stage6_error;
            stage7_index <= stage6_index;
            stage7_partial_i <= partial_i;
            stage7_partial_q <= partial_q;
            stage7_partial_power <= partial_power;
            stage7_order <= stage6_order;
            stage7_scale <= stage6_scale;
        end
    end

    // stage 8: second half of the carry-save trees
    wire [Z_WIDTH-1:0] z_sum_i;
    wire [Z_WIDTH-1:0] z_carry_i;
    wire [Z_WIDTH-1:0] z_sum_q;
    wire [Z_WIDTH-1:0] z_carry_q;
    wire [POWER_WIDTH-1:0] power_sum;
    wire [POWER_WIDTH-1:0] power_carry;

    usrx_carry_save #(
        .ROWS(PARTIAL_ROWS),
        .WIDTH(Z_WIDTH)
    ) u_z_tree_i (
        .rows(stage7_partial_i),
        .sum(z_sum_i),
        .carry(z_carry_i)
    );

    usrx_carry_save #(
        .ROWS(PARTIAL_ROWS),
        .WIDTH(Z_WIDTH)
    ) u_z_tree_q (
        .rows(stage7_partial_q),
        .sum(z_sum_q),
        .carry(z_carry_q)
    );

    usrx_carry_save #(
        .ROWS(PARTIAL_ROWS),
        .WIDTH(POWER_WIDTH)
    ) u_power_tree (
        .rows(stage7_partial_power),
        .sum(power_sum),
        .carry(power_carry)
    );

    reg stage8_valid;
    reg stage8_error;
    reg [2:0] stage8_index;
    reg [Z_WIDTH-1:0] stage8_sum_i;
    reg [Z_WIDTH-1:0] stage8_carry_i;
    reg [Z_WIDTH-1:0] stage8_sum_q;
    reg [Z_WIDTH-1:0] stage8_carry_q;
    reg [POWER_WIDTH-1:0] stage8_power_sum;
    reg [POWER_WIDTH-1:0] stage8_power_carry;
    reg [3:0] stage8_order;
    reg [7:0] stage8_scale;

    always @(posedge clock) begin
        if (reset) begin
            stage8_valid <= 1'b0;
        end else begin
            stage8_valid <= stage7_valid;
        end
        if (stage7_valid) begin
            stage8_error <= stage7_error;
            stage8_index <= stage7_index;
            stage8_sum_i <= z_sum_i;
            stage8_carry_i <= z_carry_i;
            stage8_sum_q <= z_sum_q;
            stage8_carry_q <= z_carry_q;
            stage8_power_sum <= power_sum;
            stage8_power_carry <= power_carry;
            stage8_order <= stage7_order;
            stage8_scale <= stage7_scale;
        end
    end

    // stage 9: z and P sums, low half
    wire [16:0] z_low_i = {1'b0, stage8_sum_i[15:0]} + {1'b0, stage8_carry_i[15:0]};
    wire [16:0] z_low_q = {1'b0, stage8_sum_q[15:0]} + {1'b0, stage8_carry_q[15:0]};
    wire [14:0] power_low = {1'b0, stage8_power_sum[13:0]} + {1'b0, stage8_power_carry[13:0]};

    reg stage9_valid;
    reg stage9_error;
    reg [2:0] stage9_index;
    reg [16:0] stage9_low_i;
    reg [16:0] stage9_low_q;
    reg [14:0] stage9_power_low;
    reg [14:0] stage9_sum_i;
    reg [14:0] stage9_carry_i;
    reg [14:0] stage9_sum_q;
    reg [14:0] stage9_carry_q;
    reg [13:0] stage9_power_sum;
    reg [13:0] stage9_power_carry;
    reg [3:0] stage9_order;
    reg [7:0] stage9_scale;

    always @(posedge clock) begin
        if (reset) begin
            stage9_valid <= 1'b0;
        end else begin
            stage9_valid <= stage8_valid;
        end
        if (stage8_valid) begin
            stage9_error <= stage8_error;
            stage9_index <= stage8_index;
            stage9_low_i <= z_low_i;
            stage9_low_q <= z_low_q;
            stage9_power_low <= power_low;
            stage9_sum_i <= stage8_sum_i[30:16];
            stage9_carry_i <= stage8_carry_i[30:16];
            stage9_sum_q <= stage8_sum_q[30:16];
            stage9_carry_q <= stage8_carry_q[30:16];
            stage9_power_sum <= stage8_power_sum[27:14];
            stage9_power_carry <= stage8_power_carry[27:14];
            stage9_order <= stage8_order;
            stage9_scale <= stage8_scale;
        end
    end

    // stage 10: z and P sums, high half
    wire [14:0] z_high_i = stage9_sum_i + stage9_carry_i + {14'd0, stage9_low_i[16]};
    wire [14:0] z_high_q = stage9_sum_q + stage9_carry_q + {14'd0, stage9_low_q[16]};
    wire [13:0] power_high = stage9_power_sum + stage9_power_carry + {13'd0, stage9_power_low[14]};

    always @(posedge clock) begin
        if (reset) begin
            equalized_valid <= 1'b0;
        end else begin
            equalized_valid <= stage9_valid;
        end
        if (stage9_valid) begin
            equalized_error <= stage9_error;
            equalized_index <= stage9_index;
            equalized_z_i <= {z_high_i, stage9_low_i[15:0]};
            equalized_z_q <= {z_high_q, stage9_low_q[15:0]};
            equalized_power <= {power_high, stage9_power_low[13:0]};
            equalized_order <= stage9_order;
            equalized_scale <= stage9_scale;
        end
    end

endmodule
