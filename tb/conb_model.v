// Tie cell for Verilator, which leaves a module output that only a pullup or
// pulldown drives at 0. Read ahead of the kit's models: the define stands in
// for their include guard, so theirs is skipped.
`define SKY130_FD_SC_HD__CONB_1_FUNCTIONAL_V
module sky130_fd_sc_hd__conb_1 (
  output HI,
  output LO
);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule
