// a hierarchy of its own, so that the carry-in stays the select of one of
// the last gates whatever arrival synthesis assumes for it
(* keep_hierarchy *)
module carry_select (
  input  logic       carry,
  input  logic       counted,
  input  logic [9:0] plain,
  input  logic [9:0] rounded,
  input  logic [9:0] held,
  output logic [9:0] selected
);

  assign selected = !counted ? held : carry ? rounded : plain;

endmodule
