// sg13g2_IOPadVss simulation model

module sg13g2_IOPadVss ();
endmodule
