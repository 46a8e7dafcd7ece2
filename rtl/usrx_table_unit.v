// Table unit: the operation queue into clk_half, the pilot estimator with the
// ranging engine, both table SRAMs, and the way back to clk_core for lookup
// results and APB responses.
module usrx_table_unit (
  input clk_core,
  input core_reset,
  input clk_half_estimator,
  input clk_half_estimate_table,
  input clk_half_user_table,
  input half_reset,

  input [2:0] est_shift,
  input [2:0] user_shift,
  input [1:0] probe_log2,

  input record_valid,
  input [2:0] record_channel,
  input [7:0] record_minislot,
  input record_first,
  input [7:0] record_code,
  input record_last,
  input record_select,
  input [12:0] record_meas_i,
  input [12:0] record_meas_q,
  input [12:0] record_slope_i,
  input [12:0] record_slope_q,

  input lookup_valid,
  output lookup_ready,
  input [10:0] lookup_entry,

  output result_valid,
  input result_ready,
  output [88:0] result_data,

  input table_valid,
  output table_ready,
  input table_write,
  input table_user,
  input [10:0] table_index,
  input [1:0] table_word,
  input [31:0] table_write_data,
  output table_done,
  output [31:0] table_read_data
);

  // Operation queue
  wire take;
  wire operation_valid;
  wire operation_record;
  wire operation_lookup;
  wire operation_table;
  wire [10:0] operation_entry;
  wire operation_first;
  wire [7:0] operation_code;
  wire operation_last;
  wire operation_select;
  wire [12:0] operation_meas_i;
  wire [12:0] operation_meas_q;
  wire [12:0] operation_slope_i;
  wire [12:0] operation_slope_q;
  wire operation_write;
  wire operation_user;
  wire [1:0] operation_word;
  wire [31:0] operation_write_data;

  usrx_op_queue u_op_queue (
    .write_clock(clk_core),
    .write_reset(core_reset),
    .read_clock(clk_half_estimator),
    .read_reset(half_reset),
    .record_valid(record_valid),
    .record_channel(record_channel),
    .record_minislot(record_minislot),
    .record_first(record_first),
    .record_code(record_code),
    .record_last(record_last),
    .record_select(record_select),
    .record_meas_i(record_meas_i),
    .record_meas_q(record_meas_q),
    .record_slope_i(record_slope_i),
    .record_slope_q(record_slope_q),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_entry(lookup_entry),
    .table_valid(table_valid),
    .table_ready(table_ready),
    .table_write(table_write),
    .table_user(table_user),
    .table_index(table_index),
    .table_word(table_word),
    .table_write_data(table_write_data),
    .take(take),
    .operation_valid(operation_valid),
    .operation_record(operation_record),
    .operation_lookup(operation_lookup),
    .operation_table(operation_table),
    .operation_entry(operation_entry),
    .operation_first(operation_first),
    .operation_code(operation_code),
    .operation_last(operation_last),
    .operation_select(operation_select),
    .operation_meas_i(operation_meas_i),
    .operation_meas_q(operation_meas_q),
    .operation_slope_i(operation_slope_i),
    .operation_slope_q(operation_slope_q),
    .operation_write(operation_write),
    .operation_user(operation_user),
    .operation_word(operation_word),
    .operation_write_data(operation_write_data)
  );

  // Estimator and tables
  wire est_chip_enable;
  wire est_write_enable;
  wire [10:0] est_address;
  wire [38:0] est_write_data;
  wire [38:0] est_read_data;
  wire user_chip_enable;
  wire user_write_enable;
  wire [7:0] user_address;
  wire [127:0] user_write_data;
  wire [127:0] user_read_data;
  wire result_write;
  wire [88:0] result_write_data;
  wire response_toggle;
  wire [31:0] response_data;

  usrx_pilot_estimator u_pilot_estimator (
    .clock(clk_half_estimator),
    .reset(half_reset),
    .est_shift(est_shift),
    .user_shift(user_shift),
    .probe_log2(probe_log2),
    .take(take),
    .operation_valid(operation_valid),
    .operation_record(operation_record),
    .operation_lookup(operation_lookup),
    .operation_table(operation_table),
    .operation_entry(operation_entry),
    .operation_first(operation_first),
    .operation_code(operation_code),
    .operation_last(operation_last),
    .operation_select(operation_select),
    .operation_meas_i(operation_meas_i),
    .operation_meas_q(operation_meas_q),
    .operation_slope_i(operation_slope_i),
    .operation_slope_q(operation_slope_q),
    .operation_write(operation_write),
    .operation_user(operation_user),
    .operation_word(operation_word),
    .operation_write_data(operation_write_data),
    .est_chip_enable(est_chip_enable),
    .est_write_enable(est_write_enable),
    .est_address(est_address),
    .est_write_data(est_write_data),
    .est_read_data(est_read_data),
    .user_chip_enable(user_chip_enable),
    .user_write_enable(user_write_enable),
    .user_address(user_address),
    .user_write_data(user_write_data),
    .user_read_data(user_read_data),
    .result_write(result_write),
    .result_data(result_write_data),
    .response_toggle(response_toggle),
    .response_data(response_data)
  );

  usrx_estimate_table u_estimate_table (
    .clock(clk_half_estimate_table),
    .chip_enable(est_chip_enable),
    .write_enable(est_write_enable),
    .address(est_address),
    .write_data(est_write_data),
    .read_data(est_read_data)
  );

  usrx_user_table u_user_table (
    .clock(clk_half_user_table),
    .chip_enable(user_chip_enable),
    .write_enable(user_write_enable),
    .address(user_address),
    .write_data(user_write_data),
    .read_data(user_read_data)
  );

  // Back to clk_core
  usrx_result_queue u_result_queue (
    .write_clock(clk_half_estimator),
    .write_reset(half_reset),
    .write_valid(result_write),
    .write_data(result_write_data),
    .read_clock(clk_core),
    .read_reset(core_reset),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

  usrx_table_response u_table_response (
    .clock(clk_core),
    .reset(core_reset),
    .response_toggle(response_toggle),
    .response_data(response_data),
    .table_done(table_done),
    .table_read_data(table_read_data)
  );

endmodule
