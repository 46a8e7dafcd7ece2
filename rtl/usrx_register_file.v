// Core side of the APB crossing: control and status registers, and the map
// and table access windows. We take a request once its synchronized level has
// been seen low and then high, decode it in the next cycle, register the read
// value in the cycle after, carry the access out, and hold the acknowledge
// until the request falls. A request that falls before it is done (presetn on
// the pclk side) is still carried out, without an acknowledge.
module usrx_register_file #(
  parameter CHANNELS = 8
) (
  input clock,
  input reset,
  input request,
  input request_write,
  input [15:2] request_address,
  input [31:0] request_write_data,
  output reg acknowledge,
  output reg [31:0] response_read_data,
  output reg response_error,
  output reg core_in_reset,
  output reg [2:0] est_shift,
  output reg [2:0] user_shift,
  output reg [1:0] probe_log2,
  output reg [CHANNELS-1:0] arm_pulse,
  output reg [CHANNELS-1:0] disarm_pulse,
  input [CHANNELS-1:0] armed,
  output reg [CHANNELS*8-1:0] frame_length,
  output reg [255:0] order_select,
  input [CHANNELS*32-1:0] channel_status,
  input [CHANNELS-1:0] loss_event,
  output reg map_write,
  output [2:0] map_write_channel,
  output [5:0] map_write_word,
  output [31:0] map_write_data,
  output map_read_request,
  output [2:0] map_read_channel,
  output [5:0] map_read_word,
  input map_read_done,
  input [31:0] map_read_data,
  output reg table_valid,
  input table_ready,
  output table_write,
  output table_user,
  output [10:0] table_index,
  output [1:0] table_word,
  output [31:0] table_write_data,
  input table_done,
  input [31:0] table_read_data
);

  localparam IDLE = 3'd0;
  localparam DECODE = 3'd1;
  localparam EXECUTE = 3'd2;
  localparam MAP_READ = 3'd3;
  localparam TABLE_ISSUE = 3'd4;
  localparam TABLE_WAIT = 3'd5;
  localparam RESPOND = 3'd6;
  localparam FETCH = 3'd7;

  localparam [31:0] IDENTIFIER = 32'h55535258;
  localparam [3:0] CHANNEL_LIMIT = CHANNELS[3:0];

  wire request_synchronized;
  wire capture;
  wire [5:0] offset;
  wire [2:0] offset_channel;
  wire channel_present;
  wire register_write;
  wire complete;
  wire [31:0] complete_data;
  wire estimate_high;

  reg [2:0] state;
  reg request_released;
  reg access_write;
  reg [15:2] access_address;
  reg [31:0] access_data;
  reg select_id;
  reg select_control;
  reg select_arm;
  reg select_loss_status;
  reg select_frame_length;
  reg select_channel_status;
  reg select_loss_count;
  reg select_order_select;
  reg select_map;
  reg select_estimate;
  reg select_user;
  reg [7:0] index_line;
  reg [CHANNELS-1:0] loss_status;
  reg [CHANNELS*16-1:0] loss_count;
  reg [31:0] read_value;
  reg [31:0] read_register;

  integer c;

  // request crossing
  usrx_synchronizer u_request_synchronizer (
    .clock(clock),
    .data_in(request),
    .data_out(request_synchronized)
  );

  // The pclk side may leave a request high across a core reset, so after
  // reset we wait for it to fall, and report the core as in reset until then.
  always @(posedge clock) begin
    if (reset) begin
      core_in_reset <= 1'b1;
    end else if (!request_synchronized) begin
      core_in_reset <= 1'b0;
    end
  end

  assign capture = (state == IDLE) && request_synchronized && request_released;

  always @(posedge clock) begin
    if (reset) begin
      request_released <= 1'b0;
    end else if (!request_synchronized) begin
      request_released <= 1'b1;
    end else if (capture) begin
      request_released <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (capture) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_write_data;
    end
  end

  // address decode
  assign offset = access_address[7:2];
  assign offset_channel = offset[2:0] - 3'd4;
  assign channel_present = ({1'b0, offset_channel} < CHANNEL_LIMIT);

  always @(posedge clock) begin
    if (state == DECODE) begin
      select_id <= (access_address[15:8] == 8'h00) && (offset == 6'd0);
      select_control <= (access_address[15:8] == 8'h00) && (offset == 6'd1);
      select_arm <= (access_address[15:8] == 8'h00) && (offset == 6'd2);
      select_loss_status <= (access_address[15:8] == 8'h00) && (offset == 6'd3);
      select_frame_length <= (access_address[15:8] == 8'h00) && (offset >= 6'd4) && (offset <= 6'd11) && channel_present;
      select_channel_status <= (access_address[15:8] == 8'h00) && (offset >= 6'd12) && (offset <= 6'd19) && channel_present;
      select_loss_count <= (access_address[15:8] == 8'h00) && (offset >= 6'd20) && (offset <= 6'd27) && channel_present;
      select_order_select <= (access_address[15:8] == 8'h00) && (offset >= 6'd32) && (offset <= 6'd39);
      select_map <= (access_address[15:11] == 5'b00010) && ({1'b0, access_address[10:8]} < CHANNEL_LIMIT);
      select_estimate <= (access_address[15:14] == 2'b01) && ({1'b0, access_address[13:11]} < CHANNEL_LIMIT);
      select_user <= (access_address[15:12] == 4'b1000);
      index_line <= 8'd1 << ((offset >= 6'd32) ? offset[2:0] : offset_channel);
    end
  end

  // access sequence
  assign register_write = (state == EXECUTE) && access_write;
  assign complete = ((state == EXECUTE) && !(select_map && !access_write) && !select_estimate && !select_user) || ((state == MAP_READ) && map_read_done) || ((state == TABLE_WAIT) && table_done);

  always @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (select_map && !access_write) begin
            state <= MAP_READ;
          end else if (select_estimate || select_user) begin
            state <= TABLE_ISSUE;
          end else if (request_released) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= RESPOND;
          end
        end
        MAP_READ: begin
          if (map_read_done && request_released) begin
            state <= IDLE;
          end else if (map_read_done) begin
            acknowledge <= 1'b1;
            state <= RESPOND;
          end
        end
        TABLE_ISSUE: begin
          if (table_ready) begin
            state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          if (table_done && request_released) begin
            state <= IDLE;
          end else if (table_done) begin
            acknowledge <= 1'b1;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!request_synchronized) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response
  // Not reset, so a response the pclk side is taking stays stable even if the
  // core goes into reset under it.
  assign estimate_high = select_estimate && access_address[2];
  assign complete_data = (state == MAP_READ) ? map_read_data : (state == TABLE_WAIT) ? (estimate_high ? {25'd0, table_read_data[6:0]} : table_read_data) : read_register;

  always @(posedge clock) begin
    if (complete) begin
      response_read_data <= complete_data;
      response_error <= (state == EXECUTE) && !select_id && !select_control && !select_arm && !select_loss_status && !select_frame_length && !select_channel_status && !select_loss_count && !select_order_select && !select_map;
    end
  end

  // register read
  // The selects and index lines are one-hot, so the read mux is a flat AND-OR,
  // registered in FETCH because it gathers the status of every channel.
  always @(*) begin
    read_value = IDENTIFIER & {32{select_id}};
    read_value[9:0] = read_value[9:0] | ({probe_log2, 1'b0, user_shift, 1'b0, est_shift} & {10{select_control}});
    read_value[CHANNELS-1:0] = read_value[CHANNELS-1:0] | (armed & {CHANNELS{select_arm}});
    read_value[CHANNELS-1:0] = read_value[CHANNELS-1:0] | (loss_status & {CHANNELS{select_loss_status}});
    for (c = 0; c < CHANNELS; c = c + 1) begin
      read_value[7:0] = read_value[7:0] | (frame_length[c*8 +: 8] & {8{select_frame_length & index_line[c]}});
      read_value = read_value | (channel_status[c*32 +: 32] & {32{select_channel_status & index_line[c]}});
      read_value[15:0] = read_value[15:0] | (loss_count[c*16 +: 16] & {16{select_loss_count & index_line[c]}});
    end
    for (c = 0; c < 8; c = c + 1) begin
      read_value = read_value | (order_select[c*32 +: 32] & {32{select_order_select & index_line[c]}});
    end
  end

  always @(posedge clock) begin
    if (state == FETCH) begin
      read_register <= read_value;
    end
  end

  // settings
  always @(posedge clock) begin
    if (reset) begin
      est_shift <= 3'd2;
      user_shift <= 3'd3;
      probe_log2 <= 2'd2;
    end else if (register_write && select_control) begin
      est_shift <= access_data[2:0];
      user_shift <= access_data[6:4];
      probe_log2 <= access_data[9:8];
    end
  end

  // Each word has its own constant slice, because a write through a variable
  // part-select came out of Yosys's reading as a mask that kept only word 0.
  genvar word;

  generate
    for (word = 0; word < 8; word = word + 1) begin : gen_order_select
      always @(posedge clock) begin
        if (reset) begin
          order_select[word*32 +: 32] <= 32'd0;
        end else if (register_write && select_order_select && index_line[word]) begin
          order_select[word*32 +: 32] <= access_data;
        end
      end
    end
  endgenerate

  // arming
  always @(posedge clock) begin
    if (reset) begin
      arm_pulse <= {CHANNELS{1'b0}};
      disarm_pulse <= {CHANNELS{1'b0}};
    end else if (register_write && select_arm) begin
      arm_pulse <= access_data[CHANNELS-1:0];
      disarm_pulse <= access_data[CHANNELS+7:8] & ~access_data[CHANNELS-1:0];
    end else begin
      arm_pulse <= {CHANNELS{1'b0}};
      disarm_pulse <= {CHANNELS{1'b0}};
    end
  end

  // frame length and losses
  // A loss in the cycle of a clear wins: the bit stays set and the count is 1.
  genvar channel;

  generate
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : gen_channel
      wire loss_clear = register_write && select_loss_status && access_data[channel];

      always @(posedge clock) begin
        if (reset) begin
          frame_length[channel*8 +: 8] <= 8'd0;
        end else if (register_write && select_frame_length && index_line[channel]) begin
          frame_length[channel*8 +: 8] <= access_data[7:0];
        end
      end

      always @(posedge clock) begin
        if (reset) begin
          loss_status[channel] <= 1'b0;
        end else if (loss_event[channel]) begin
          loss_status[channel] <= 1'b1;
        end else if (loss_clear) begin
          loss_status[channel] <= 1'b0;
        end
      end

      always @(posedge clock) begin
        if (reset) begin
          loss_count[channel*16 +: 16] <= 16'd0;
        end else if (loss_clear) begin
          loss_count[channel*16 +: 16] <= {15'd0, loss_event[channel]};
        end else if (loss_event[channel] && loss_count[channel*16 +: 16] != 16'hFFFF) begin
          loss_count[channel*16 +: 16] <= loss_count[channel*16 +: 16] + 16'd1;
        end
      end
    end
  endgenerate

  // map window
  always @(posedge clock) begin
    if (reset) begin
      map_write <= 1'b0;
    end else begin
      map_write <= register_write && select_map;
    end
  end

  assign map_write_channel = access_address[10:8];
  assign map_write_word = access_address[7:2];
  assign map_write_data = access_data;

  // The request is held until the read is done, so a cycle in which the
  // channel's front end takes the read mux is simply tried again.
  assign map_read_request = (state == MAP_READ) && !map_read_done;
  assign map_read_channel = access_address[10:8];
  assign map_read_word = access_address[7:2];

  // table window
  always @(posedge clock) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else if (state == EXECUTE && (select_estimate || select_user)) begin
      table_valid <= 1'b1;
    end else if (table_ready) begin
      table_valid <= 1'b0;
    end
  end

  assign table_write = access_write;
  assign table_user = select_user;
  assign table_index = select_user ? {3'd0, access_address[11:4]} : access_address[13:3];
  assign table_word = select_user ? access_address[3:2] : {1'b0, access_address[2]};
  assign table_write_data = estimate_high ? {25'd0, access_data[6:0]} : access_data;

endmodule
