// Pad cells that pass a value straight through, for the equivalence reference and netlist alike.
module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
  output pad,
  input  c2p
);
  assign pad = c2p;
endmodule
