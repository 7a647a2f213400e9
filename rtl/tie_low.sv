module tie_low (
  output logic low
);

  /* verilator lint_off PINCONNECTEMPTY */
  sky130_fd_sc_hd__conb_1 u_cell (
    .HI(),
    .LO(low)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
