FREQUENCY PORT "clk" 100 MHz;
FREQUENCY PORT "clk_rd" 100 MHz;
LOCATE COMP "clk" SITE "A14";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_rd" SITE "E13";
IOBUF PORT "clk_rd" IO_TYPE=LVCMOS33;
LOCATE COMP "rst" SITE "AA22";
IOBUF PORT "rst" IO_TYPE=LVCMOS33;
LOCATE COMP "oe" SITE "E21";
IOBUF PORT "oe" IO_TYPE=LVCMOS33;
LOCATE COMP "d[0]" SITE "F5";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[1]" SITE "F4";
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[2]" SITE "H6";
IOBUF PORT "d[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[3]" SITE "J6";
IOBUF PORT "d[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[4]" SITE "K6";
IOBUF PORT "d[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[5]" SITE "H4";
IOBUF PORT "d[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[0]" SITE "AA23";
IOBUF PORT "q[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[1]" SITE "AB24";
IOBUF PORT "q[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[2]" SITE "AA24";
IOBUF PORT "q[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[3]" SITE "AB25";
IOBUF PORT "q[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[4]" SITE "AA25";
IOBUF PORT "q[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[5]" SITE "N22";
IOBUF PORT "q[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[0]" SITE "A2";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]" SITE "A3";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[2]" SITE "B4";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[3]" SITE "A4";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[4]" SITE "D5";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[5]" SITE "C5";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
