// Probe averaging for entries whose code is probe, in the estimate write slot.
// A first symbol that finds a code other than probe starts the average with
// meas >>> n and 2^n - 1 symbols to go, and every later probe symbol adds its
// meas >>> n until the count reaches zero, after which the result stands.
module usrx_ranging_engine (
  input [1:0] probe_log2,
  input first,
  input [7:0] entry_code,
  input [2:0] entry_count,
  input [12:0] entry_est_i,
  input [12:0] entry_est_q,
  input [12:0] meas_i,
  input [12:0] meas_q,
  output update,
  output [12:0] est_i,
  output [12:0] est_q,
  output [2:0] count
);

  localparam [7:0] CODE_PROBE = 8'd254;

  wire signed [12:0] share_i = $signed(meas_i) >>> probe_log2;
  wire signed [12:0] share_q = $signed(meas_q) >>> probe_log2;

  wire start = first & (entry_code != CODE_PROBE);
  wire running = entry_count != 3'd0;

  // Accumulate; a sum beyond the field wraps, which only an entry written
  // over APB can reach.
  wire [12:0] sum_i = entry_est_i + share_i;
  wire [12:0] sum_q = entry_est_q + share_q;

  wire [2:0] start_count = (3'd1 << probe_log2) - 3'd1;

  assign update = start | running;
  assign est_i = start ? share_i : sum_i;
  assign est_q = start ? share_q : sum_q;
  assign count = start ? start_count : entry_count - 3'd1;

endmodule
