// Input FIFO that paces the samples to one every two cycles and drops a frame that overflows it.
module fft_input #(
  parameter int LOG2N = 12,
  parameter int DEPTH = 80,
  parameter int WIDTH = 11                        // words of the transform
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic signed [15:0]      in_re,
  input  logic signed [15:0]      in_im,

  output logic                    frame_taken,    // first sample of a frame is written
  output logic                    frame_cut,      // the frame being written loses this sample
  output logic                    frame_error,    // pulse: marker out of place, frame cut or refused

  output logic                    out_valid,      // never in two adjacent cycles
  output logic signed [WIDTH-1:0] out_re,         // TIE, clipped
  output logic signed [WIDTH-1:0] out_im          // reference, top bits jammed
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // WRITE SIDE
  // A frame is written only if its first sample finds room and no cut frame is still being completed. A frame
  // that later finds the FIFO full is cut there, and the rest of its samples are discarded.
  logic [LOG2N-1:0]          count;
  logic                      start, open, write, cut, refuse, cut_pending, fill_end;
  logic [POINTER_BITS-1:0]   write_pointer, read_pointer;
  logic [POINTER_BITS:0]     fill;
  logic                      full, read;

  assign full = fill == (POINTER_BITS + 1)'(DEPTH);
  assign start = in_valid && count == 0;
  assign refuse = start && (cut_pending || full);
  assign cut = in_valid && !start && open && full;
  assign write = in_valid && (start ? !refuse : open && !full);
  assign frame_taken = start && !refuse;
  assign frame_cut = cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      open <= 1'b0;
      write_pointer <= '0;
      frame_error <= 1'b0;
    end else begin
      count <= count + LOG2N'(in_valid);
      if (start)
        open <= !refuse;
      else if (cut)
        open <= 1'b0;
      if (write)
        write_pointer <= next(write_pointer);
      frame_error <= in_valid && in_first != (count == 0) || refuse || cut;
    end
  end

  // READ SIDE
  // One word is read in every other cycle. Once the words of a cut frame have been read, zeros complete it,
  // so that every frame in the pipeline has exactly N samples.
  logic             phase, filling;
  logic [LOG2N-1:0] read_count;

  assign read = phase && fill != 0;
  assign filling = phase && fill == 0 && cut_pending && read_count != 0;
  assign fill_end = phase && fill == 0 && cut_pending && (read_count == 0 || read_count == LOG2N'(-1));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      read_pointer <= '0;
      read_count <= '0;
      fill <= '0;
      cut_pending <= 1'b0;
    end else begin
      phase <= !phase;
      if (read)
        read_pointer <= next(read_pointer);
      read_count <= read_count + LOG2N'(read || filling);
      fill <= fill + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);
      if (cut)
        cut_pending <= 1'b1;
      else if (fill_end)
        cut_pending <= 1'b0;
    end
  end

  // RANGE OF THE TRANSFORM
  // The TIE word saturates at WIDTH bits. The reference keeps its top WIDTH bits with the dropped ones ORed
  // into the new LSB, which rounds without bias and needs no adder.
  localparam int DROPPED = 16 - WIDTH;

  logic signed [WIDTH-1:0] tie_word, reference_word;

  assign tie_word = in_re[15:WIDTH-1] == {(DROPPED + 1){in_re[15]}} ? in_re[WIDTH-1:0]
                  : {in_re[15], {(WIDTH - 1){!in_re[15]}}};
  assign reference_word = {in_im[15:DROPPED+1], in_im[DROPPED] | (in_im[DROPPED-1:0] != 0)};

  // STORE
  // A word written in one cycle is counted in the fill from the next, and is read at the end of that cycle.
  logic [2*WIDTH-1:0] read_data;

  fft_ram #(.DEPTH(DEPTH), .WIDTH(2 * WIDTH), .BLOCK(1'b1)) u_store (
    .clk           (clk),
    .write_enable  (write),
    .write_address (write_pointer),
    .write_data    ({tie_word, reference_word}),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // OUTPUT
  logic words, zeros;

  always_ff @(posedge clk) begin
    if (rst) begin
      words <= 1'b0;
      zeros <= 1'b0;
    end else begin
      words <= read;
      zeros <= filling;
    end
  end

  assign out_valid = words || zeros;
  assign out_re = zeros ? '0 : read_data[2*WIDTH-1:WIDTH];
  assign out_im = zeros ? '0 : read_data[WIDTH-1:0];

endmodule
