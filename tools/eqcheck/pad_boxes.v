// Pad cells left as black boxes; the bidirectional pad's pad pin is taken as an input.
module sg13g2_IOPadInOut30mA (
  input  pad,
  input  c2p,
  input  c2p_en,
  output p2c
);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
