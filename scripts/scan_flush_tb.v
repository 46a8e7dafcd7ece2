// Scan flush of the usrx netlist in shift mode
`timescale 1ns/10ps

module scan_flush_tb;

  `include "scan_chains.vh"

  // A short alternating burst and a walking one pass through every flop. A
  // burst as long as the chain toggles every flop in every cycle, which made
  // Icarus more than five times slower. Each chain's walking one comes two
  // cycles after the one before, so that swapped chains of equal length still
  // differ.
  localparam ALTERNATING = 64;
  localparam WALKING_ONE = ALTERNATING + 2;
  localparam CYCLES = WALKING_ONE + 2 * CHAINS + LONGEST + 8;

  reg clk_core = 1'b0;
  reg pclk = 1'b0;
  reg core_rst_n = 1'b0;
  reg presetn = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [PORTS-1:0] scan_in = {PORTS{1'b0}};
  wire [PORTS-1:0] scan_out;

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

  usrx dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .div_sync(1'b0),
    .div_phase(div_phase),
    .fft_valid(1'b0),
    .fft_i(16'd0),
    .fft_q(16'd0),
    .fft_channel(3'd0),
    .fft_subcarrier(11'd0),
    .llr_valid(llr_valid),
    .llr_ready(1'b0),
    .llr_data(llr_data),
    .llr_user(llr_user),
    .llr_channel(llr_channel),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .llr_error(llr_error),
    .llr_lanes(llr_lanes),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clocks, in phase
  always #5 begin
    clk_core = ~clk_core;
    pclk = ~pclk;
  end

  function pattern;
    input integer chain;
    input integer cycle;
    begin
      if (cycle < ALTERNATING) begin
        pattern = cycle % 2;
      end else begin
        pattern = cycle == WALKING_ONE + 2 * chain;
      end
    end
  endfunction

  function integer traced_length;
    input integer chain;
    begin
      traced_length = TRACED_LENGTH[chain * 16 +: 16];
    end
  endfunction

  integer cycle;
  integer chain;
  integer failures;
  integer first_mismatch [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer last_one [0:CHAINS-1];
  reg out_bit;
  reg expected;
  integer length;
  integer port;
  integer walked;
  reg [8*160-1:0] message;
  reg [8*160-1:0] first_failure;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_mismatch[chain] = -1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      last_one[chain] = -1;
    end

    // initial reset, then shift
    // Every scan flop takes SI while scan_en is 1, and every clock gate is
    // open through its SE pin, so the shift itself needs no reset.
    repeat (4) @(negedge clk_core);
    core_rst_n = 1'b1;
    presetn = 1'b1;

    // Outputs are sampled at the falling edge before each new scan bit, so
    // the bit driven in cycle k appears in cycle k + length.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        out_bit = scan_out[OUT_INDEX[chain * 8 +: 8]] ^ PARITY[chain];
        if (out_bit === 1'b1) begin
          last_one[chain] = cycle;
        end
        if (cycle >= traced_length(chain)) begin
          expected = pattern(chain, cycle - traced_length(chain));
          if (out_bit !== 1'b0 && out_bit !== 1'b1) begin
            unknowns[chain] = unknowns[chain] + 1;
          end
          if (out_bit !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        scan_in[IN_INDEX[chain * 8 +: 8]] = pattern(chain, cycle);
      end
    end

    // verdict
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = traced_length(chain);
      port = OUT_INDEX[chain * 8 +: 8];
      walked = last_one[chain] - WALKING_ONE - 2 * chain;
      if (mismatches[chain] == 0) begin
        $sformat(message, "chain %0d: %0d flops, %0d shifts checked on scan_out[%0d]", chain, length,
                 CYCLES - length, port);
      end else if (unknowns[chain] > 0) begin
        $sformat(message, "chain %0d: X on scan_out[%0d] in %0d cycles after the flush", chain, port,
                 unknowns[chain]);
      end else if (walked < 0) begin
        $sformat(message, "chain %0d: scan_out[%0d] never shows the walking one", chain, port);
      end else if (walked != length) begin
        $sformat(message, "chain %0d: the walking one leaves after %0d shifts, the traced chain has %0d flops",
                 chain, walked, length);
      end else begin
        $sformat(message, "chain %0d: %0d of %0d bits wrong on scan_out[%0d], first in cycle %0d", chain,
                 mismatches[chain], CYCLES - length, port, first_mismatch[chain]);
      end
      $display("%0s", message);
      if (mismatches[chain] > 0) begin
        if (failures == 0) begin
          first_failure = message;
        end
        failures = failures + 1;
      end
    end

    if (failures == 0) begin
      $display("PASS");
    end else if (failures == 1) begin
      $display("FAIL: %0s", first_failure);
    end else begin
      $display("FAIL: %0s (and %0d more chains)", first_failure, failures - 1);
    end
    $finish;
  end

endmodule
