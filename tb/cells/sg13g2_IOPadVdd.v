// sg13g2_IOPadVdd simulation model

module sg13g2_IOPadVdd ();
endmodule
