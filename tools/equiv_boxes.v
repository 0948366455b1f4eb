// Pads that stay black boxes in the equivalence check
module sg13g2_IOPadTriOut16mA (input c2p, input c2p_en, output pad);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
