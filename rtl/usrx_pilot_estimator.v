// Pilot estimator and table port schedule on clk_half.
// We take one operation from the queue every two cycles: the estimate entry
// is read in slot 0 and written back in slot 1, and the user entry is read in
// slot 1 and written back in the next slot 0, so every read sees the previous
// operation's write and no bypass is needed. Slot 1 also registers the power,
// noise and frequency products, so the user slot only blends and saturates.
module usrx_pilot_estimator (
  input clock,
  input reset,

  input [2:0] est_shift,
  input [2:0] user_shift,
  input [1:0] probe_log2,

  output take,
  input operation_valid,
  input operation_record,
  input operation_lookup,
  input operation_table,
  input [10:0] operation_entry,
  input operation_first,
  input [7:0] operation_code,
  input operation_last,
  input operation_select,
  input [12:0] operation_meas_i,
  input [12:0] operation_meas_q,
  input [12:0] operation_slope_i,
  input [12:0] operation_slope_q,
  input operation_write,
  input operation_user,
  input [1:0] operation_word,
  input [31:0] operation_write_data,

  output est_chip_enable,
  output est_write_enable,
  output [10:0] est_address,
  output [38:0] est_write_data,
  input [38:0] est_read_data,

  output user_chip_enable,
  output user_write_enable,
  output [7:0] user_address,
  output [127:0] user_write_data,
  input [127:0] user_read_data,

  output result_write,
  output [88:0] result_data,

  output reg response_toggle,
  output reg [31:0] response_data
);

  // Slot and settings
  reg slot;
  reg [2:0] est_shift_half;
  reg [2:0] user_shift_half;
  reg [1:0] probe_log2_half;

  always @(posedge clock) begin
    if (reset) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  // The settings live on clk_core, so we register them here before they
  // reach the blend paths.
  always @(posedge clock) begin
    est_shift_half <= est_shift;
    user_shift_half <= user_shift;
    probe_log2_half <= probe_log2;
  end

  assign take = slot;

  // Estimate entry as read
  wire [12:0] entry_est_i = est_read_data[12:0];
  wire [12:0] entry_est_q = est_read_data[25:13];
  wire [2:0] entry_count = est_read_data[28:26];
  wire entry_last = est_read_data[29];
  wire entry_select = est_read_data[30];
  wire [7:0] entry_code = est_read_data[38:31];

  // Code that applies
  wire record_first = operation_record & operation_first;
  wire [7:0] code = record_first ? operation_code : entry_code;
  wire code_user = ~&code[7:1];
  wire code_probe = code == 8'd254;
  wire table_estimate = operation_table & ~operation_user;
  wire table_user = operation_table & operation_user;

  // Estimate blend
  wire [12:0] blend_i;
  wire [12:0] blend_q;

  usrx_blend #(.WIDTH(13), .SIGNED(1)) u_blend_est_i (
    .current(entry_est_i),
    .target(operation_meas_i),
    .shift(est_shift_half),
    .result(blend_i)
  );

  usrx_blend #(.WIDTH(13), .SIGNED(1)) u_blend_est_q (
    .current(entry_est_q),
    .target(operation_meas_q),
    .shift(est_shift_half),
    .result(blend_q)
  );

  wire [2:0] count_next = (entry_count == 3'd7) ? 3'd7 : entry_count + 3'd1;

  // Probe entries
  wire probe_update;
  wire [12:0] probe_est_i;
  wire [12:0] probe_est_q;
  wire [2:0] probe_count;

  usrx_ranging_engine u_ranging_engine (
    .probe_log2(probe_log2_half),
    .first(record_first),
    .entry_code(entry_code),
    .entry_count(entry_count),
    .entry_est_i(entry_est_i),
    .entry_est_q(entry_est_q),
    .meas_i(operation_meas_i),
    .meas_q(operation_meas_q),
    .update(probe_update),
    .est_i(probe_est_i),
    .est_q(probe_est_q),
    .count(probe_count)
  );

  // Estimate write-back
  reg [28:0] record_body;

  always @(*) begin
    if (code_user && record_first) begin
      record_body = {3'd1, operation_meas_q, operation_meas_i};
    end else if (code_user) begin
      record_body = {count_next, blend_q, blend_i};
    end else if (code_probe && probe_update) begin
      record_body = {probe_count, probe_est_q, probe_est_i};
    end else begin
      record_body = {entry_count, entry_est_q, entry_est_i};
    end
  end

  wire [9:0] record_header = record_first ? {operation_code, operation_select, operation_last}
                                          : {entry_code, entry_select, entry_last};

  wire [38:0] table_merge = operation_word[0] ? {operation_write_data[6:0], est_read_data[31:0]}
                                              : {est_read_data[38:32], operation_write_data};

  wire record_changes = code_user | record_first | (code_probe & probe_update);
  wire est_read = operation_valid & ~table_user;
  wire est_write = operation_valid & ((operation_record & record_changes) | (table_estimate & operation_write));

  assign est_chip_enable = slot ? est_write : est_read;
  assign est_write_enable = slot;
  assign est_address = operation_entry;
  assign est_write_data = operation_table ? table_merge : {record_header, record_body};

  // Products for the user slot
  wire signed [13:0] error_i = $signed(operation_meas_i) - $signed(entry_est_i);
  wire signed [13:0] error_q = $signed(operation_meas_q) - $signed(entry_est_q);

  // Sums of squares are unsigned, at most 2^25 and below 2^27.
  wire [25:0] power_sum = $signed(operation_meas_i) * $signed(operation_meas_i)
                        + $signed(operation_meas_q) * $signed(operation_meas_q);
  wire [26:0] noise_sum = error_i * error_i + error_q * error_q;

  // The product difference stays within +-(2^25 - 2^12) for any 13-bit
  // inputs, so sat16 of it >>> 10 never clamps and is left out.
  wire signed [25:0] cross_sum = $signed(operation_meas_q) * $signed(entry_est_i)
                               - $signed(operation_meas_i) * $signed(entry_est_q);

  // User read in slot 1
  wire user_op = ~operation_table & code_user;
  wire user_read = operation_valid & (user_op | table_user);
  wire [7:0] user_read_address = operation_table ? operation_entry[7:0] : code;

  // Back stage, one frame behind
  reg back_valid;
  reg back_record;
  reg back_lookup;
  reg back_table;
  reg back_write;
  reg back_user;
  reg back_first;
  reg back_user_op;
  reg [1:0] back_word;
  reg [31:0] back_write_data;
  reg [7:0] back_address;
  reg [38:0] back_entry;
  reg [12:0] back_slope_i;
  reg [12:0] back_slope_q;
  reg [16:0] back_power;
  reg [17:0] back_noise;
  reg [15:0] back_cross;

  always @(posedge clock) begin
    if (reset) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= slot & operation_valid;
    end
  end

  always @(posedge clock) begin
    if (slot) begin
      back_record <= operation_record;
      back_lookup <= operation_lookup;
      back_table <= operation_table;
      back_write <= operation_write;
      back_user <= operation_user;
      back_first <= record_first;
      back_user_op <= user_op;
      back_word <= operation_word;
      back_write_data <= operation_write_data;
      back_address <= user_read_address;
      back_entry <= est_read_data;
      back_slope_i <= operation_slope_i;
      back_slope_q <= operation_slope_q;
      back_power <= power_sum[25:9];
      back_noise <= noise_sum[26:9];
      back_cross <= cross_sum[25:10];
    end
  end

  // User entry as read
  wire [12:0] user_slope_i = user_read_data[12:0];
  wire [12:0] user_slope_q = user_read_data[25:13];
  wire [15:0] user_frequency = user_read_data[41:26];
  wire [15:0] user_power = user_read_data[57:42];
  wire [15:0] user_noise = user_read_data[73:58];
  wire [3:0] user_order_a = user_read_data[77:74];
  wire [7:0] user_scale_a = user_read_data[85:78];
  wire [3:0] user_order_b = user_read_data[89:86];
  wire [7:0] user_scale_b = user_read_data[97:90];

  // Saturate the registered samples
  wire [15:0] power_sample = back_power[16] ? 16'hffff : back_power[15:0];
  wire [15:0] noise_sample = |back_noise[17:16] ? 16'hffff : back_noise[15:0];

  // User blend
  wire [12:0] slope_i_next;
  wire [12:0] slope_q_next;
  wire [15:0] power_next;
  wire [15:0] noise_blend;
  wire [15:0] frequency_blend;

  usrx_blend #(.WIDTH(13), .SIGNED(1)) u_blend_slope_i (
    .current(user_slope_i),
    .target(back_slope_i),
    .shift(user_shift_half),
    .result(slope_i_next)
  );

  usrx_blend #(.WIDTH(13), .SIGNED(1)) u_blend_slope_q (
    .current(user_slope_q),
    .target(back_slope_q),
    .shift(user_shift_half),
    .result(slope_q_next)
  );

  usrx_blend #(.WIDTH(16), .SIGNED(0)) u_blend_power (
    .current(user_power),
    .target(power_sample),
    .shift(user_shift_half),
    .result(power_next)
  );

  usrx_blend #(.WIDTH(16), .SIGNED(0)) u_blend_noise (
    .current(user_noise),
    .target(noise_sample),
    .shift(user_shift_half),
    .result(noise_blend)
  );

  usrx_blend #(.WIDTH(16), .SIGNED(1)) u_blend_frequency (
    .current(user_frequency),
    .target(back_cross),
    .shift(user_shift_half),
    .result(frequency_blend)
  );

  wire [15:0] noise_next = back_first ? user_noise : noise_blend;
  wire [15:0] frequency_next = back_first ? user_frequency : frequency_blend;

  wire [127:0] user_update = {user_read_data[127:74], noise_next, power_next, frequency_next,
                              slope_q_next, slope_i_next};

  // APB word of the user entry
  reg [31:0] user_word;
  reg [127:0] user_merge;

  always @(*) begin
    user_merge = user_read_data;
    case (back_word)
      2'd0: begin
        user_word = user_read_data[31:0];
        user_merge[31:0] = back_write_data;
      end
      2'd1: begin
        user_word = user_read_data[63:32];
        user_merge[63:32] = back_write_data;
      end
      2'd2: begin
        user_word = user_read_data[95:64];
        user_merge[95:64] = back_write_data;
      end
      default: begin
        user_word = user_read_data[127:96];
        user_merge[127:96] = back_write_data;
      end
    endcase
  end

  // User write-back in slot 0
  wire user_write = back_valid & ((back_record & back_user_op) | (back_table & back_user & back_write));

  assign user_chip_enable = slot ? user_read : user_write;
  assign user_write_enable = ~slot;
  assign user_address = slot ? user_read_address : back_address;
  assign user_write_data = back_table ? user_merge : user_update;

  // Lookup result; user fields read zero for a code that is not a user
  wire [3:0] result_order = back_entry[30] ? user_order_b : user_order_a;
  wire [7:0] result_scale = back_entry[30] ? user_scale_b : user_scale_a;
  wire [53:0] result_user = {result_scale, result_order, user_frequency, user_slope_q, user_slope_i}
                          & {54{back_user_op}};

  assign result_write = back_valid & back_lookup;
  assign result_data = {back_entry[29], back_entry[38:31], result_user, back_entry[25:0]};

  // APB response
  wire [31:0] entry_word = back_word[0] ? {25'd0, back_entry[38:32]} : back_entry[31:0];

  always @(posedge clock) begin
    if (reset) begin
      response_toggle <= 1'b0;
    end else if (back_valid & back_table) begin
      response_toggle <= ~response_toggle;
    end
  end

  always @(posedge clock) begin
    if (back_valid & back_table) begin
      response_data <= back_user ? user_word : entry_word;
    end
  end

endmodule
