// Gray-pointer async FIFO whose two sides always reset together.
module async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16                      // power of two, at least 4
) (
  input  logic wr_clk,
  input  logic wr_rst,
  input  logic wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_full,
  output logic wr_ready,                        // both sides out of reset
  output logic wr_overflow,
  output logic [$clog2(DEPTH):0] wr_level,

  input  logic rd_clk,
  input  logic rd_rst,
  input  logic rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_empty,
  output logic rd_ready,
  output logic rd_underflow,
  output logic [$clog2(DEPTH)+1:0] rd_level     // includes the output register
);

  localparam int ADDR = $clog2(DEPTH);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  // The pointers are too short to pay for a carry chain and its two feed slices, so they count in LUTs.
  function automatic logic [ADDR:0] increment(input logic [ADDR:0] value);
    logic [ADDR:0] carry;
    carry[0] = 1'b1;
    for (int i = 1; i <= ADDR; i++) carry[i] = carry[i-1] & value[i-1];
    return value ^ carry;
  endfunction

  function automatic logic [ADDR:0] distance(input logic [ADDR:0] ahead, input logic [ADDR:0] behind);
    logic [ADDR:0] borrow;
    borrow[0] = 1'b0;
    for (int i = 1; i <= ADDR; i++)
      borrow[i] = (!ahead[i-1] && (behind[i-1] || borrow[i-1])) || (behind[i-1] && borrow[i-1]);
    return ahead ^ behind ^ borrow;
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] value);
    logic [ADDR:0] result;
    result[ADDR] = value[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // PAIRED RESET
  // Either reset clears both sides at once through the asynchronous assertion
  // of both clear synchronizers. A side is ready only after it has seen the
  // other side leave its clear, so a side whose clock is stopped keeps the FIFO
  // full to the writer or empty to the reader until that clock returns.
  logic either_rst;
  logic wr_clear;
  logic rd_clear;
  logic wr_live;
  logic rd_live;
  logic [1:0] rd_done_sync;
  logic [1:0] wr_done_sync;

  assign either_rst = wr_rst | rd_rst;

  reset_sync wr_reset (.clk(wr_clk), .rst_in(either_rst), .rst_out(wr_clear));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(either_rst), .rst_out(rd_clear));

  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
      wr_live <= 1'b0;
      rd_done_sync <= '0;
    end else begin
      wr_live <= 1'b1;
      rd_done_sync <= {rd_done_sync[0], rd_live};
    end

  always_ff @(posedge rd_clk or posedge rd_clear)
    if (rd_clear) begin
      rd_live <= 1'b0;
      wr_done_sync <= '0;
    end else begin
      rd_live <= 1'b1;
      wr_done_sync <= {wr_done_sync[0], wr_live};
    end

  // A clear empties the done synchronizer with its live flag, and the flag is set on the first edge
  // after it, so the last synchronizer stage alone is the ready flag. Driving ready straight from that
  // flip-flop keeps a gate out of the pop and push decisions on either side.
  assign wr_ready = rd_done_sync[1];
  assign rd_ready = wr_done_sync[1];

  // POINTERS
  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] wr_next, rd_next;

  assign wr_next = increment(wr_binary);
  assign rd_next = increment(rd_binary);

  // STORAGE
  logic [WIDTH-1:0] memory [DEPTH];

  // WRITE SIDE
  logic [ADDR:0] rd_gray_sync [2];
  logic [ADDR:0] rd_seen;
  logic wr_accept;

  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
      rd_gray_sync[0] <= '0;
      rd_gray_sync[1] <= '0;
    end else begin
      rd_gray_sync[0] <= rd_gray;
      rd_gray_sync[1] <= rd_gray_sync[0];
    end

  assign rd_seen = from_gray(rd_gray_sync[1]);
  assign wr_level = distance(wr_binary, rd_seen);
  // Full and empty are compared on the Gray pointers, which keeps the decode and the subtract out of
  // the push and load decisions. Full is the read pointer plus DEPTH, so its two top Gray bits are inverted.
  assign wr_full = !wr_ready || wr_gray == (rd_gray_sync[1] ^ {2'b11, (ADDR-1)'(0)});
  assign wr_accept = wr_en && !wr_full;

  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_overflow <= 1'b0;
    end else begin
      if (wr_accept) begin
        wr_binary <= wr_next;
        wr_gray <= to_gray(wr_next);
      end
      wr_overflow <= wr_en && wr_full && wr_ready;
    end

  always_ff @(posedge wr_clk)
    if (wr_accept) memory[wr_binary[ADDR-1:0]] <= wr_data;

  // READ SIDE
  logic [ADDR:0] wr_gray_sync [2];
  logic [ADDR:0] wr_seen;
  logic [ADDR:0] rd_stored;
  logic out_valid;
  logic load;

  always_ff @(posedge rd_clk or posedge rd_clear)
    if (rd_clear) begin
      wr_gray_sync[0] <= '0;
      wr_gray_sync[1] <= '0;
    end else begin
      wr_gray_sync[0] <= wr_gray;
      wr_gray_sync[1] <= wr_gray_sync[0];
    end

  assign wr_seen = from_gray(wr_gray_sync[1]);
  assign rd_stored = distance(wr_seen, rd_binary);
  assign load = rd_ready && wr_gray_sync[1] != rd_gray && (!out_valid || rd_en);
  assign rd_empty = !out_valid;
  assign rd_level = {out_valid && &rd_stored, out_valid ? increment(rd_stored) : rd_stored};

  always_ff @(posedge rd_clk or posedge rd_clear)
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
      out_valid <= 1'b0;
      rd_underflow <= 1'b0;
    end else begin
      if (load) begin
        rd_binary <= rd_next;
        rd_gray <= to_gray(rd_next);
      end
      if (load) out_valid <= 1'b1;
      else if (rd_en) out_valid <= 1'b0;
      rd_underflow <= rd_en && !out_valid && rd_ready;
    end

  always_ff @(posedge rd_clk)
    if (load) rd_data <= memory[rd_binary[ADDR-1:0]];

endmodule
