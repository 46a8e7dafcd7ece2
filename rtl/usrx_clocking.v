// Divider and reset control for the clk_core family. The two-bit count runs
// three cycles ahead of the divider gates, so every gate enable can pass one
// decode register and one enable register and still open for the right core
// edge. A div_sync rise loads the count, and when that moves the phase we keep
// both dividers closed for four cycles, so no divided period gets shorter. At
// reset entry the dividers run on to the second phase-0 cycle at or after
// t1+2, and the gates are forced open from there.
module usrx_clocking (
  input clk_core,
  input core_rst_n,
  input div_sync,
  input test_mode,
  output [1:0] div_phase,
  output core_reset,
  output clk_half_estimator,
  output clk_half_estimate_table,
  output clk_half_user_table,
  output clk_qtr_output,
  output reg half_reset,
  output reg qtr_reset
);

  wire core_rst_n_synchronized;
  wire sync_rise;
  wire [1:0] count_next;
  wire phase_change;
  wire qtr_next;
  wire force_start;
  wire force_open;

  reg sync_sample;
  reg sync_previous;
  reg [1:0] count;
  reg suppress;
  reg qtr_soon;
  reg forced;
  reg qtr_taken;
  reg qtr_taken_late;
  reg [1:0] phase_first;
  reg [1:0] phase_second;
  reg [1:0] phase_last;
  reg half_decode_estimator;
  reg half_decode_estimate_table;
  reg half_decode_user_table;
  reg qtr_decode_output;
  reg half_enable_estimator;
  reg half_enable_estimate_table;
  reg half_enable_user_table;
  reg qtr_enable_output;

  // core reset
  usrx_synchronizer u_reset_synchronizer (
    .clock(clk_core),
    .data_in(core_rst_n),
    .data_out(core_rst_n_synchronized)
  );

  assign core_reset = ~core_rst_n_synchronized;

  // div_sync rise
  always @(posedge clk_core) begin
    if (core_reset) begin
      sync_sample <= 1'b0;
    end else begin
      sync_sample <= div_sync;
    end
  end

  always @(posedge clk_core) begin
    sync_previous <= sync_sample;
  end

  assign sync_rise = sync_sample & ~sync_previous;

  // forced pulses
  // The count runs on through reset entry. qtr_soon marks the cycle two before
  // a phase-0 cycle, and qtr_taken is high there only once an earlier clk_qtr
  // edge has taken the reset, so the gates are forced open after the second
  // phase-0 cycle at or after t1+2.
  assign qtr_next = (count == 2'd0) & ~suppress;

  always @(posedge clk_core) begin
    qtr_soon <= qtr_next;
  end

  // At power-up count is unknown, so the second qtr_taken stage also starts
  // the force. In a running entry it rises only after the force has begun.
  assign force_start = (qtr_soon & qtr_taken) | qtr_taken_late;
  assign force_open = core_reset & (forced | force_start);

  always @(posedge clk_core) begin
    forced <= force_open;
  end

  // phase count, three cycles ahead
  assign count_next = count + 2'd1;
  assign phase_change = sync_rise & (count_next != 2'd0);

  always @(posedge clk_core) begin
    if (force_open) begin
      count <= 2'd0;
    end else if (sync_rise) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // The window closes when the count next wraps to 0, which is four cycles
  // after a jump and also ends a window that a same-phase rise falls into.
  always @(posedge clk_core) begin
    if (force_open) begin
      suppress <= 1'b0;
    end else if (phase_change) begin
      suppress <= 1'b1;
    end else if (count_next == 2'd0) begin
      suppress <= 1'b0;
    end
  end

  // div_phase
  // The phase reads 3 through a hold window and 0 in the cycles that reset
  // forces, so it names every divided edge at the boundary.
  always @(posedge clk_core) begin
    phase_first <= (force_open | suppress) ? 2'd3 : count;
    phase_second <= force_open ? 2'd0 : phase_first;
    phase_last <= phase_second;
  end

  assign div_phase = phase_last;

  // gate decode
  // The force opens every gate at the enable register, one register later
  // than the decode, so the forced pulses end two edges after the release and
  // the first divided period after reset is a full one. The keep attribute stops
  // synthesis from merging the identical half registers, because each gate
  // needs its own pair placed beside it.
  (* keep *)
  always @(posedge clk_core) begin
    half_decode_estimator <= ~count[0] & ~suppress & ~force_open;
    half_decode_estimate_table <= ~count[0] & ~suppress & ~force_open;
    half_decode_user_table <= ~count[0] & ~suppress & ~force_open;
    qtr_decode_output <= qtr_next & ~force_open;
  end

  // gate enables
  (* keep *)
  always @(posedge clk_core) begin
    half_enable_estimator <= half_decode_estimator | force_open;
    half_enable_estimate_table <= half_decode_estimate_table | force_open;
    half_enable_user_table <= half_decode_user_table | force_open;
    qtr_enable_output <= qtr_decode_output | force_open;
  end

  // divider gates
  usrx_clock_gate u_half_gate_estimator (
    .clock(clk_core),
    .enable(half_enable_estimator),
    .test_enable(test_mode),
    .gated_clock(clk_half_estimator)
  );

  usrx_clock_gate u_half_gate_estimate_table (
    .clock(clk_core),
    .enable(half_enable_estimate_table),
    .test_enable(test_mode),
    .gated_clock(clk_half_estimate_table)
  );

  usrx_clock_gate u_half_gate_user_table (
    .clock(clk_core),
    .enable(half_enable_user_table),
    .test_enable(test_mode),
    .gated_clock(clk_half_user_table)
  );

  usrx_clock_gate u_qtr_gate_output (
    .clock(clk_core),
    .enable(qtr_enable_output),
    .test_enable(test_mode),
    .gated_clock(clk_qtr_output)
  );

  // divided resets
  always @(posedge clk_half_estimator) begin
    half_reset <= core_reset;
  end

  always @(posedge clk_qtr_output) begin
    qtr_taken <= core_reset;
    qtr_taken_late <= qtr_taken;
  end

  // The LLR output takes its reset from a clk_core register, a 1 ns path, so
  // that llr_valid falls at the first decoder edge from t1+3 on. A reset
  // registered on clk_qtr would act one decoder edge later, up to t1+9.
  always @(posedge clk_core) begin
    qtr_reset <= core_reset;
  end

endmodule
