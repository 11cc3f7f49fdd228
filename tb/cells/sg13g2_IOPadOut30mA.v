// sg13g2_IOPadOut30mA simulation model

module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);

  assign pad = c2p;

endmodule
