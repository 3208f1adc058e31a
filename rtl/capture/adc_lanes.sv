// Input delays and 4:1 deserializers of one ADC's data and frame lanes.
module adc_lanes #(
  parameter int LANES = 11                     // ten data lanes, then FCO
) (
  input  logic eclk,
  input  logic sclk,
  input  logic ddr_rst,
  input  logic [LANES-1:0] pins,
  input  logic delay_loadn,
  input  logic [LANES-1:0] delay_move,
  output logic [LANES-1:0][3:0] words          // [0] is the oldest bit
);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic delayed;

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(0)
    ) delay (
      .A(pins[lane]),
      .LOADN(delay_loadn),
      .MOVE(delay_move[lane]),
      .DIRECTION(1'b0),
      .Z(delayed),
      .CFLAG()                                  // taps stay below the end of the line
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F deserializer (
      .D(delayed),
      .SCLK(sclk),
      .ECLK(eclk),
      .RST(ddr_rst),
      .ALIGNWD(1'b0),
      .Q0(words[lane][0]),
      .Q1(words[lane][1]),
      .Q2(words[lane][2]),
      .Q3(words[lane][3])
    );
  end

endmodule
