// Sweep sequencer: steps the stimulus through the offset table and checks each lane against the mask.
module sweep_unit
  import jta_pkg::at_least, jta_pkg::ripple_difference, jta_pkg::ripple_increment;
#(
  parameter int FFT_LOG2N = 12
) (
  input  logic                      clk_proc,
  input  logic                      rst_proc,

  // REGISTER REGION 0x0380 AND TABLES
  input  logic                      reg_sel,
  input  logic                      reg_we,
  input  logic [5:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic [31:0]               reg_rdata,
  input  logic                      offset_sel,      // 0x1000-0x13FF
  input  logic                      mask_sel,        // 0x2000-0x20FF
  input  logic [9:0]                table_addr,
  output logic [31:0]               table_rdata,

  // WRITES TO OTHER UNITS
  input  logic                      bus_active,
  input  logic                      target_write,    // host write to the stimulus, range or a lane region
  output logic                      target_refused,  // the same write, dropped by the top during a sweep
  output logic                      wr_stimulus,
  output logic                      wr_range,
  output logic [1:0]                wr_lane,
  output logic [5:0]                wr_addr,
  output logic [31:0]               wr_data,

  // LANES
  input  logic [1:0]                acc_restart,
  input  logic [1:0][23:0]          period,          // input channel loop period, Q4.20
  input  logic [1:0][15:0]          in_result_seq,
  input  logic [1:0][15:0]          out_result_seq,
  input  logic [1:0][15:0]          in_result_frames,
  input  logic [1:0][15:0]          out_result_frames,
  output logic [1:0]                hold,            // random mode, ORed into spectrum_hold of each lane
  input  logic [1:0][1:0]           hold_ack,        // spectrum_hold_ack of each lane, index 0 input channel

  // LANE TRANSFER
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic                      req_lane,
  output logic [FFT_LOG2N-3:0]      req_bin,
  input  logic                      done,
  input  logic                      h_valid,
  input  logic signed [15:0]        h_magnitude,
  input  logic signed [15:0]        h_phase,
  input  logic                      h_unpaired,
  input  logic                      h_no_result,

  output logic                      busy
);

  localparam int BIN_BITS = FFT_LOG2N - 2;
  localparam int IMAGE_BITS = FFT_LOG2N + 21;   // one edge period in bins of the decimated range, and a sign
  localparam logic [2:0] BASE_LAST = 3'd7;  // result_seq is sampled in the eighth cycle after acc_restart

  // record status bits
  localparam int VALID = 0, PASS = 1, CHECKED = 2, IMAGE = 3, TIMEOUT = 4, FRAMES = 5,
                 BIN_RANGE = 6, TRANSFER = 7, DISABLED = 8, DECIMATED = 9;

  typedef enum logic [4:0] {
    IDLE, ENTRY_ADDR, ENTRY_DATA, PROGRAM, SETTLE, RESTART, WAIT,
    SCAN_ADDR, SCAN_LATCH, SCAN_DATA, LIMIT_ADDR, LIMIT_DATA, INTERPOLATE, MULTIPLY, DIVIDE, DIVIDE_ROUND,
    LIMIT_DONE, LIMITS_READY, LANE_START, BIN_MULTIPLY, BIN_ROUND, IMAGE_CHECK, RANDOM_START, RANDOM_OFFSET,
    REQUEST, ANSWER, VERDICT, RECORD, NEXT
  } state_t;

  state_t state;

  // REGISTERS

  logic [1:0]  lanes_enabled;
  logic        random_mode;
  logic        random_decimated;
  logic [1:0]  tie_shift;
  logic [8:0]  point_count;
  logic [6:0]  mask_count;
  logic [31:0] settle_cycles;
  logic [31:0] timeout_cycles;
  logic [15:0] average;
  logic [10:0] bin_first, bin_last;
  logic [7:0]  result_point;
  logic        start_request, stop_request;
  logic        sweep_done, sweep_stopped, write_refused;
  logic [8:0]  point;
  logic [8:0]  points_done;
  logic [1:0][15:0] fails, invalids, last_bin;

  // Settings and tables stay as they were at the start while a sweep runs. Their writes are refused
  // then, and only COMMAND and RESULT_POINT are taken.
  logic locked, register_write, setting_address, setting_write, table_write, write_refusal;
  assign locked = busy;
  assign register_write = reg_sel && reg_we;
  assign setting_address = reg_addr == 6'h00 || (at_least(32'(reg_addr), 3) && !at_least(32'(reg_addr), 9));
  assign setting_write = register_write && !locked;
  assign table_write = (offset_sel || mask_sel) && reg_we && !locked;
  assign write_refusal = locked && ((register_write && setting_address) || ((offset_sel || mask_sel) && reg_we));

  // The stimulus, range and lane registers belong to the sweep while it runs, so the top drops
  // host writes to them. The check sits in front of the bus register, a cycle ahead of reg_sel.
  assign target_refused = locked && target_write;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      lanes_enabled <= 2'b11;
      random_mode <= 1'b0;
      random_decimated <= 1'b0;
      tie_shift <= '0;
      point_count <= '0;
      mask_count <= '0;
      settle_cycles <= '0;
      timeout_cycles <= 32'h0010_0000;
      average <= '0;
      bin_first <= 11'd1;
      bin_last <= 11'd1;
      result_point <= '0;
      start_request <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      start_request <= register_write && reg_addr == 6'h01 && reg_wdata[0];
      if (register_write && reg_addr == 6'h01 && reg_wdata[1]) stop_request <= 1'b1;
      else if (state == IDLE) stop_request <= 1'b0;
      if (register_write && reg_addr == 6'h10) result_point <= reg_wdata[7:0];
      if (setting_write)
        case (reg_addr)
          6'h00: begin
            lanes_enabled <= reg_wdata[1:0];
            random_mode <= reg_wdata[2];
            random_decimated <= reg_wdata[3];
            tie_shift <= reg_wdata[5:4];
          end
          6'h03: point_count <= reg_wdata[8:0];
          6'h04: mask_count <= reg_wdata[6:0];
          6'h05: settle_cycles <= reg_wdata;
          6'h06: timeout_cycles <= reg_wdata;
          6'h07: average <= reg_wdata[15:0];
          6'h08: begin
            bin_first <= reg_wdata[10:0];
            bin_last <= reg_wdata[26:16];
          end
          default: ;
        endcase
    end
  end

  logic [8:0] points_in_sweep;
  logic [6:0] breakpoints;
  assign points_in_sweep = point_count > 9'd256 ? 9'd256 : point_count;
  assign breakpoints = mask_count > 7'd64 ? 7'd64 : mask_count;

  // TABLES
  // The bus has the read ports first, so the sequencer issues a table read only in a cycle
  // without a table strobe.

  logic [31:0] offset_ram [512];
  logic [31:0] mask_ram [256];
  logic [31:0] offset_q, mask_q;
  logic [31:0] mask_word;                // mask_q one cycle later, off the block RAM output path
  logic [8:0]  offset_raddr;
  logic [7:0]  mask_raddr;
  logic [8:0]  sweep_offset_addr;
  logic [7:0]  sweep_mask_addr;
  logic        table_busy;
  logic        offset_read, mask_read, table_word_ok;

  assign table_busy = offset_sel || mask_sel;
  assign offset_raddr = offset_sel ? {table_addr[9:2], table_addr[0]} : sweep_offset_addr;
  assign mask_raddr = mask_sel ? table_addr[7:0] : sweep_mask_addr;

  always_ff @(posedge clk_proc) begin
    if (offset_sel && table_write && !table_addr[1]) offset_ram[{table_addr[9:2], table_addr[0]}] <= reg_wdata;
    offset_q <= offset_ram[offset_raddr];
  end

  always_ff @(posedge clk_proc) begin
    if (mask_sel && table_write && table_addr[1:0] != 2'd3 && table_addr[9:8] == 2'd0)
      mask_ram[table_addr[7:0]] <= reg_wdata;
    mask_q <= mask_ram[mask_raddr];
    mask_word <= mask_q;
  end

  always_ff @(posedge clk_proc) begin
    offset_read <= offset_sel && !reg_we;
    mask_read <= mask_sel && !reg_we;
    table_word_ok <= offset_sel ? !table_addr[1] : table_addr[1:0] != 2'd3 && table_addr[9:8] == 2'd0;
  end

  always_comb begin
    table_rdata = '0;
    if (offset_read && table_word_ok) table_rdata = offset_q;
    if (mask_read && table_word_ok) table_rdata = mask_q;
  end

  // RESULT MEMORY

  logic [31:0] result_ram [1024];
  logic        result_we;
  logic [9:0]  result_waddr;
  logic [31:0] result_wdata;
  logic [31:0] result_q;
  logic        window_read;
  logic [1:0]  window_offset;

  assign window_offset = 2'(reg_addr - 6'h11);

  always_ff @(posedge clk_proc) begin
    if (result_we) result_ram[result_waddr] <= result_wdata;
    result_q <= result_ram[{result_point, window_offset}];
  end

  // REGISTER READS

  logic [31:0] register_value;

  always_ff @(posedge clk_proc) begin
    window_read <= reg_sel && !reg_we && at_least(32'(reg_addr), 'h11) && !at_least(32'(reg_addr), 'h15);
    register_value <= '0;
    if (reg_sel && !reg_we)
      case (reg_addr)
        6'h00: register_value <= {26'd0, tie_shift, random_decimated, random_mode, lanes_enabled};
        6'h02: register_value <= {7'd0, point, 11'd0, write_refused, 1'b0, sweep_stopped, sweep_done, busy};
        6'h03: register_value <= {23'd0, point_count};
        6'h04: register_value <= {25'd0, mask_count};
        6'h05: register_value <= settle_cycles;
        6'h06: register_value <= timeout_cycles;
        6'h07: register_value <= {16'd0, average};
        6'h08: register_value <= {5'd0, bin_last, 5'd0, bin_first};
        6'h09: register_value <= {23'd0, points_done};
        6'h0A: register_value <= {fails[1], fails[0]};
        6'h0B: register_value <= {invalids[1], invalids[0]};
        6'h0C: register_value <= {last_bin[1], last_bin[0]};
        6'h10: register_value <= {24'd0, result_point};
        default: ;
      endcase
  end

  assign reg_rdata = window_read ? result_q : register_value;

  // WRITE PORT

  logic       write_request;
  logic [3:0] write_target;              // stimulus, range, lane 0, lane 1
  logic       write_issued;

  assign write_issued = write_request && !bus_active;
  assign wr_stimulus = write_issued && write_target[0];
  assign wr_range = write_issued && write_target[1];
  assign wr_lane = write_issued ? write_target[3:2] : 2'b00;

  // POINT TIMER AND LANE WAIT

  logic [31:0]      timer;                // counts down the settling time, then the lane wait
  logic [1:0]       listen_count;
  logic             listening;
  logic [1:0]       lane_based, lane_finished, lane_frames_ok, base_pending;
  logic [1:0]       lane_held, lane_done;
  logic [11:0]      bin_span;
  logic [8:0]       random_count, sweep_points;
  logic [8:0]       sweep_last;           // sweep_points minus one, registered
  logic             sweep_empty;
  logic [10:0]      random_bin;
  logic             random_out_of_range;
  logic [1:0][23:0] held_period;
  logic [1:0]       held_period_zero;
  logic [1:0][2:0]  base_count;
  logic [1:0][15:0] base_in, base_out;
  logic             wait_over;

  // acc_restart counts from the fourth cycle after the restart write
  assign listening = state == WAIT && listen_count == 2'd3;
  assign lane_done = random_mode ? lane_held : lane_finished;

  // random mode: bins BIN_FIRST to BIN_LAST, at most 256
  assign bin_span = {1'b0, bin_last} - {1'b0, bin_first};
  assign random_count = bin_span[11] ? 9'd0 : at_least(32'(bin_span[10:0]), 255) ? 9'd256 : 9'(bin_span[10:0]) + 9'd1;
  assign sweep_points = random_mode ? random_count : points_in_sweep;

  // The point count is registered off the settings, which keeps the bin span subtract out of the
  // sequencer's enables. The settings are locked from the cycle of start_request, and a setting write
  // comes at least one cycle before the start write, so the registered count is never stale when used.
  always_ff @(posedge clk_proc) begin
    sweep_empty <= sweep_points == 9'd0;
    sweep_last <= sweep_points - 9'd1;
  end

  assign random_out_of_range = random_bin == 11'd0 || at_least(32'(random_bin), (1 << BIN_BITS) + 1);
  assign wait_over = ((lane_done | ~lanes_enabled) == 2'b11) || timer == 32'd0;

  always_ff @(posedge clk_proc) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_proc || state == RESTART) begin
        lane_based[lane] <= 1'b0;
        lane_finished[lane] <= 1'b0;
        lane_frames_ok[lane] <= 1'b0;
        lane_held[lane] <= 1'b0;
        hold[lane] <= 1'b0;
        base_pending[lane] <= 1'b0;
        base_count[lane] <= '0;
      end else if (state == IDLE) begin
        hold[lane] <= 1'b0;
      end else if (listening && random_mode && lane_finished[lane] && !lane_held[lane]) begin
        // In random mode every bin must come from one result, so the lane's accumulators are held from
        // the fresh result on. The frames and the period are taken from the held result.
        hold[lane] <= 1'b1;
        if (hold[lane] && &hold_ack[lane]) begin
          lane_held[lane] <= 1'b1;
          lane_frames_ok[lane] <= average == 16'd0
                                  || (in_result_frames[lane] == average && out_result_frames[lane] == average);
          held_period[lane] <= period[lane];
          held_period_zero[lane] <= period[lane] == 24'd0;
        end
      end else if (listening && lanes_enabled[lane] && !lane_finished[lane]) begin
        if (acc_restart[lane]) begin
          base_pending[lane] <= 1'b1;
          base_count[lane] <= '0;
          lane_based[lane] <= 1'b0;
        end else if (base_pending[lane]) begin
          base_count[lane] <= base_count[lane] + 3'd1;
          if (base_count[lane] == BASE_LAST) begin
            base_pending[lane] <= 1'b0;
            lane_based[lane] <= 1'b1;
            base_in[lane] <= in_result_seq[lane];
            base_out[lane] <= out_result_seq[lane];
          end
        end else if (lane_based[lane] && in_result_seq[lane] != base_in[lane]
                     && out_result_seq[lane] != base_out[lane]) begin
          lane_finished[lane] <= 1'b1;
          lane_frames_ok[lane] <= average == 16'd0
                                  || (in_result_frames[lane] == average && out_result_frames[lane] == average);
        end
      end
    end

    // A sinusoidal point takes both periods in the last cycle of its lane wait.
    if (state == WAIT && wait_over && !random_mode) held_period <= period;
  end

  // ARITHMETIC
  // One shift-and-add multiplier serves 5 F period and |dL| t, and one restoring divider the
  // interpolation and the offset word of a random-mode bin. Both run a fixed number of steps.

  localparam int DIVIDE_BITS = 56;          // dividend bits in product[55:0]

  logic [34:0] multiplicand;
  logic [23:0] multiplier;
  logic [59:0] product;
  logic [36:0] partial;
  logic [5:0]  step, step_next;
  logic [31:0] remainder;
  logic [32:0] remainder_shifted;
  logic [31:0] divisor;
  logic [33:0] quotient;
  logic        quotient_overflow;
  logic        quotient_bit;
  logic [33:0] rounded;
  logic        dividing_bin;
  logic [5:0]  divide_last;

  // product bits leave at the bottom, so the adder is only as wide as the multiplicand
  assign partial = {1'b0, product[59:24]} + (multiplier[0] ? {2'b00, multiplicand} : 37'd0);
  assign step_next = 6'(ripple_increment(32'(step)));

  // The dividend leaves the top of product[55:0] one bit per step, so the remainder is only as wide as
  // the divisor. Steps beyond the 56 bits shift in zeros, which doubles the dividend once per step. One
  // step more than the quotient needs gives twice the quotient plus the rounding bit, so the quotient
  // rounded to nearest, halves up, is half of that plus one.
  assign remainder_shifted = {remainder, product[DIVIDE_BITS-1]};
  assign quotient_bit = remainder_shifted >= {1'b0, divisor};
  assign rounded = {1'b0, quotient[33:1]} + 34'(quotient[0]);

  // POINT DATA

  logic [31:0]        frequency;
  logic               entry_second;      // word 1 of the entry is next
  logic [15:0]        amplitude;
  logic               decimated;
  logic [2:0]         write_index;
  logic [6:0]         scan_index, scan_next;
  logic               found_low, found_high;
  logic [31:0]        low_offset, high_offset;
  logic [1:0]         limit_index;
  logic signed [15:0] limit_word [4];    // upper i, lower i, upper i+1, lower i+1
  logic               limit_is_lower;
  logic               checked;
  logic signed [15:0] upper_limit, lower_limit;
  logic signed [16:0] limit_step;
  logic               step_negative;

  assign scan_next = 7'(ripple_increment(32'(scan_index)));

  // LANE DATA

  logic               lane;
  logic [23:0]        lane_period;
  logic [39:0]        position;
  logic [23:0]        bin;
  logic [38:0]        dac_rate;
  logic [IMAGE_BITS-1:0] image;
  logic [3:0]         image_step;
  logic               image_seen;
  logic [9:0]         status;
  logic signed [15:0] magnitude, phase, margin;
  logic               record_word;

  // IMAGE PIPELINE
  // Sum, fold, difference and compare each take one register stage. Step 0 passes b itself through
  // the fold, and steps 1 to 4 the images, so the flag of the image of step j is ready at step j + 4.

  logic [IMAGE_BITS-1:0]        edge_mask;
  logic [IMAGE_BITS-1:0]        image_sum, image_folded, position_folded;
  logic signed [IMAGE_BITS:0]   fold_distance;
  logic [IMAGE_BITS:0]          distance_offset;   // within two bins when 0 to 2^18
  logic               image_near;

  // The edge rate E is a power of two and the value lies below it, so the value is above E/2 when
  // bit E/2 and any bit below it are set, and E minus the value is its negative within the mask.
  logic [IMAGE_BITS-1:0] half_mask;
  logic                  above_half;

  assign edge_mask = decimated ? (IMAGE_BITS'(1) << (FFT_LOG2N + 20)) - IMAGE_BITS'(1)
                               : (IMAGE_BITS'(1) << (FFT_LOG2N + 16)) - IMAGE_BITS'(1);
  assign half_mask = edge_mask >> 1;
  assign above_half = |(image_sum & ~half_mask & edge_mask) && |(image_sum & half_mask);

  // b, then the images D - b, D + b, 2D - b, 2D + b
  logic [IMAGE_BITS-1:0] image_base;

  always_comb begin
    case (image_step)
      4'd0: image_base = '0;
      4'd1, 4'd2: image_base = IMAGE_BITS'(dac_rate);
      default: image_base = IMAGE_BITS'({dac_rate, 1'b0});
    endcase
    if (image_step == 4'd1 || image_step == 4'd3) image = image_base - IMAGE_BITS'(position);
    else image = image_base + IMAGE_BITS'(position);
  end

  assign distance_offset = fold_distance + (IMAGE_BITS+1)'(1 << 17);

  always_ff @(posedge clk_proc) begin
    image_sum <= image;
    image_folded <= above_half ? -image_sum & edge_mask : image_sum & edge_mask;
    if (image_step == 4'd2) position_folded <= image_folded;
    fold_distance <= $signed({1'b0, image_folded}) - $signed({1'b0, position_folded});
    image_near <= distance_offset[IMAGE_BITS:18] == '0 || distance_offset == (IMAGE_BITS+1)'(1 << 18);
  end

  // margin against both limits
  logic signed [16:0] upper_room, lower_room, room;
  assign upper_room = 17'(upper_limit) - 17'(magnitude);
  assign lower_room = 17'(magnitude) - 17'(lower_limit);
  assign room = upper_room < lower_room ? upper_room : lower_room;

  // SEQUENCER

  assign busy = state != IDLE || start_request;
  assign sweep_offset_addr = {point[7:0], entry_second};
  assign sweep_mask_addr = state == SCAN_ADDR ? {scan_index[5:0], 2'd0}
                           : {limit_index[1] ? 6'(scan_next) : scan_index[5:0],
                              limit_index[0] ? 2'd2 : 2'd1};

  logic transfer_ok;
  assign transfer_ok = h_valid && !h_unpaired && !h_no_result;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      state <= IDLE;
      write_request <= 1'b0;
      write_target <= '0;
      req_valid <= 1'b0;
      result_we <= 1'b0;
      sweep_done <= 1'b0;
      sweep_stopped <= 1'b0;
      write_refused <= 1'b0;
      point <= '0;
      points_done <= '0;
      fails <= '0;
      invalids <= '0;
      last_bin <= '0;
      entry_second <= 1'b0;
      lane <= 1'b0;
    end else begin
      result_we <= 1'b0;
      case (state)
        IDLE:
          if (start_request) begin
            sweep_done <= 1'b0;
            sweep_stopped <= 1'b0;
            write_refused <= 1'b0;
            points_done <= '0;
            fails <= '0;
            invalids <= '0;
            point <= '0;
            entry_second <= 1'b0;
            lane <= 1'b0;
            random_bin <= bin_first;
            timer <= settle_cycles;
            if (sweep_empty) sweep_done <= 1'b1;
            else if (random_mode) state <= SETTLE;
            else state <= ENTRY_ADDR;
          end

        ENTRY_ADDR:
          if (!table_busy) state <= ENTRY_DATA;

        ENTRY_DATA:
          if (!entry_second) begin
            frequency <= offset_q;
            entry_second <= 1'b1;
            state <= ENTRY_ADDR;
          end else begin
            amplitude <= offset_q[15:0];
            decimated <= offset_q[16];
            entry_second <= 1'b0;
            write_index <= '0;
            state <= PROGRAM;
          end

        // stimulus and range writes, one at a time
        PROGRAM:
          if (!write_request) begin
            write_request <= 1'b1;
            case (write_index)
              3'd0: {write_target, wr_addr, wr_data} <= {4'b0001, 6'h01, frequency};
              3'd1: {write_target, wr_addr, wr_data} <= {4'b0001, 6'h02, 16'd0, amplitude};
              3'd2: {write_target, wr_addr, wr_data} <= {4'b0001, 6'h00, 32'd1};
              default: {write_target, wr_addr, wr_data} <= {4'b0010, 6'h00, 26'd0, tie_shift, 3'd0, decimated};
            endcase
          end else if (write_issued) begin
            write_request <= 1'b0;
            write_index <= write_index + 3'd1;
            if (write_index == 3'd3) begin
              timer <= settle_cycles;
              state <= SETTLE;
            end
          end

        SETTLE:
          if (stop_request) begin
            sweep_stopped <= 1'b1;
            state <= IDLE;
          end else if (timer == 32'd0) begin
            state <= RESTART;
            write_request <= lanes_enabled != 2'b00;
            {write_target, wr_addr, wr_data} <= {lanes_enabled, 2'b00, 6'h00, 32'd3};
          end else begin
            timer <= timer - 32'd1;
          end

        RESTART:
          if (write_issued || !write_request) begin
            write_request <= 1'b0;
            timer <= timeout_cycles;
            listen_count <= '0;
            state <= WAIT;
          end

        WAIT:
          if (stop_request) begin
            sweep_stopped <= 1'b1;
            state <= IDLE;
          end else if (wait_over) begin
            scan_index <= '0;
            found_low <= 1'b0;
            found_high <= 1'b0;
            checked <= 1'b0;
            upper_limit <= '0;
            lower_limit <= '0;
            if (random_mode) state <= RANDOM_START;
            else if (breakpoints == 7'd0) state <= LANE_START;
            else state <= SCAN_ADDR;
          end else begin
            timer <= timer - 32'd1;
            if (listen_count != 2'd3) listen_count <= listen_count + 2'd1;
          end

        // mask scan: stop at the first offset above F
        SCAN_ADDR:
          if (!table_busy) state <= SCAN_LATCH;

        SCAN_LATCH: state <= SCAN_DATA;

        SCAN_DATA:
          if (mask_word > frequency) begin
            found_high <= 1'b1;
            high_offset <= mask_word;
            limit_index <= '0;
            scan_index <= 7'(ripple_difference(32'(scan_index), 1));
            if (found_low) state <= LIMIT_ADDR;
            else state <= LIMITS_READY;
          end else begin
            found_low <= 1'b1;
            low_offset <= mask_word;
            if (scan_next == breakpoints) begin
              limit_index <= '0;
              if (mask_word == frequency) state <= LIMIT_ADDR;
              else state <= LIMITS_READY;
            end else begin
              scan_index <= scan_next;
              state <= SCAN_ADDR;
            end
          end

        // limit words of the segment
        LIMIT_ADDR:
          if (!table_busy) state <= LIMIT_DATA;

        LIMIT_DATA: begin
          limit_word[limit_index] <= mask_q[15:0];
          limit_index <= limit_index + 2'd1;
          if (limit_index == 2'd3 || (!found_high && limit_index == 2'd1)) begin
            limit_is_lower <= 1'b0;
            checked <= 1'b1;
            if (found_high) state <= INTERPOLATE;
            else state <= LIMIT_DONE;
          end else begin
            state <= LIMIT_ADDR;
          end
        end

        INTERPOLATE: begin
          limit_step <= limit_is_lower ? 17'(limit_word[3]) - 17'(limit_word[1])
                                       : 17'(limit_word[2]) - 17'(limit_word[0]);
          state <= MULTIPLY;
          step <= '0;
          product <= '0;
          multiplicand <= 35'(frequency - low_offset);
          multiplier <= '0;
        end

        MULTIPLY: begin
          if (step == 6'd0) begin
            step_negative <= limit_step[16];
            multiplier <= {8'd0, limit_step[16] ? 16'(-limit_step) : limit_step[15:0]};
            step <= 6'd1;
          end else begin
            product <= {partial, product[23:1]};
            multiplier <= multiplier >> 1;
            step <= step_next;
            if (step == 6'd24) begin
              divisor <= high_offset - low_offset;
              dividing_bin <= 1'b0;
              divide_last <= 6'(DIVIDE_BITS + 1);
              state <= DIVIDE;
              step <= '0;
            end
          end
        end

        DIVIDE: begin
          if (step == 6'd0) begin
            remainder <= '0;
            quotient <= '0;
            quotient_overflow <= 1'b0;
            step <= 6'd1;
          end else begin
            remainder <= quotient_bit ? 32'(remainder_shifted - {1'b0, divisor}) : remainder_shifted[31:0];
            quotient <= {quotient[32:0], quotient_bit};
            if (quotient[33]) quotient_overflow <= 1'b1;
            product <= product << 1;
            step <= step_next;
            if (step == divide_last) state <= DIVIDE_ROUND;
          end
        end

        DIVIDE_ROUND: begin
          quotient <= rounded;
          if (rounded[33:32] != 2'd0) quotient_overflow <= 1'b1;
          if (dividing_bin) state <= RANDOM_OFFSET;
          else state <= LIMIT_DONE;
        end

        LIMIT_DONE:
          if (!found_high) begin
            upper_limit <= limit_word[0];
            lower_limit <= limit_word[1];
            state <= LIMITS_READY;
          end else if (!limit_is_lower) begin
            upper_limit <= limit_word[0] + (step_negative ? -quotient[15:0] : quotient[15:0]);
            limit_is_lower <= 1'b1;
            state <= INTERPOLATE;
          end else begin
            lower_limit <= limit_word[1] + (step_negative ? -quotient[15:0] : quotient[15:0]);
            state <= LIMITS_READY;
          end

        LIMITS_READY:
          if (random_mode) begin
            req_valid <= 1'b1;
            state <= REQUEST;
          end else begin
            state <= LANE_START;
          end

        // per lane: bin, image flag, transfer, verdict, record
        LANE_START: begin
          status <= '0;
          magnitude <= '0;
          phase <= '0;
          margin <= '0;
          record_word <= 1'b0;
          lane_period <= held_period[lane];
          if (!lanes_enabled[lane]) begin
            status[DISABLED] <= 1'b1;
            state <= RECORD;
          end else begin
            status[DECIMATED] <= decimated;
            status[TIMEOUT] <= !lane_finished[lane];
            status[FRAMES] <= lane_finished[lane] && !lane_frames_ok[lane];
            multiplicand <= 35'({frequency, 2'b00}) + 35'(frequency);
            multiplier <= held_period[lane];
            product <= '0;
            step <= '0;
            state <= BIN_MULTIPLY;
          end
        end

        BIN_MULTIPLY: begin
          product <= {partial, product[23:1]};
          multiplier <= multiplier >> 1;
          step <= step_next;
          if (step == 6'd23) state <= BIN_ROUND;
        end

        BIN_ROUND: begin
          position <= decimated ? 40'(product >> (36 - FFT_LOG2N)) : 40'(product >> (40 - FFT_LOG2N));
          dac_rate <= (39'({lane_period, 2'b00}) + 39'(lane_period)) << (decimated ? FFT_LOG2N - 4 : FFT_LOG2N - 8);
          image_step <= '0;
          image_seen <= 1'b0;
          state <= IMAGE_CHECK;
        end

        IMAGE_CHECK: begin
          if (image_step == 4'd0) bin <= 24'((position + 40'd32768) >> 16);
          if (image_step >= 4'd5 && image_near) image_seen <= 1'b1;
          image_step <= image_step + 4'd1;
          if (image_step == 4'd8) begin
            status[IMAGE] <= image_seen || image_near;
            last_bin[lane] <= bin[15:0];
            if (bin == 24'd0 || at_least(32'(bin), (1 << BIN_BITS) + 1)) begin
              status[BIN_RANGE] <= 1'b1;
              state <= RECORD;
            end else if (status[TIMEOUT] || status[FRAMES]) begin
              state <= RECORD;
            end else begin
              req_valid <= 1'b1;
              state <= REQUEST;
            end
          end
        end

        // random mode, per lane and bin: offset word F_k of the bin, then the limits at F_k
        RANDOM_START: begin
          status <= '0;
          magnitude <= '0;
          phase <= '0;
          margin <= '0;
          record_word <= 1'b0;
          checked <= 1'b0;
          upper_limit <= '0;
          lower_limit <= '0;
          bin <= 24'(random_bin);
          if (!lanes_enabled[lane]) begin
            status[DISABLED] <= 1'b1;
            state <= RECORD;
          end else begin
            last_bin[lane] <= 16'(random_bin);
            status[DECIMATED] <= random_decimated;
            status[TIMEOUT] <= !lane_held[lane];
            status[FRAMES] <= lane_held[lane] && !lane_frames_ok[lane];
            status[BIN_RANGE] <= random_out_of_range;
            if (!lane_held[lane] || !lane_frames_ok[lane] || random_out_of_range) begin
              state <= RECORD;
            end else if (held_period_zero[lane]) begin
              req_valid <= 1'b1;
              state <= REQUEST;
            end else begin
              // The rounded quotient is k 2^56 / (5 period M). The dividend k 2^(52 - log2 N) serves the
              // decimated range, and four more steps multiply it by 16 for the full range.
              product <= 60'(random_bin) << (52 - FFT_LOG2N);
              divisor <= 32'({held_period[lane], 2'b00}) + 32'(held_period[lane]);
              dividing_bin <= 1'b1;
              divide_last <= random_decimated ? 6'(DIVIDE_BITS + 1) : 6'(DIVIDE_BITS + 5);
              step <= '0;
              state <= DIVIDE;
            end
          end
        end

        RANDOM_OFFSET: begin
          scan_index <= '0;
          found_low <= 1'b0;
          found_high <= 1'b0;
          frequency <= quotient[31:0];
          if (quotient_overflow || breakpoints == 7'd0) begin
            req_valid <= 1'b1;
            state <= REQUEST;
          end else begin
            state <= SCAN_ADDR;
          end
        end

        REQUEST:
          if (req_ready) begin
            req_valid <= 1'b0;
            state <= ANSWER;
          end

        ANSWER:
          if (done) begin
            magnitude <= h_magnitude;
            phase <= h_phase;
            if (!transfer_ok) begin
              status[TRANSFER] <= 1'b1;
              state <= RECORD;
            end else begin
              status[VALID] <= 1'b1;
              state <= VERDICT;
            end
          end

        VERDICT: begin
          if (checked) begin
            status[CHECKED] <= 1'b1;
            margin <= room > 17'sd32767 ? 16'sd32767 : room < -17'sd32768 ? -16'sd32768 : room[15:0];
            status[PASS] <= !room[16];
          end
          state <= RECORD;
        end

        RECORD: begin
          result_we <= 1'b1;
          result_waddr <= {point[7:0], lane, record_word};
          result_wdata <= record_word ? {6'd0, status, margin} : {phase, magnitude};
          record_word <= !record_word;
          if (record_word) begin
            if (!status[DISABLED] && !status[VALID]) invalids[lane] <= invalids[lane] + 16'd1;
            if (status[VALID] && status[CHECKED] && !status[PASS]) fails[lane] <= fails[lane] + 16'd1;
            if (lane) begin
              lane <= 1'b0;
              state <= NEXT;
            end else begin
              lane <= 1'b1;
              if (random_mode) state <= RANDOM_START;
              else state <= LANE_START;
            end
          end
        end

        NEXT: begin
          points_done <= points_done + 9'd1;
          if (point == sweep_last) begin
            sweep_done <= 1'b1;
            state <= IDLE;
          end else if (stop_request) begin
            sweep_stopped <= 1'b1;
            state <= IDLE;
          end else begin
            point <= point + 9'd1;
            random_bin <= random_bin + 11'd1;
            if (random_mode) state <= RANDOM_START;
            else state <= ENTRY_ADDR;
          end
        end

        default: state <= IDLE;
      endcase

      if (write_refusal || target_refused) write_refused <= 1'b1;
    end
  end

  assign req_lane = lane;
  assign req_bin = bin[BIN_BITS-1:0];

endmodule
