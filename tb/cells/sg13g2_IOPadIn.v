// sg13g2_IOPadIn simulation model

module sg13g2_IOPadIn (input wire pad, output wire p2c);

  assign p2c = pad;

endmodule
