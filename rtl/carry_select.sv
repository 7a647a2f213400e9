// a hierarchy of its own, so that the carry-in stays the select of the last
// gate whatever arrival synthesis assumes for it
(* keep_hierarchy *)
module carry_select (
  input  logic       carry,
  input  logic [9:0] plain,
  input  logic [9:0] rounded,
  output logic [9:0] selected
);

  assign selected = carry ? rounded : plain;

endmodule
