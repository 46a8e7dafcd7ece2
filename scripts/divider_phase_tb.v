// Cycle log of usrx_clocking through resets and div_sync alignments
`timescale 1ns/1ps

module divider_phase_tb;

  localparam SEED = 32'h5eed_0d1f;

  reg clk_core;
  reg core_rst_n;
  reg div_sync;

  wire [1:0] div_phase;
  wire core_reset;
  wire clk_half_estimator;
  wire clk_half_estimate_table;
  wire clk_half_user_table;
  wire clk_qtr_output;
  wire half_reset;
  wire qtr_reset;

  usrx_clocking u_clocking (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .div_sync(div_sync),
    .test_mode(1'b0),
    .div_phase(div_phase),
    .core_reset(core_reset),
    .clk_half_estimator(clk_half_estimator),
    .clk_half_estimate_table(clk_half_estimate_table),
    .clk_half_user_table(clk_half_user_table),
    .clk_qtr_output(clk_qtr_output),
    .half_reset(half_reset),
    .qtr_reset(qtr_reset)
  );

  // core clock
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.5 clk_core = ~clk_core;
    end
  end

  // input samples
  integer cycle;
  reg rst_sample;
  reg sync_sample;
  reg [1:0] divided_reset_sample;

  initial begin
    cycle = -1;
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    rst_sample = core_rst_n;
    sync_sample = div_sync;
    divided_reset_sample = {qtr_reset, half_reset};
  end

  // divided clock edges
  // Each gate output is counted by its own posedges and also sampled in the
  // middle of the core high phase, so a glitch or an X pulse cannot pass as a
  // clean edge.
  integer half_estimator_edges;
  integer half_estimate_table_edges;
  integer half_user_table_edges;
  integer qtr_output_edges;
  reg [3:0] gate_level;

  initial begin
    half_estimator_edges = 0;
    half_estimate_table_edges = 0;
    half_user_table_edges = 0;
    qtr_output_edges = 0;
  end

  always @(posedge clk_half_estimator) half_estimator_edges = half_estimator_edges + 1;
  always @(posedge clk_half_estimate_table) half_estimate_table_edges = half_estimate_table_edges + 1;
  always @(posedge clk_half_user_table) half_user_table_edges = half_user_table_edges + 1;
  always @(posedge clk_qtr_output) qtr_output_edges = qtr_output_edges + 1;

  always @(posedge clk_core) begin
    #0.25;
    gate_level = {clk_qtr_output, clk_half_user_table, clk_half_estimate_table, clk_half_estimator};
  end

  // cycle log
  // The divided resets are sampled before the core edge of the row, so they
  // show what a divided register takes at an edge in that cycle.
  integer log_file;

  initial begin
    log_file = $fopen("divider_phase.log", "w");
  end

  always @(negedge clk_core) begin
    if (cycle >= 0) begin
      $fdisplay(log_file, "%0d %b %b %b %b %0d %0d %0d %0d %b", cycle, rst_sample, sync_sample, div_phase,
                gate_level, half_estimator_edges, half_estimate_table_edges, half_user_table_edges,
                qtr_output_edges, divided_reset_sample);
    end
    half_estimator_edges = 0;
    half_estimate_table_edges = 0;
    half_user_table_edges = 0;
    qtr_output_edges = 0;
  end

  // stimulus
  task idle;
    input integer cycles;
    begin
      repeat (cycles) @(negedge clk_core);
    end
  endtask

  task sync_level;
    input level;
    input integer cycles;
    begin
      @(negedge clk_core);
      div_sync = level;
      idle(cycles - 1);
    end
  endtask

  task sync_pulse;
    input integer high_cycles;
    input integer low_cycles;
    begin
      sync_level(1'b1, high_cycles);
      sync_level(1'b0, low_cycles);
    end
  endtask

  integer step;
  integer gap;
  reg [31:0] random_state;

  initial begin
    core_rst_n = 1'b0;
    div_sync = 1'b0;
    random_state = SEED;

    // first reset
    idle(20);
    core_rst_n = 1'b1;
    idle(40);

    // single rises at every offset
    for (step = 0; step < 12; step = step + 1) begin
      gap = 20 + step;
      sync_pulse(1, gap);
    end

    // held high
    sync_pulse(37, 30);
    sync_pulse(5, 30);

    // rises inside and just before a hold window
    for (gap = 1; gap <= 9; gap = gap + 1) begin
      sync_pulse(1, gap);
      sync_pulse(1, 30);
    end
    for (gap = 1; gap <= 9; gap = gap + 1) begin
      sync_pulse(2, gap);
      sync_pulse(3, 25 + gap);
    end

    // repeated rises
    for (step = 0; step < 20; step = step + 1) begin
      sync_pulse(1, 1);
    end
    idle(20);
    for (step = 0; step < 12; step = step + 1) begin
      sync_pulse(1, 2);
    end
    idle(20);
    for (step = 0; step < 12; step = step + 1) begin
      sync_pulse(2, 3);
    end
    idle(30);

    // random div_sync
    for (step = 0; step < 2000; step = step + 1) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      @(negedge clk_core);
      if (random_state[4:0] < 5'd3) begin
        div_sync = ~div_sync;
      end
    end
    sync_level(1'b0, 30);

    // second reset, div_sync held high across it
    sync_level(1'b1, 12);
    core_rst_n = 1'b0;
    idle(20);
    core_rst_n = 1'b1;
    idle(25);
    sync_level(1'b0, 30);

    // third reset right after a rise
    sync_pulse(1, 9);
    core_rst_n = 1'b0;
    idle(17);
    core_rst_n = 1'b1;
    idle(40);

    // rises after the third release
    for (step = 0; step < 8; step = step + 1) begin
      gap = 9 + 3 * step;
      sync_pulse(1, gap);
    end
    idle(40);

    // fourth reset, a rise in the first cycle after the release
    // The sample register is still cleared in that cycle, so the rise takes
    // effect one cycle later and must last two.
    core_rst_n = 1'b0;
    idle(20);
    core_rst_n = 1'b1;
    sync_pulse(2, 40);

    // fifth reset, div_sync rising with the release and held
    core_rst_n = 1'b0;
    idle(20);
    core_rst_n = 1'b1;
    div_sync = 1'b1;
    idle(12);
    sync_level(1'b0, 40);

    // reset entries at the four running phases
    for (step = 0; step < 4; step = step + 1) begin
      idle(29 + step);
      core_rst_n = 1'b0;
      idle(20);
      core_rst_n = 1'b1;
    end
    idle(40);

    // reset entries inside the hold window of a phase-changing rise
    for (gap = 2; gap <= 7; gap = gap + 1) begin
      idle(6);
      sync_pulse(1, gap);
      core_rst_n = 1'b0;
      idle(20);
      core_rst_n = 1'b1;
      idle(30);
    end

    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end

endmodule
