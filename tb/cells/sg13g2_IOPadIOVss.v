// sg13g2_IOPadIOVss simulation model

module sg13g2_IOPadIOVss ();
endmodule
