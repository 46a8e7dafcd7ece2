// Table operation arbiter and 16-entry queue from clk_core to clk_half.
// Records enter whenever they come, and a lookup or APB operation enters
// only while 9 or more entries are free, so a record always finds room.
// Both clocks come from one tree, so the pointers cross as plain register
// to register paths, and the head is taken into a register on clk_half.
module usrx_op_queue (
  input write_clock,
  input write_reset,
  input read_clock,
  input read_reset,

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

  input table_valid,
  output table_ready,
  input table_write,
  input table_user,
  input [10:0] table_index,
  input [1:0] table_word,
  input [31:0] table_write_data,

  input take,
  output reg operation_valid,
  output operation_record,
  output operation_lookup,
  output operation_table,
  output [10:0] operation_entry,
  output operation_first,
  output [7:0] operation_code,
  output operation_last,
  output operation_select,
  output [12:0] operation_meas_i,
  output [12:0] operation_meas_q,
  output [12:0] operation_slope_i,
  output [12:0] operation_slope_q,
  output operation_write,
  output operation_user,
  output [1:0] operation_word,
  output [31:0] operation_write_data
);

  localparam DEPTH = 16;
  localparam WIDTH = 76;

  // Arbiter: records, then APB, then lookups
  reg room;

  assign table_ready = room & ~record_valid;
  assign lookup_ready = room & ~record_valid & ~table_valid;

  wire push_table = table_valid & table_ready;
  wire push_lookup = lookup_valid & lookup_ready;
  wire push = record_valid | push_table | push_lookup;

  // Queue word
  wire [62:0] record_payload = {record_slope_q, record_slope_i, record_meas_q, record_meas_i,
                                record_select, record_last, record_code, record_first};
  wire [62:0] table_payload = {27'd0, table_write, table_user, table_word, table_write_data};

  wire [10:0] push_entry = record_valid ? {record_channel, record_minislot}
                         : table_valid ? table_index
                         : lookup_entry;
  wire [62:0] push_payload = record_valid ? record_payload : table_payload;
  wire push_is_lookup = ~record_valid & ~table_valid;
  wire push_is_table = ~record_valid & table_valid;
  wire [WIDTH-1:0] push_word = {push_payload, push_entry, push_is_table, push_is_lookup};

  // Write side on clk_core
  reg [WIDTH-1:0] storage [0:DEPTH-1];
  reg [4:0] write_pointer;
  reg [4:0] read_pointer_seen;
  reg [4:0] read_pointer;

  always @(posedge write_clock) begin
    if (push) begin
      storage[write_pointer[3:0]] <= push_word;
    end
  end

  // The room flag looks at the read pointer one cycle late, which only
  // makes it more cautious.
  wire [4:0] occupancy = write_pointer - read_pointer_seen;
  wire room_next = push ? (occupancy <= 5'd6) : (occupancy <= 5'd7);

  always @(posedge write_clock) begin
    if (write_reset) begin
      write_pointer <= 5'd0;
      read_pointer_seen <= 5'd0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push};
      read_pointer_seen <= read_pointer;
      room <= room_next;
    end
  end

  // Read side on clk_half
  reg [4:0] write_pointer_seen;
  reg [WIDTH-1:0] head;

  wire not_empty = write_pointer_seen != read_pointer;

  always @(posedge read_clock) begin
    if (read_reset) begin
      write_pointer_seen <= 5'd0;
      read_pointer <= 5'd0;
      operation_valid <= 1'b0;
    end else begin
      write_pointer_seen <= write_pointer;
      if (take) begin
        read_pointer <= read_pointer + {4'd0, not_empty};
        operation_valid <= not_empty;
      end
    end
  end

  always @(posedge read_clock) begin
    if (take) begin
      head <= storage[read_pointer[3:0]];
    end
  end

  // Head fields
  assign operation_lookup = head[0];
  assign operation_table = head[1];
  assign operation_record = ~head[0] & ~head[1];
  assign operation_entry = head[12:2];
  assign operation_first = head[13];
  assign operation_code = head[21:14];
  assign operation_last = head[22];
  assign operation_select = head[23];
  assign operation_meas_i = head[36:24];
  assign operation_meas_q = head[49:37];
  assign operation_slope_i = head[62:50];
  assign operation_slope_q = head[75:63];
  assign operation_write_data = head[44:13];
  assign operation_word = head[46:45];
  assign operation_user = head[47];
  assign operation_write = head[48];

endmodule
