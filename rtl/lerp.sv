module lerp (
  input  logic [7:0] low,
  input  logic [7:0] high,
  input  logic [7:0] fraction,
  output logic [7:0] result
);

  logic signed [8:0]  difference;
  logic signed [16:0] scaled;
  logic signed [8:0]  offset;

  assign difference = $signed({1'b0, high}) - $signed({1'b0, low});
  assign scaled = difference * $signed({1'b0, fraction});
  assign offset = 9'(scaled >>> 8);

  // the result lies between low and high, so the carry out is dropped
  assign result = 8'({1'b0, low} + offset);

endmodule
