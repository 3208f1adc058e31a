// FT601-style bridge chip in 245 mode with a scripted host behind it.
`timescale 1ps / 1ps
module host_chip (
  input  logic usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0] usb_be,
  output logic usb_rxf_n,
  output logic usb_txe_n,
  input  logic usb_oe_n,
  input  logic usb_rd_n,
  input  logic usb_wr_n
);

  localparam int OUTPUT_DELAY_PS = 3000;

  logic [31:0] to_image [$];
  logic [31:0] from_image [$];
  logic [31:0] drive_data;
  logic drive = 0;
  int refuse_cycles = 0;
  int errors = 0;
  longint words_in = 0;
  longint words_out = 0;
  longint words_refused = 0;

  assign usb_data = drive ? drive_data : 'z;
  assign usb_be = drive ? 4'hF : 'z;

  initial begin
    usb_rxf_n = 1;
    usb_txe_n = 1;
    drive_data = '0;
  end

  task automatic push(input logic [31:0] word);
    to_image.push_back(word);
  endtask

  task automatic refuse(input int cycles);
    refuse_cycles = cycles;
  endtask

  function automatic int received();
    return from_image.size();
  endfunction

  task automatic take(output logic [31:0] word);
    word = from_image.pop_front();
  endtask

  // BUS CYCLE
  // Pins are sampled just before the edge and the chip answers after its output delay.
  always @(posedge usb_clk) begin
    bit moved_in;
    bit moved_out;
    moved_in = !usb_rxf_n && !usb_rd_n;
    moved_out = !usb_txe_n && !usb_wr_n;
    if (usb_txe_n && !usb_wr_n) words_refused++;

    // a second driver shows as a changed or unknown bus value
    if (drive && usb_data !== drive_data) begin
      $display("%t host_chip: ERROR bus driven by both sides", $time);
      errors++;
    end
    if (moved_in && usb_oe_n) begin
      $display("%t host_chip: ERROR read strobe without output enable", $time);
      errors++;
    end
    if (moved_out && !usb_oe_n) begin
      $display("%t host_chip: ERROR write strobe while the chip drives the bus", $time);
      errors++;
    end

    if (moved_out) begin
      if (usb_be !== 4'hF || (^usb_data) === 1'bx) begin
        $display("%t host_chip: ERROR word %h with byte enables %b", $time, usb_data, usb_be);
        errors++;
      end
      from_image.push_back(usb_data);
      words_out++;
    end
    if (moved_in) begin
      void'(to_image.pop_front());
      words_in++;
    end

    #(OUTPUT_DELAY_PS);
    usb_rxf_n = to_image.size() == 0;
    // a refusal of n cycles keeps TXE high at n edges
    usb_txe_n = refuse_cycles > 0;
    if (refuse_cycles > 0) refuse_cycles--;
    drive = !usb_oe_n;
    drive_data = to_image.size() > 0 ? to_image[0] : 32'h0;
  end

endmodule
