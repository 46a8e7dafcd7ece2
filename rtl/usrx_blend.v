// First-order blend, current + ((target - current) >>> shift)
module usrx_blend #(
  parameter WIDTH = 13,
  parameter SIGNED = 1
) (
  input [WIDTH-1:0] current,
  input [WIDTH-1:0] target,
  input [2:0] shift,
  output [WIDTH-1:0] result
);

  wire current_sign = SIGNED ? current[WIDTH-1] : 1'b0;
  wire target_sign = SIGNED ? target[WIDTH-1] : 1'b0;

  wire signed [WIDTH:0] current_wide = {current_sign, current};
  wire signed [WIDTH:0] target_wide = {target_sign, target};
  wire signed [WIDTH:0] difference = target_wide - current_wide;
  wire signed [WIDTH:0] step = difference >>> shift;

  // The sum lies between current and target, so it fits the field.
  wire signed [WIDTH:0] sum = current_wide + step;

  assign result = sum[WIDTH-1:0];

endmodule
