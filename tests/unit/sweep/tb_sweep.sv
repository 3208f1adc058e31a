// Testbench of the sweep unit with lane_transfer and two stand-in lanes.
`timescale 1ns / 1ps
module tb_sweep;

  localparam int FFT_LOG2N = 8;
  localparam int BIN_BITS = FFT_LOG2N - 2;
  localparam int POINTS = 256;
  localparam int OPS = 4096;

  logic clk_proc = 1'b0;
  logic rst_proc = 1'b1;
  always #5 clk_proc = !clk_proc;

  // BUS
  logic        reg_sel, reg_we, offset_sel, mask_sel, bus_active, bus_noise;
  logic [5:0]  reg_addr;
  logic [9:0]  table_addr;
  logic [31:0] reg_wdata, reg_rdata, table_rdata;

  // SWEEP PORTS
  logic              wr_stimulus, wr_range;
  logic [1:0]        wr_lane;
  logic [5:0]        wr_addr;
  logic [31:0]       wr_data;
  logic [1:0]        acc_restart;
  logic [1:0][23:0]  period;
  logic [1:0][15:0]  result_seq, result_frames_in, result_frames_out;
  logic [1:0]        hold;
  logic [1:0][1:0]   hold_ack;
  logic              req_valid, req_ready, req_lane, done;
  logic [BIN_BITS-1:0] req_bin;
  logic              h_valid, h_power_valid, h_unpaired, h_no_result;
  logic signed [15:0] h_magnitude, h_phase, h_power_ratio;
  logic [15:0]       h_seq;
  logic              busy;
  logic              target_write, target_refused;

  // ACCUMULATOR STAND-IN
  logic [1:0]        xfer_rd_en;
  logic [BIN_BITS-1:0] xfer_rd_bin;
  logic [1:0]        rd_valid;
  logic [1:0][35:0]  in_cross_re, in_cross_im, in_power, out_cross_re, out_cross_im, out_power;
  logic [1:0][15:0]  rd_seq;

  sweep_unit #(.FFT_LOG2N(FFT_LOG2N)) dut (
    .clk_proc, .rst_proc,
    .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .offset_sel, .mask_sel, .table_addr, .table_rdata,
    .bus_active, .target_write, .target_refused, .wr_stimulus, .wr_range, .wr_lane, .wr_addr, .wr_data,
    .acc_restart, .period,
    .in_result_seq(result_seq), .out_result_seq(result_seq),
    .in_result_frames(result_frames_in), .out_result_frames(result_frames_out), .hold, .hold_ack,
    .req_valid, .req_ready, .req_lane, .req_bin, .done,
    .h_valid, .h_magnitude, .h_phase, .h_unpaired, .h_no_result,
    .busy
  );

  lane_transfer #(.FFT_LOG2N(FFT_LOG2N)) transfer (
    .clk_proc, .rst_proc,
    .reg_sel(1'b0), .reg_we(1'b0), .reg_addr(6'd0), .reg_wdata(32'd0), .reg_rdata(),
    .req_valid, .req_ready, .req_lane, .req_bin, .done,
    .h_valid, .h_power_valid, .h_magnitude, .h_phase, .h_power_ratio, .h_seq, .h_unpaired, .h_no_result,
    .xfer_rd_en, .xfer_rd_bin,
    .in_result_valid(2'b11), .out_result_valid(2'b11),
    .in_rd_valid(rd_valid), .out_rd_valid(rd_valid),
    .in_rd_cross_re(in_cross_re), .in_rd_cross_im(in_cross_im), .in_rd_power(in_power),
    .in_rd_seq(rd_seq),
    .out_rd_cross_re(out_cross_re), .out_rd_cross_im(out_cross_im), .out_rd_power(out_power),
    .out_rd_seq(rd_seq)
  );

  // CASE FILES
  // behavior: [15:0] restart delay, [31:16] swap delay, [47:32] stale swap delay, [63:48] second
  // restart delay, [79:64] and [95:80] frames, [119:96] period, [127:120] later swaps every 16 times
  // this many cycles while the lane is not held; a delay of 0 means never
  logic [127:0] behavior [2*POINTS];
  logic [215:0] fields [2*POINTS];
  logic [63:0]  ops [OPS];
  int           log_file;
  int           noise_percent;
  logic         random_bins;     // fields by bin instead of by point

  initial begin
    $readmemh("behavior.hex", behavior);
    $readmemh("fields.hex", fields);
    $readmemh("ops.hex", ops);
    if (!$value$plusargs("noise=%d", noise_percent)) noise_percent = 0;
    random_bins = $test$plusargs("random");
    log_file = $fopen("sweep.log", "w");
  end

  // LANES
  int        point_index;
  int        lane_cycle [2];
  int        repeat_cycle [2];
  logic [1:0] lane_active, fresh, later;

  always_ff @(posedge clk_proc) begin
    if (rst_proc || (reg_sel && reg_we && reg_addr == 6'h01 && reg_wdata[0])) point_index <= -1;
    else if (wr_stimulus && wr_addr == 6'h01) point_index <= point_index + 1;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    logic [127:0] act;
    logic [15:0]  restart_delay, swap_delay, stale_delay, second_delay, restart_total;
    logic [11:0]  repeat_delay;
    logic         later_swap;
    assign act = behavior[2 * (point_index < 0 ? 0 : point_index) + lane];
    assign restart_delay = act[15:0];
    assign swap_delay = act[31:16];
    assign stale_delay = act[47:32];
    assign second_delay = act[63:48];
    assign restart_total = restart_delay + second_delay;
    assign period[lane] = act[119:96];
    assign repeat_delay = {act[127:120], 4'd0};
    assign later_swap = fresh[lane] && repeat_delay != 0 && !hold[lane] && repeat_cycle[lane] + 1 == int'(repeat_delay);

    // The hold is acknowledged two cycles after it rises once the fresh result exists. A later swap
    // makes the reads return zeros, so a record taken after it differs from the model.
    always_ff @(posedge clk_proc) begin
      hold_ack[lane] <= {2{hold[lane] && fresh[lane]}};
      if (rst_proc || wr_lane[lane]) begin
        later[lane] <= 1'b0;
        repeat_cycle[lane] <= 0;
      end else if (fresh[lane] && repeat_delay != 0 && !hold[lane]) begin
        repeat_cycle[lane] <= repeat_cycle[lane] + 1;
        if (later_swap) begin
          repeat_cycle[lane] <= 0;
          later[lane] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_proc) begin
      acc_restart[lane] <= 1'b0;
      if (rst_proc) begin
        lane_active[lane] <= 1'b0;
        fresh[lane] <= 1'b0;
        result_seq[lane] <= 16'd0;
        result_frames_in[lane] <= 16'd0;
        result_frames_out[lane] <= 16'd0;
        lane_cycle[lane] <= 0;
      end else if (wr_lane[lane]) begin
        lane_active[lane] <= 1'b1;
        fresh[lane] <= 1'b0;
        lane_cycle[lane] <= 1;
      end else if (lane_active[lane]) begin
        lane_cycle[lane] <= lane_cycle[lane] + 1;
        if ((stale_delay != 0 && lane_cycle[lane] == stale_delay) || later_swap) result_seq[lane] <= result_seq[lane] + 16'd1;
        if (restart_delay != 0 && (lane_cycle[lane] == restart_delay
            || (second_delay != 0 && lane_cycle[lane] == restart_total)))
          acc_restart[lane] <= 1'b1;
        if (restart_delay != 0 && swap_delay != 0 && lane_cycle[lane] == restart_total + swap_delay) begin
          result_seq[lane] <= result_seq[lane] + 16'd1;
          result_frames_in[lane] <= act[79:64];
          result_frames_out[lane] <= act[95:80];
          fresh[lane] <= 1'b1;
        end
      end
    end
  end

  // Reads return the fields of this lane and point only after its fresh swap, and zeros before,
  // so a record taken from an older result differs from the model.
  logic [1:0] read_delay [2];
  logic [BIN_BITS-1:0] bin_delay [2];
  always_ff @(posedge clk_proc) begin
    read_delay[0] <= xfer_rd_en;
    read_delay[1] <= read_delay[0];
    bin_delay[0] <= xfer_rd_bin;
    bin_delay[1] <= bin_delay[0];
    rd_valid <= read_delay[1];
    for (int lane = 0; lane < 2; lane++) begin
      logic [215:0] row;
      if (!fresh[lane] || later[lane]) row = '0;
      else if (random_bins) row = fields[2 * bin_delay[1] + lane];
      else row = fields[2 * point_index + lane];
      {out_power[lane], in_power[lane], out_cross_im[lane], out_cross_re[lane], in_cross_im[lane],
       in_cross_re[lane]} <= row;
      rd_seq[lane] <= result_seq[lane];
    end
  end

  // LOGS
  longint cycle = 0;
  logic   last_busy = 1'b0;

  always @(posedge clk_proc) begin
    cycle <= cycle + 1;
    last_busy <= busy;
    if (busy && !last_busy) $fwrite(log_file, "S %0d\n", cycle);
    if (wr_stimulus && wr_addr == 6'h01) $fwrite(log_file, "F %0d\n", cycle);
    if (wr_stimulus || wr_range || wr_lane != 2'b00)
      $fwrite(log_file, "W %0d %0d %0d\n", {wr_lane, wr_range, wr_stimulus}, wr_addr, wr_data);
    if ((wr_stimulus || wr_range || wr_lane != 2'b00) && bus_active)
      $fwrite(log_file, "BUS write during bus access\n");
    if (req_valid && req_ready) $fwrite(log_file, "Q %0d %0d\n", req_lane, req_bin);
    if (target_write) $fwrite(log_file, "T %0d\n", target_refused);
  end

  // WATCHDOG
  initial begin
    repeat (400_000) @(posedge clk_proc);
    $fwrite(log_file, "HUNG\n");
    $fclose(log_file);
    $finish;
  end

  // BUS SCRIPT
  // op [63:60]: 1 write, 2 read, 3 wait cycles, 4 wait for the sweep to end, 5 reset, 6 host write
  // to a region that the sweep programs; [59:44] word address or count; [31:0] data
  logic [31:0] lfsr = 32'h1;
  always_ff @(posedge clk_proc) lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  assign bus_noise = (lfsr % 100) < noise_percent;

  logic strobe_any;
  assign bus_active = strobe_any || bus_noise;

  task automatic strobe(input logic write, input logic [15:0] address, input logic [31:0] data);
    reg_we <= write;
    reg_wdata <= data;
    reg_addr <= address[5:0];
    table_addr <= address[9:0];
    reg_sel <= address[15:6] == 10'h00E;
    offset_sel <= address[15:10] == 6'h04;
    mask_sel <= address[15:8] == 8'h20;
    strobe_any <= 1'b1;
    @(posedge clk_proc);
    reg_sel <= 1'b0;
    offset_sel <= 1'b0;
    mask_sel <= 1'b0;
    strobe_any <= 1'b0;
  endtask

  initial begin
    reg_sel = 1'b0;
    offset_sel = 1'b0;
    mask_sel = 1'b0;
    strobe_any = 1'b0;
    target_write = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    table_addr = '0;
    reg_wdata = '0;
    repeat (4) @(posedge clk_proc);
    rst_proc <= 1'b0;
    @(posedge clk_proc);
    for (int index = 0; index < OPS; index++) begin
      logic [3:0]  op;
      logic [15:0] address;
      op = ops[index][63:60];
      address = ops[index][59:44];
      case (op)
        4'd1: strobe(1'b1, address, ops[index][31:0]);
        4'd2: begin
          strobe(1'b0, address, 32'd0);
          #1;
          $fwrite(log_file, "R %0d %0d\n", address,
                  address[15:6] == 10'h00E ? reg_rdata : table_rdata);
        end
        4'd3: repeat (address) @(posedge clk_proc);
        4'd4: begin
          repeat (3) @(posedge clk_proc);
          #1;
          while (busy) @(posedge clk_proc);
        end
        4'd5: begin
          rst_proc <= 1'b1;
          repeat (address) @(posedge clk_proc);
          rst_proc <= 1'b0;
        end
        4'd6: begin
          target_write <= 1'b1;
          strobe_any <= 1'b1;
          @(posedge clk_proc);
          target_write <= 1'b0;
          strobe_any <= 1'b0;
        end
        default: begin
          $fwrite(log_file, "END\n");
          $fclose(log_file);
          $finish;
        end
      endcase
    end
    $fclose(log_file);
    $finish;
  end

endmodule
