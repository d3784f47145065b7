module sg13g2_IOPadIn (
    inout  iovdd,
    inout  iovss,
    inout  vdd,
    inout  vss,
    input  pad,
    output p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut30mA (
    inout  iovdd,
    inout  iovss,
    inout  vdd,
    inout  vss,
    output pad,
    input  c2p
);

  assign pad = c2p;

endmodule
