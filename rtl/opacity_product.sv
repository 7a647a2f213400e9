module opacity_product (
  input  logic [8:0]  opacity,
  input  logic [7:0]  alpha,
  output logic [16:0] product
);

  // every product bit stays a net, because revision B0 takes bit 7 for the carry-in
  (* keep *) logic [16:0] full_product;

  // 256 * alpha - opacity * alpha, so the subtraction joins the product's adder tree
  // instead of delaying the multiplier inputs on the opacity recurrence
  assign full_product = {1'b0, alpha, 8'd0} - opacity * alpha;
  assign product = full_product;

endmodule
