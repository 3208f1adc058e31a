FREQUENCY PORT "clk_sample" 160 MHz;
LOCATE COMP "clk_sample" SITE "W2";
IOBUF PORT "clk_sample" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc0_dco" 160 MHz;
LOCATE COMP "adc0_dco" SITE "H3";
IOBUF PORT "adc0_dco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_fco" SITE "H2";
IOBUF PORT "adc0_fco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[0]" SITE "K2";
IOBUF PORT "adc0_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[1]" SITE "K3";
IOBUF PORT "adc0_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "dac_d[0]" SITE "C2";
IOBUF PORT "dac_d[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[1]" SITE "C1";
IOBUF PORT "dac_d[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_clk" SITE "E4";
IOBUF PORT "dac_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_clk" SITE "E13";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "E14";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "A14";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "A15";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "A2";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "A3";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "B4";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "A4";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "D5";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "C5";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
FREQUENCY PORT "usb_clk" 100 MHz;
LOCATE COMP "usb_clk" SITE "A24";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "C25";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[1]" SITE "C26";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_txe_n" SITE "B19";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_wr_n" SITE "A19";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "led" SITE "L5";
IOBUF PORT "led" IO_TYPE=LVCMOS33;
