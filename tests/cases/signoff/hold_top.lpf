FREQUENCY PORT "clk" 100 MHz;
LOCATE COMP "clk" SITE "F5";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "invert[0]" SITE "F4";
IOBUF PORT "invert[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "invert[1]" SITE "L5";
IOBUF PORT "invert[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "invert[2]" SITE "K5";
IOBUF PORT "invert[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "invert[3]" SITE "J4";
IOBUF PORT "invert[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[0]" SITE "H6";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[1]" SITE "J6";
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[0]" SITE "K6";
IOBUF PORT "q[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[1]" SITE "H4";
IOBUF PORT "q[1]" IO_TYPE=LVCMOS33;
