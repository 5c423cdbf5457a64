// Kit cells for the lint

// Clock gate and clock multiplexer
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
endmodule

// Signal pads
// The pad pin takes the direction of its Liberty timing arc, and supply
// pins are left out, because the lint refuses every inout port.
module sg13g2_IOPadIn (
  input  logic pad,
  output logic p2c
);
endmodule

module sg13g2_IOPadOut4mA (
  input  logic c2p,
  output logic pad
);
endmodule

module sg13g2_IOPadOut16mA (
  input  logic c2p,
  output logic pad
);
endmodule

module sg13g2_IOPadTriOut4mA (
  input  logic c2p,
  input  logic c2p_en,
  output logic pad
);
endmodule

// Supply pads
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
