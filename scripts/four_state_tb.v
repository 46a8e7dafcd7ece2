// Four-state check of the usrx control outputs across resets
`timescale 1ns/1ps

module four_state_tb;

  localparam CORE_RESET_CYCLES = 24;
  localparam APB_RESET_CYCLES = 6;
  localparam APB_WAIT_LIMIT = 400;
  localparam REPORT_LIMIT = 6;
  localparam SEED = 32'h0f0e_7a11;
  localparam MAP_CHANNEL = 0;

  // clocks
  reg clk_core;
  reg pclk;

  initial begin
    clk_core = 1'b0;
    forever begin
      #0.5 clk_core = ~clk_core;
    end
  end

  // pclk edges stay 0.3 ns clear of every core edge
  initial begin
    pclk = 1'b0;
    #0.3;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // inputs
  reg core_rst_n;
  reg presetn;
  reg div_sync;
  reg fft_valid;
  reg [15:0] fft_i;
  reg [15:0] fft_q;
  reg [2:0] fft_channel;
  reg [10:0] fft_subcarrier;
  reg llr_ready;
  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [15:0] apb_paddr;
  reg [31:0] apb_pwdata;
  reg test_mode;
  reg scan_en;
  reg [23:0] scan_in;

  // outputs
  wire [1:0] div_phase;
  wire llr_valid;
  wire [239:0] llr_data;
  wire [7:0] llr_user;
  wire [2:0] llr_channel;
  wire llr_first;
  wire llr_last;
  wire llr_error;
  wire [2:0] llr_lanes;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [23:0] scan_out;

  usrx u_usrx (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .div_sync(div_sync),
    .div_phase(div_phase),
    .fft_valid(fft_valid),
    .fft_i(fft_i),
    .fft_q(fft_q),
    .fft_channel(fft_channel),
    .fft_subcarrier(fft_subcarrier),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_user(llr_user),
    .llr_channel(llr_channel),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .llr_error(llr_error),
    .llr_lanes(llr_lanes),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control outputs, every core cycle
  // llr_data and apb_prdata carry data and are left out on purpose, because
  // they may legally hold X (an unwritten map or table word, or SRAM read data
  // after an idle cycle) while no beat or read is presented.
  wire [21:0] controls = {div_phase, llr_valid, llr_first, llr_last, llr_error, llr_lanes, llr_user,
                          llr_channel, apb_pready, apb_pslverr};

  integer cycle;
  integer checked_cycles;
  integer failures;
  integer release_cycle;
  integer first_failure;
  integer first_failure_offset;
  integer beats;
  reg checking;

  initial begin
    cycle = 0;
    checked_cycles = 0;
    failures = 0;
    beats = 0;
    checking = 1'b0;
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
  end

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^controls === 1'bx) begin
        failures = failures + 1;
        if (failures == 1) begin
          first_failure = cycle;
          first_failure_offset = cycle - release_cycle;
        end
        if (failures <= REPORT_LIMIT) begin
          $display("X/Z in core cycle %0d (%0d after the last core release, core_rst_n %b, presetn %b):",
                   cycle, cycle - release_cycle, core_rst_n, presetn);
          $display("  div_phase %b llr_valid %b llr_first %b llr_last %b llr_error %b llr_lanes %b",
                   div_phase, llr_valid, llr_first, llr_last, llr_error, llr_lanes);
          $display("  llr_user %b llr_channel %b apb_pready %b apb_pslverr %b",
                   llr_user, llr_channel, apb_pready, apb_pslverr);
        end
      end
    end
  end

  always @(posedge u_usrx.u_clocking.clk_qtr_output) begin
    if (checking && llr_valid === 1'b1 && llr_ready === 1'b1) begin
      beats = beats + 1;
    end
  end

  // FFT stream, eight channels in turn
  reg streaming;
  reg [13:0] stream_count;
  reg [31:0] random_state;

  always @(negedge clk_core) begin
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    llr_ready = random_state[1:0] != 2'd0;
    if (streaming) begin
      fft_valid = 1'b1;
      fft_channel = stream_count[2:0];
      fft_subcarrier = stream_count[13:3];
      fft_i = {{4{random_state[27]}}, random_state[27:16]};
      fft_q = {{4{random_state[15]}}, random_state[15:4]};
      stream_count = stream_count + 14'd1;
    end else begin
      fft_valid = 1'b0;
      stream_count = 14'd0;
    end
  end

  // APB
  integer apb_errors;
  integer apb_accesses;

  task apb_access;
    input write;
    input [15:0] address;
    input [31:0] data;
    integer waited;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1) begin
        @(negedge pclk);
        waited = waited + 1;
        if (waited > APB_WAIT_LIMIT) begin
          $display("FAIL: APB access to 0x%h got no apb_pready in %0d pclk cycles", address, APB_WAIT_LIMIT);
          $finish;
        end
      end
      if (apb_pslverr === 1'b1) begin
        apb_errors = apb_errors + 1;
      end
      apb_accesses = apb_accesses + 1;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task core_cycles;
    input integer count;
    begin
      repeat (count) @(negedge clk_core);
    end
  endtask

  task core_release;
    begin
      @(negedge clk_core);
      core_rst_n = 1'b1;
      release_cycle = cycle + 1;
      #0.1;
      checking = 1'b1;
    end
  endtask

  // configuration of one channel
  // Map codes: users 5 and 7, with unused and probe minislots between runs.
  integer word;
  reg [7:0] code_last;

  task configure;
    begin
      apb_access(1'b1, 16'h0010 + 4 * MAP_CHANNEL, 32'd1);
      for (word = 0; word < 64; word = word + 1) begin
        code_last = word[0] ? 8'd255 : (word % 8 == 2 ? 8'd254 : 8'd7);
        apb_access(1'b1, 16'h1000 + 16'h0100 * MAP_CHANNEL + 4 * word, {code_last, 8'd7, 8'd5, 8'd5});
      end
      for (word = 0; word < 4; word = word + 1) begin
        apb_access(1'b1, 16'h8000 + 16 * 5 + 4 * word, word == 2 ? 32'h1084_1000 : 32'd0);
        apb_access(1'b1, 16'h8000 + 16 * 7 + 4 * word, word == 2 ? 32'h8181_0800 : 32'd0);
      end
    end
  endtask

  // run
  integer beats_first;

  initial begin
    random_state = SEED;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    div_sync = 1'b0;
    fft_valid = 1'b0;
    fft_i = 16'd0;
    fft_q = 16'd0;
    fft_channel = 3'd0;
    fft_subcarrier = 11'd0;
    llr_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'd0;
    apb_pwdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 24'd0;
    streaming = 1'b0;
    stream_count = 14'd0;
    apb_errors = 0;
    apb_accesses = 0;
    release_cycle = 0;

    // both resets, clocks running
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    core_cycles(CORE_RESET_CYCLES);
    fork
      core_release;
      apb_access(1'b0, 16'h0000, 32'd0);
    join

    // configure, arm channel 0, traffic
    configure;
    apb_access(1'b1, 16'h0008, 32'd1 << MAP_CHANNEL);
    core_cycles(20);
    streaming = 1'b1;
    core_cycles(1500);
    div_sync = 1'b1;
    core_cycles(3);
    div_sync = 1'b0;
    fork
      core_cycles(1500);
      apb_access(1'b0, 16'h0030 + 4 * MAP_CHANNEL, 32'd0);
    join
    beats_first = beats;

    // core reset alone in mid-traffic, with an APB access waiting
    fork
      apb_access(1'b0, 16'h0000, 32'd0);
      begin
        core_cycles(15);
        core_rst_n = 1'b0;
      end
    join
    core_cycles(CORE_RESET_CYCLES);
    streaming = 1'b0;
    fork
      core_release;
      apb_access(1'b0, 16'h0000, 32'd0);
    join
    core_cycles(400);

    // presetn alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, 16'h0008, 32'd0);

    // re-arm and traffic after the reset
    apb_access(1'b1, 16'h0008, 32'd1 << MAP_CHANNEL);
    core_cycles(20);
    streaming = 1'b1;
    core_cycles(2500);
    checking = 1'b0;

    $display("%0d core cycles checked, %0d beats before and %0d after the second reset, %0d APB accesses (%0d with apb_pslverr)",
             checked_cycles, beats_first, beats - beats_first, apb_accesses, apb_errors);
    if (failures > 0) begin
      $display("FAIL: control outputs X or Z in %0d of %0d checked core cycles, first in cycle %0d, %0d after a core release",
               failures, checked_cycles, first_failure, first_failure_offset);
    end else if (beats_first == 0 || beats == beats_first) begin
      $display("FAIL: no LLR beat moved on one side of the second reset, so the stimulus is not exercising the outputs");
    end else if (apb_errors == 0) begin
      $display("FAIL: no APB access met the core reset");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
