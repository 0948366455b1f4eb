// Pad functions for the equivalence check

// The pads' Liberty makes them black boxes, behind which the held test pins would not reach the scan enables. The
// three-state and supply pads stay boxes, compared at their pins.
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
