// sg13g2_IOPadIOVdd simulation model

module sg13g2_IOPadIOVdd ();
endmodule
