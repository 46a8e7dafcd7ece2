// Attock-USRX upstream burst receiver
module usrx #(
  parameter CHANNELS = 8
) (
  input clk_core,
  input core_rst_n,
  input div_sync,
  output [1:0] div_phase,
  input fft_valid,
  input [15:0] fft_i,
  input [15:0] fft_q,
  input [2:0] fft_channel,
  input [10:0] fft_subcarrier,
  output llr_valid,
  input llr_ready,
  output [239:0] llr_data,
  output [7:0] llr_user,
  output [2:0] llr_channel,
  output llr_first,
  output llr_last,
  output llr_error,
  output [2:0] llr_lanes,
  input pclk,
  input presetn,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [15:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,
  input test_mode,
  input scan_en,
  input [23:0] scan_in,
  output [23:0] scan_out
);

  // clocks and resets
  wire core_reset;
  wire clk_half_estimator;
  wire clk_half_estimate_table;
  wire clk_half_user_table;
  wire clk_qtr_output;
  wire half_reset;
  wire qtr_reset;

  // APB crossing
  wire request;
  wire request_write;
  wire [15:2] request_address;
  wire [31:0] request_write_data;
  wire acknowledge;
  wire [31:0] response_read_data;
  wire response_error;
  wire core_in_reset;

  // settings and channel control
  wire [2:0] est_shift;
  wire [2:0] user_shift;
  wire [1:0] probe_log2;
  wire [CHANNELS-1:0] arm_pulse;
  wire [CHANNELS-1:0] disarm_pulse;
  wire [CHANNELS-1:0] armed;
  wire [CHANNELS*8-1:0] frame_length;
  wire [255:0] order_select;
  wire [CHANNELS*32-1:0] channel_status;
  wire [CHANNELS-1:0] loss_event;

  // maps
  wire map_write;
  wire [2:0] map_write_channel;
  wire [5:0] map_write_word;
  wire [31:0] map_write_data;
  wire map_read_request;
  wire [2:0] map_read_channel;
  wire [5:0] map_read_word;
  wire map_read_done;
  wire [31:0] map_read_data;
  wire [CHANNELS-1:0] front_map_request;
  wire [CHANNELS*6-1:0] front_map_word;
  wire [CHANNELS*32-1:0] front_map_data;

  // table access
  wire table_valid;
  wire table_ready;
  wire table_write;
  wire table_user;
  wire [10:0] table_index;
  wire [1:0] table_word;
  wire [31:0] table_write_data;
  wire table_done;
  wire [31:0] table_read_data;

  // records
  wire record_valid;
  wire [2:0] record_channel;
  wire [7:0] record_minislot;
  wire record_first;
  wire [7:0] record_code;
  wire record_last;
  wire record_select;
  wire [12:0] record_meas_i;
  wire [12:0] record_meas_q;
  wire [12:0] record_slope_i;
  wire [12:0] record_slope_q;

  // symbol buffers
  wire [CHANNELS-1:0] buffer_write_enable;
  wire [CHANNELS*8-1:0] buffer_write_address;
  wire [CHANNELS*256-1:0] buffer_write_data;
  wire [CHANNELS-1:0] buffer_read_request;
  wire [CHANNELS*8-1:0] buffer_read_address;
  wire [CHANNELS-1:0] buffer_read_grant;
  wire [CHANNELS*256-1:0] buffer_read_data;
  wire [CHANNELS*24-1:0] writer_position;
  wire [CHANNELS-1:0] channel_restart;

  // lookups
  wire lookup_valid;
  wire lookup_ready;
  wire [10:0] lookup_entry;
  wire result_valid;
  wire result_ready;
  wire [88:0] result_data;

  // minislots to the equalizer
  wire minislot_valid;
  wire minislot_ready;
  wire [399:0] minislot_data;
  wire minislot_accept;
  wire credit_grant;
  wire descriptor_error;
  wire [7:0] descriptor_user;
  wire [2:0] descriptor_channel;
  wire descriptor_first;
  wire descriptor_last;
  wire [23:0] descriptor_resume;

  // equalized subcarriers and lanes
  wire equalized_valid;
  wire equalized_error;
  wire [2:0] equalized_index;
  wire [3:0] equalized_order;
  wire [7:0] equalized_scale;
  wire [30:0] equalized_z_i;
  wire [30:0] equalized_z_q;
  wire [27:0] equalized_power;
  wire lane_valid;
  wire lane_error;
  wire [2:0] lane_index;
  wire [59:0] lane_data;

  // beat queue
  wire [3:0] queue_write_pointer;
  wire [3:0] queue_read_pointer;
  wire [256:0] queue_read_data;

  usrx_clocking u_clocking (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .div_sync(div_sync),
    .test_mode(test_mode),
    .div_phase(div_phase),
    .core_reset(core_reset),
    .clk_half_estimator(clk_half_estimator),
    .clk_half_estimate_table(clk_half_estimate_table),
    .clk_half_user_table(clk_half_user_table),
    .clk_qtr_output(clk_qtr_output),
    .half_reset(half_reset),
    .qtr_reset(qtr_reset)
  );

  usrx_apb_slave u_apb_slave (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[15:2]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_read_data(response_read_data),
    .response_error(response_error),
    .core_in_reset(core_in_reset)
  );

  usrx_register_file #(
    .CHANNELS(CHANNELS)
  ) u_register_file (
    .clock(clk_core),
    .reset(core_reset),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_read_data(response_read_data),
    .response_error(response_error),
    .core_in_reset(core_in_reset),
    .est_shift(est_shift),
    .user_shift(user_shift),
    .probe_log2(probe_log2),
    .arm_pulse(arm_pulse),
    .disarm_pulse(disarm_pulse),
    .armed(armed),
    .frame_length(frame_length),
    .order_select(order_select),
    .channel_status(channel_status),
    .loss_event(loss_event),
    .map_write(map_write),
    .map_write_channel(map_write_channel),
    .map_write_word(map_write_word),
    .map_write_data(map_write_data),
    .map_read_request(map_read_request),
    .map_read_channel(map_read_channel),
    .map_read_word(map_read_word),
    .map_read_done(map_read_done),
    .map_read_data(map_read_data),
    .table_valid(table_valid),
    .table_ready(table_ready),
    .table_write(table_write),
    .table_user(table_user),
    .table_index(table_index),
    .table_word(table_word),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data)
  );

  usrx_map_registers #(
    .CHANNELS(CHANNELS)
  ) u_map_registers (
    .clock(clk_core),
    .write_enable(map_write),
    .write_channel(map_write_channel),
    .write_word(map_write_word),
    .write_data(map_write_data),
    .read_request(front_map_request),
    .read_word(front_map_word),
    .read_data(front_map_data),
    .apb_read_request(map_read_request),
    .apb_read_channel(map_read_channel),
    .apb_read_word(map_read_word),
    .apb_read_done(map_read_done),
    .apb_read_data(map_read_data)
  );

  usrx_input_stage #(
    .CHANNELS(CHANNELS)
  ) u_input_stage (
    .clock(clk_core),
    .reset(core_reset),
    .fft_valid(fft_valid),
    .fft_i(fft_i),
    .fft_q(fft_q),
    .fft_channel(fft_channel),
    .fft_subcarrier(fft_subcarrier),
    .arm_pulse(arm_pulse),
    .disarm_pulse(disarm_pulse),
    .armed(armed),
    .frame_length(frame_length),
    .channel_status(channel_status),
    .map_read_request(front_map_request),
    .map_read_word(front_map_word),
    .map_read_data(front_map_data),
    .order_select(order_select),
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
    .buffer_write_enable(buffer_write_enable),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .writer_position(writer_position),
    .channel_restart(channel_restart)
  );

  genvar c;

  generate
    for (c = 0; c < CHANNELS; c = c + 1) begin : gen_channel
      usrx_symbol_buffer u_symbol_buffer (
        .clock(clk_core),
        .write_enable(buffer_write_enable[c]),
        .write_address(buffer_write_address[c*8 +: 8]),
        .write_data(buffer_write_data[c*256 +: 256]),
        .read_request(buffer_read_request[c]),
        .read_address(buffer_read_address[c*8 +: 8]),
        .read_grant(buffer_read_grant[c]),
        .read_data(buffer_read_data[c*256 +: 256])
      );
    end
  endgenerate

  usrx_table_unit u_table_unit (
    .clk_core(clk_core),
    .core_reset(core_reset),
    .clk_half_estimator(clk_half_estimator),
    .clk_half_estimate_table(clk_half_estimate_table),
    .clk_half_user_table(clk_half_user_table),
    .half_reset(half_reset),
    .est_shift(est_shift),
    .user_shift(user_shift),
    .probe_log2(probe_log2),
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
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .table_valid(table_valid),
    .table_ready(table_ready),
    .table_write(table_write),
    .table_user(table_user),
    .table_index(table_index),
    .table_word(table_word),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data)
  );

  usrx_reorder #(
    .CHANNELS(CHANNELS)
  ) u_reorder (
    .clock(clk_core),
    .reset(core_reset),
    .writer_position(writer_position),
    .channel_restart(channel_restart),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_entry(lookup_entry),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .buffer_read_request(buffer_read_request),
    .buffer_read_address(buffer_read_address),
    .buffer_read_grant(buffer_read_grant),
    .buffer_read_data(buffer_read_data),
    .minislot_valid(minislot_valid),
    .minislot_ready(minislot_ready),
    .minislot_data(minislot_data),
    .loss_event(loss_event)
  );

  usrx_equalizer u_equalizer (
    .clock(clk_core),
    .reset(core_reset),
    .minislot_valid(minislot_valid),
    .minislot_ready(minislot_ready),
    .minislot_data(minislot_data),
    .credit_grant(credit_grant),
    .minislot_accept(minislot_accept),
    .descriptor_error(descriptor_error),
    .descriptor_user(descriptor_user),
    .descriptor_channel(descriptor_channel),
    .descriptor_first(descriptor_first),
    .descriptor_last(descriptor_last),
    .descriptor_resume(descriptor_resume),
    .equalized_valid(equalized_valid),
    .equalized_error(equalized_error),
    .equalized_index(equalized_index),
    .equalized_order(equalized_order),
    .equalized_scale(equalized_scale),
    .equalized_z_i(equalized_z_i),
    .equalized_z_q(equalized_z_q),
    .equalized_power(equalized_power)
  );

  usrx_demapper u_demapper (
    .clock(clk_core),
    .reset(core_reset),
    .equalized_valid(equalized_valid),
    .equalized_error(equalized_error),
    .equalized_index(equalized_index),
    .equalized_order(equalized_order),
    .equalized_scale(equalized_scale),
    .equalized_z_i(equalized_z_i),
    .equalized_z_q(equalized_z_q),
    .equalized_power(equalized_power),
    .lane_valid(lane_valid),
    .lane_error(lane_error),
    .lane_index(lane_index),
    .lane_data(lane_data)
  );

  usrx_llr_packer u_llr_packer (
    .clock(clk_core),
    .reset(core_reset),
    .minislot_accept(minislot_accept),
    .descriptor_error(descriptor_error),
    .descriptor_user(descriptor_user),
    .descriptor_channel(descriptor_channel),
    .descriptor_first(descriptor_first),
    .descriptor_last(descriptor_last),
    .descriptor_resume(descriptor_resume),
    .credit_grant(credit_grant),
    .lane_valid(lane_valid),
    .lane_error(lane_error),
    .lane_index(lane_index),
    .lane_data(lane_data),
    .queue_write_pointer(queue_write_pointer),
    .queue_read_pointer(queue_read_pointer),
    .queue_read_data(queue_read_data)
  );

  usrx_llr_output u_llr_output (
    .clock(clk_qtr_output),
    .reset(qtr_reset),
    .queue_write_pointer(queue_write_pointer),
    .queue_read_pointer(queue_read_pointer),
    .queue_read_data(queue_read_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_user(llr_user),
    .llr_channel(llr_channel),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .llr_error(llr_error),
    .llr_lanes(llr_lanes)
  );

  // Chains are stitched in the flow, which rewires these ports.
  assign scan_out = 24'd0;

endmodule
