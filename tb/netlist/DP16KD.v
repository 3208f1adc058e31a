// Behavioural model of the ECP5 DP16KD block RAM for netlist simulation.
`timescale 1ps / 1ps
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
  output DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
  output DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  // PORT BUSES
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                     DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                     DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  reg [17:0] doa, dob;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = dob;

  // CONTENTS
  // The array holds 1,024 words of 18 bits in the order of the INITVAL strings, 16 words
  // to a string, each in a 20-bit slot. A 36-bit port takes words 2n (low half) and 2n + 1.
  reg [17:0] memory [0:1023];
  reg [319:0] initval [0:63];
  integer word;

  initial begin
    initval[8'h00] = INITVAL_00; initval[8'h01] = INITVAL_01; initval[8'h02] = INITVAL_02;
    initval[8'h03] = INITVAL_03; initval[8'h04] = INITVAL_04; initval[8'h05] = INITVAL_05;
    initval[8'h06] = INITVAL_06; initval[8'h07] = INITVAL_07; initval[8'h08] = INITVAL_08;
    initval[8'h09] = INITVAL_09; initval[8'h0A] = INITVAL_0A; initval[8'h0B] = INITVAL_0B;
    initval[8'h0C] = INITVAL_0C; initval[8'h0D] = INITVAL_0D; initval[8'h0E] = INITVAL_0E;
    initval[8'h0F] = INITVAL_0F; initval[8'h10] = INITVAL_10; initval[8'h11] = INITVAL_11;
    initval[8'h12] = INITVAL_12; initval[8'h13] = INITVAL_13; initval[8'h14] = INITVAL_14;
    initval[8'h15] = INITVAL_15; initval[8'h16] = INITVAL_16; initval[8'h17] = INITVAL_17;
    initval[8'h18] = INITVAL_18; initval[8'h19] = INITVAL_19; initval[8'h1A] = INITVAL_1A;
    initval[8'h1B] = INITVAL_1B; initval[8'h1C] = INITVAL_1C; initval[8'h1D] = INITVAL_1D;
    initval[8'h1E] = INITVAL_1E; initval[8'h1F] = INITVAL_1F; initval[8'h20] = INITVAL_20;
    initval[8'h21] = INITVAL_21; initval[8'h22] = INITVAL_22; initval[8'h23] = INITVAL_23;
    initval[8'h24] = INITVAL_24; initval[8'h25] = INITVAL_25; initval[8'h26] = INITVAL_26;
    initval[8'h27] = INITVAL_27; initval[8'h28] = INITVAL_28; initval[8'h29] = INITVAL_29;
    initval[8'h2A] = INITVAL_2A; initval[8'h2B] = INITVAL_2B; initval[8'h2C] = INITVAL_2C;
    initval[8'h2D] = INITVAL_2D; initval[8'h2E] = INITVAL_2E; initval[8'h2F] = INITVAL_2F;
    initval[8'h30] = INITVAL_30; initval[8'h31] = INITVAL_31; initval[8'h32] = INITVAL_32;
    initval[8'h33] = INITVAL_33; initval[8'h34] = INITVAL_34; initval[8'h35] = INITVAL_35;
    initval[8'h36] = INITVAL_36; initval[8'h37] = INITVAL_37; initval[8'h38] = INITVAL_38;
    initval[8'h39] = INITVAL_39; initval[8'h3A] = INITVAL_3A; initval[8'h3B] = INITVAL_3B;
    initval[8'h3C] = INITVAL_3C; initval[8'h3D] = INITVAL_3D; initval[8'h3E] = INITVAL_3E;
    initval[8'h3F] = INITVAL_3F;
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = initval[word / 16][(word % 16) * 20 +: 18];
    doa = 18'd0;
    dob = 18'd0;
  end

  // SETTINGS CHECK
  // A setting outside what the synthesized design uses stops the run, so that a wrong
  // result can never come from a part of the cell this model leaves out.
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output registers are not modelled");
    if ((DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18
         && DATA_WIDTH_A != 36) || (DATA_WIDTH_B != 1 && DATA_WIDTH_B != 2 && DATA_WIDTH_B != 4
         && DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36))
      $fatal(1, "DP16KD %m: data width %0d/%0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((DATA_WIDTH_A < 9) != (DATA_WIDTH_B < 9))
      $fatal(1, "DP16KD %m: widths %0d and %0d mix the 16K and 18K layouts", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  // BIT LAYOUT
  // Widths below 9 leave bits 8 and 17 of each word unused.
  function integer position(input integer width, input integer lane);
    position = width < 9 && lane >= 8 ? lane + 1 : lane;
  endfunction

  function integer first_word(input integer width, input [13:0] address);
    first_word = width == 36 ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  function integer lane_base(input integer width, input [13:0] address);
    case (width)
      1: lane_base = address[3:0];
      2: lane_base = 2 * address[3:1];
      4: lane_base = 4 * address[3:2];
      9: lane_base = 9 * address[3];
      default: lane_base = 0;
    endcase
  endfunction

  function [35:0] read_word(input integer width, input [13:0] address);
    integer index, lane, bit_index;
    begin
      index = first_word(width, address);
      lane = lane_base(width, address);
      read_word = 36'd0;
      if (width == 36)
        read_word = {memory[index + 1], memory[index]};
      else if (width == 18)
        read_word[17:0] = memory[index];
      else
        for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
          read_word[bit_index] = memory[index][position(width, lane + bit_index)];
    end
  endfunction

  task write_word(input integer width, input [13:0] address, input [35:0] data);
    integer index, lane, bit_index;
    begin
      index = first_word(width, address);
      lane = lane_base(width, address);
      if (width >= 18) begin
        for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
          if (address[bit_index / 9])
            memory[index + bit_index / 18][bit_index % 18] = data[bit_index];
      end else begin
        for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
          memory[index][position(width, lane + bit_index)] = data[bit_index];
      end
    end
  endtask

  function selected(input [2:0] pins, input [39:0] decode);
    selected = pins == {decode[16], decode[8], decode[0]};
  endfunction

  // PORT A
  // With a 36-bit width port A takes the whole write word (DIB holds the upper half)
  // and port B drives the whole read word (DOA holds the lower half).
  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire [35:0] write_a = {dib, dia};
  wire [35:0] write_b = {18'd0, dib};

  generate
    if (RESETMODE == "ASYNC") begin : async_reset
      always @(posedge RSTA) if (DATA_WIDTH_B != 36) doa <= 18'd0;
      always @(posedge RSTB) begin
        dob <= 18'd0;
        if (DATA_WIDTH_B == 36) doa <= 18'd0;
      end
    end
  endgenerate

  always @(posedge clock_a) begin
    if (RSTA && DATA_WIDTH_B != 36) doa <= 18'd0;
    else if (CEA && selected({CSA2, CSA1, CSA0}, CSDECODE_A)) begin
      if (WEA) begin
        if (DATA_WIDTH_A != 36 && WRITEMODE_A == "READBEFOREWRITE") doa <= read_word(DATA_WIDTH_A, ada);
        write_word(DATA_WIDTH_A, ada, DATA_WIDTH_A == 36 ? write_a : {18'd0, dia});
        if (DATA_WIDTH_A != 36 && WRITEMODE_A == "WRITETHROUGH") doa <= read_word(DATA_WIDTH_A, ada);
      end else if (DATA_WIDTH_A != 36 && DATA_WIDTH_B != 36) begin
        doa <= read_word(DATA_WIDTH_A, ada);
      end
    end
  end

  // PORT B
  always @(posedge clock_b) begin
    if (RSTB) begin
      dob <= 18'd0;
      if (DATA_WIDTH_B == 36) doa <= 18'd0;
    end else if (CEB && selected({CSB2, CSB1, CSB0}, CSDECODE_B)) begin
      if (WEB && DATA_WIDTH_B != 36) begin
        if (WRITEMODE_B == "READBEFOREWRITE") dob <= read_word(DATA_WIDTH_B, adb);
        write_word(DATA_WIDTH_B, adb, write_b);
        if (WRITEMODE_B == "WRITETHROUGH") dob <= read_word(DATA_WIDTH_B, adb);
      end else if (DATA_WIDTH_B == 36) begin
        {dob, doa} <= read_word(36, adb);
      end else begin
        dob <= read_word(DATA_WIDTH_B, adb);
      end
    end
  end

endmodule
