// sg13g2_IOPadOut16mA simulation model

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);

  assign pad = c2p;

endmodule
