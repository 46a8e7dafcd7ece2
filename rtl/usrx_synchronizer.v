// Two-flop synchronizer
module usrx_synchronizer (
  input clock,
  input data_in,
  output data_out
);

  reg stage_first;
  reg stage_last;

  always @(posedge clock) begin
    stage_first <= data_in;
    stage_last <= stage_first;
  end

  assign data_out = stage_last;

endmodule
