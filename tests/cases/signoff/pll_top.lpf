FREQUENCY PORT "clk_in" 160 MHz;
LOCATE COMP "clk_in" SITE "W2";
IOBUF PORT "clk_in" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "invert[0]" SITE "F4";
IOBUF PORT "invert[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "invert[1]" SITE "L5";
IOBUF PORT "invert[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "invert[2]" SITE "K5";
IOBUF PORT "invert[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "invert[3]" SITE "J4";
IOBUF PORT "invert[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "H6";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "K6";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
