// Pad stand-ins

// Supply pins stay unconnected, and a three-state output always drives,
// because the simulation has two states.

module sg13g2_Corner (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler200 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler400 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler1000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler2000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler4000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler10000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadIOVss (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadIOVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadVss (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  input pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  output pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  output pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  output pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut4mA (iovdd, iovss, vdd, vss, pad, c2p, c2p_en);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  output pad;
  input c2p;
  input c2p_en;

  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (iovdd, iovss, vdd, vss, pad, c2p, c2p_en);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  output pad;
  input c2p;
  input c2p_en;

  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut30mA (iovdd, iovss, vdd, vss, pad, c2p, c2p_en);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  output pad;
  input c2p;
  input c2p_en;

  assign pad = c2p;
endmodule
