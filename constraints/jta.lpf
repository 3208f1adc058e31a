# SAMPLE CLOCK
FREQUENCY PORT "clk_sample" 160 MHz;
LOCATE COMP "clk_sample" SITE "W2";
IOBUF PORT "clk_sample" IO_TYPE=LVDS DIFFRESISTOR=100;

# ADC0
FREQUENCY PORT "adc0_dco" 160 MHz;
LOCATE COMP "adc0_dco" SITE "H3";
IOBUF PORT "adc0_dco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_fco" SITE "H2";
IOBUF PORT "adc0_fco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[0]" SITE "K2";
IOBUF PORT "adc0_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[1]" SITE "K3";
IOBUF PORT "adc0_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[2]" SITE "L2";
IOBUF PORT "adc0_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[3]" SITE "K1";
IOBUF PORT "adc0_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[4]" SITE "N3";
IOBUF PORT "adc0_d[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[5]" SITE "P4";
IOBUF PORT "adc0_d[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[6]" SITE "P6";
IOBUF PORT "adc0_d[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[7]" SITE "R4";
IOBUF PORT "adc0_d[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[8]" SITE "R6";
IOBUF PORT "adc0_d[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_d[9]" SITE "V4";
IOBUF PORT "adc0_d[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc0_spi_sclk" SITE "U6";
IOBUF PORT "adc0_spi_sclk" IO_TYPE=LVCMOS25;
LOCATE COMP "adc0_spi_csn" SITE "U4";
IOBUF PORT "adc0_spi_csn" IO_TYPE=LVCMOS25;
LOCATE COMP "adc0_spi_mosi" SITE "W4";
IOBUF PORT "adc0_spi_mosi" IO_TYPE=LVCMOS25;
LOCATE COMP "adc0_spi_miso" SITE "V6";
IOBUF PORT "adc0_spi_miso" IO_TYPE=LVCMOS25 PULLMODE=UP;

# ADC1
FREQUENCY PORT "adc1_dco" 160 MHz;
LOCATE COMP "adc1_dco" SITE "H24";
IOBUF PORT "adc1_dco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_fco" SITE "H25";
IOBUF PORT "adc1_fco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[0]" SITE "K25";
IOBUF PORT "adc1_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[1]" SITE "K24";
IOBUF PORT "adc1_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[2]" SITE "L25";
IOBUF PORT "adc1_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[3]" SITE "K26";
IOBUF PORT "adc1_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[4]" SITE "N24";
IOBUF PORT "adc1_d[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[5]" SITE "P23";
IOBUF PORT "adc1_d[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[6]" SITE "P21";
IOBUF PORT "adc1_d[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[7]" SITE "R23";
IOBUF PORT "adc1_d[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[8]" SITE "R21";
IOBUF PORT "adc1_d[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_d[9]" SITE "V23";
IOBUF PORT "adc1_d[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc1_spi_sclk" SITE "U21";
IOBUF PORT "adc1_spi_sclk" IO_TYPE=LVCMOS25;
LOCATE COMP "adc1_spi_csn" SITE "U23";
IOBUF PORT "adc1_spi_csn" IO_TYPE=LVCMOS25;
LOCATE COMP "adc1_spi_mosi" SITE "W23";
IOBUF PORT "adc1_spi_mosi" IO_TYPE=LVCMOS25;
LOCATE COMP "adc1_spi_miso" SITE "V21";
IOBUF PORT "adc1_spi_miso" IO_TYPE=LVCMOS25 PULLMODE=UP;

# DAC AND FRONT END
LOCATE COMP "dac_d[0]" SITE "C2";
IOBUF PORT "dac_d[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[1]" SITE "C1";
IOBUF PORT "dac_d[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[2]" SITE "C4";
IOBUF PORT "dac_d[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[3]" SITE "C3";
IOBUF PORT "dac_d[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[4]" SITE "D4";
IOBUF PORT "dac_d[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[5]" SITE "D3";
IOBUF PORT "dac_d[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[6]" SITE "B1";
IOBUF PORT "dac_d[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[7]" SITE "B3";
IOBUF PORT "dac_d[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[8]" SITE "D2";
IOBUF PORT "dac_d[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[9]" SITE "E1";
IOBUF PORT "dac_d[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[10]" SITE "E3";
IOBUF PORT "dac_d[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[11]" SITE "D1";
IOBUF PORT "dac_d[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[12]" SITE "F2";
IOBUF PORT "dac_d[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_d[13]" SITE "F1";
IOBUF PORT "dac_d[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_clk" SITE "E4";
IOBUF PORT "dac_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "dac_sleep" SITE "F3";
IOBUF PORT "dac_sleep" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_ctrl[0]" SITE "F5";
IOBUF PORT "fe_ctrl[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_ctrl[1]" SITE "F4";
IOBUF PORT "fe_ctrl[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_ctrl[2]" SITE "H6";
IOBUF PORT "fe_ctrl[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_ctrl[3]" SITE "J6";
IOBUF PORT "fe_ctrl[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_ctrl[4]" SITE "K6";
IOBUF PORT "fe_ctrl[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_ctrl[5]" SITE "H4";
IOBUF PORT "fe_ctrl[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "L5";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "K5";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "J4";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "M6";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;

# SDRAM
LOCATE COMP "sdram_clk" SITE "E13";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "E14";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_csn" SITE "D13";
IOBUF PORT "sdram_csn" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_rasn" SITE "D14";
IOBUF PORT "sdram_rasn" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_casn" SITE "C13";
IOBUF PORT "sdram_casn" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_wen" SITE "C14";
IOBUF PORT "sdram_wen" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "B13";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "B14";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "A14";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "A15";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "D16";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "E16";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "B16";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "C16";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "A16";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "A17";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "B17";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "C17";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "D17";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "E17";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "C18";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "D18";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "E19";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "D19";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "C19";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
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
LOCATE COMP "sdram_dq[6]" SITE "E6";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "D6";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "C6";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "B6";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "A5";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "A6";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "A8";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "A9";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "B8";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "C8";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "E8";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "D8";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "D9";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "C9";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "E10";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "D10";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "C10";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "B10";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "A10";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "A11";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "C11";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "B11";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "E11";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "D11";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "A12";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "A13";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# USB FIFO BRIDGE
FREQUENCY PORT "usb_clk" 100 MHz;
LOCATE COMP "usb_clk" SITE "A24";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "B19";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rxf_n" SITE "A18";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_wr_n" SITE "A19";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_rd_n" SITE "A21";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_oe_n" SITE "A22";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_siwu_n" SITE "B21";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_reset_n" SITE "C21";
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_wakeup_n" SITE "D21";
IOBUF PORT "usb_wakeup_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_be[0]" SITE "E21";
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be[1]" SITE "C22";
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be[2]" SITE "D22";
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_be[3]" SITE "A23";
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[0]" SITE "C25";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[1]" SITE "C26";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[2]" SITE "C23";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[3]" SITE "C24";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[4]" SITE "D23";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[5]" SITE "D24";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[6]" SITE "B26";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[7]" SITE "B24";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[8]" SITE "D25";
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[9]" SITE "E26";
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[10]" SITE "E24";
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[11]" SITE "D26";
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[12]" SITE "F25";
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[13]" SITE "F26";
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[14]" SITE "E23";
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[15]" SITE "F24";
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[16]" SITE "F22";
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[17]" SITE "F23";
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[18]" SITE "H22";
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[19]" SITE "H21";
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[20]" SITE "J21";
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[21]" SITE "K21";
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[22]" SITE "H23";
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[23]" SITE "L22";
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[24]" SITE "K22";
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[25]" SITE "J23";
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[26]" SITE "M21";
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[27]" SITE "M23";
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[28]" SITE "K23";
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[29]" SITE "L23";
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[30]" SITE "N21";
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "usb_data[31]" SITE "N22";
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# BOARD
LOCATE COMP "ext_rst_n" SITE "AA22";
IOBUF PORT "ext_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "status_led[0]" SITE "AA23";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[1]" SITE "AB24";
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[2]" SITE "AA24";
IOBUF PORT "status_led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[3]" SITE "AB25";
IOBUF PORT "status_led[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[4]" SITE "AA25";
IOBUF PORT "status_led[4]" IO_TYPE=LVCMOS33;
