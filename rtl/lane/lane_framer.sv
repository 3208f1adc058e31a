// Pairs the frames of the two channels of a lane and decides, once per pair, whether both are kept.
module lane_framer #(
  parameter int FFT_LOG2N = 12
) (
  input  logic                   clk_proc,
  input  logic                   rst_proc,

  // RECORDS, INDEX 0 = CHANNEL A, 1 = CHANNEL B
  input  logic [1:0]             z_valid,
  input  logic [1:0][15:0]       z_tie,
  input  logic [1:0][15:0]       z_ref,
  input  logic [1:0]             z_ok,
  input  logic [1:0][15:0]       z_time,
  input  logic                   restart_event,

  // MONITOR
  output logic                   monitor_arm,
  output logic                   monitor_disarm,
  output logic [15:0]            monitor_start,
  output logic [31:0]            monitor_limit,
  input  logic                   monitor_valid,
  input  logic                   monitor_flag,
  input  logic [31:0]            monitor_difference,

  // FFT INPUT
  output logic [1:0]             fft_in_valid,
  output logic [1:0]             fft_in_first,
  output logic [1:0][7:0]        fft_in_tag,
  output logic [1:0][15:0]       fft_in_re,
  output logic [1:0][15:0]       fft_in_im,

  // KEEP DECISIONS
  output logic                   keep_valid,
  output logic [7:0]             keep_tag,
  output logic                   keep,
  output logic                   acc_restart,

  // REGISTERS
  input  logic                   reg_sel,
  input  logic                   reg_we,
  input  logic [5:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata
);

  localparam int SIZE = 1 << FFT_LOG2N;
  localparam int COUNT_WIDTH = FFT_LOG2N + 1;
  localparam int PAD_WIDTH = FFT_LOG2N + 2;
  localparam logic [COUNT_WIDTH-1:0] LAST = COUNT_WIDTH'(SIZE - 1);
  localparam int GAP_ABORT_MINIMUM = 4 * SIZE + 256;
  localparam int TIE_BITS = 11;                   // TIE range of the FFT engine, +-1024 LSB

  // The start comparison is modular on 16 bits, so the gap after an abort must stay below 2^15.
  if (GAP_ABORT_MINIMUM >= 1 << 15) begin : check_size
    $error("lane_framer: FFT_LOG2N must be 12 or less");
  end

  typedef enum logic [1:0] {
    UNREADY = 2'd0,
    READY = 2'd1,
    ARMED = 2'd2,
    RUNNING = 2'd3
  } channel_state_t;

  // SETTINGS
  logic        enable, host_restart, clear_counters;
  logic [15:0] gap, gap_abort;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      enable <= 1'b1;
      gap <= 16'd128;
      gap_abort <= 16'(GAP_ABORT_MINIMUM);
      monitor_limit <= 32'd24000;
      host_restart <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      host_restart <= 1'b0;
      clear_counters <= 1'b0;
      if (reg_sel && reg_we) begin
        case (reg_addr)
          6'h00: begin
            enable <= reg_wdata[0];
            host_restart <= reg_wdata[1];
            clear_counters <= reg_wdata[2];
          end
          6'h01: gap <= reg_wdata[15:0];
          // A shorter gap lets every later frame start while padding is left, and the padding then piles up.
          6'h02: gap_abort <= reg_wdata[15:0] < 16'(GAP_ABORT_MINIMUM) ? 16'(GAP_ABORT_MINIMUM) : reg_wdata[15:0];
          6'h03: monitor_limit <= reg_wdata;
          default: ;
        endcase
      end
    end
  end

  // STATE
  channel_state_t [1:0]        state;
  logic [1:0][COUNT_WIDTH-1:0] count;
  logic [1:0][15:0]            ready_time;
  logic [1:0]                  done;
  logic                        last_ready;   // channel that became ready last
  logic                        decided, aborted, restart_pending;
  logic                        start_valid, arm_abort_gap, arm_delayed;
  logic [15:0]                 start;
  logic [7:0]                  tag, pair_tag;

  // NEXT STATE
  channel_state_t [1:0]        state_next;
  logic [1:0][COUNT_WIDTH-1:0] count_next;
  logic [1:0][15:0]            ready_time_next;
  logic [1:0]                  done_next, became_ready, abort, take, collision;
  logic                        last_ready_next, decided_next, aborted_next, restart_pending_next;
  logic                        restart, arm, decide, decide_keep;
  logic [1:0]                  decide_reason;  // 0 kept or flagged, 1 lost, 2 restarted
  logic [1:0]                  after_start;
  logic signed [15:0]          distance;
  logic [15:0]                 base;
  logic [1:0][PAD_WIDTH-1:0]   pad_left;

  assign restart = restart_event || host_restart;

  always_comb begin
    for (int c = 0; c < 2; c++) after_start[c] = !(z_time[c] - start >= 16'h8000);
  end

  always_comb begin
    state_next = state;
    count_next = count;
    ready_time_next = ready_time;
    done_next = done;
    became_ready = '0;
    abort = '0;
    take = '0;
    collision = '0;
    decided_next = decided;
    aborted_next = aborted;
    restart_pending_next = restart_pending;
    decide = 1'b0;
    decide_keep = 1'b0;
    decide_reason = 2'd0;

    if (restart) begin
      // RESTART
      if (!decided) begin
        decide = 1'b1;
        decide_reason = 2'd2;
      end
      for (int c = 0; c < 2; c++) begin
        state_next[c] = UNREADY;
        done_next[c] = 1'b1;
      end
      decided_next = 1'b1;
      aborted_next = 1'b1;
      restart_pending_next = 1'b1;
    end else begin
      // RECORDS
      for (int c = 0; c < 2; c++) begin
        if (z_valid[c]) begin
          case (state[c])
            UNREADY: begin
              if (z_ok[c]) begin
                state_next[c] = READY;
                ready_time_next[c] = z_time[c];
                became_ready[c] = 1'b1;
              end
            end
            READY: begin
              if (!z_ok[c]) state_next[c] = UNREADY;
            end
            ARMED: begin
              if (!z_ok[c]) begin
                abort[c] = 1'b1;
              end else if (start_valid && after_start[c]) begin
                if (pad_left[c] != '0) begin
                  collision[c] = 1'b1;
                  abort[c] = 1'b1;
                end else begin
                  take[c] = 1'b1;
                  count_next[c] = COUNT_WIDTH'(1);
                  state_next[c] = RUNNING;
                end
              end
            end
            RUNNING: begin
              if (!z_ok[c]) begin
                abort[c] = 1'b1;
              end else begin
                take[c] = 1'b1;
                count_next[c] = count[c] + 1'b1;
                if (count[c] == LAST) begin
                  state_next[c] = READY;
                  ready_time_next[c] = z_time[c];
                  became_ready[c] = 1'b1;
                  done_next[c] = 1'b1;
                end
              end
            end
            default: ;
          endcase
          if (abort[c]) begin
            state_next[c] = UNREADY;
            done_next[c] = 1'b1;
            aborted_next = 1'b1;
          end
        end
      end

      // PAIR DECISION
      if (|abort && !decided) begin
        decide = 1'b1;
        decide_reason = 2'd1;
        decided_next = 1'b1;
      end else if (!decided && &done_next && monitor_valid) begin
        decide = 1'b1;
        decide_keep = !monitor_flag;
        decided_next = 1'b1;
      end
      if (decide) restart_pending_next = 1'b0;
    end
  end

  // ARM
  // An armed channel never becomes ready in the same cycle, and neither does one that aborts. The arm test
  // therefore looks only at the ready, unready and running cases, which keeps the start comparison and the
  // abort decision out of it. In a cycle that arms, aborted_next equals aborted for the same reason.
  logic [1:0] ready_next, finishing;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      finishing[c] = state[c] == RUNNING && z_valid[c] && z_ok[c] && count[c] == LAST;
      case (state[c])
        UNREADY: ready_next[c] = z_valid[c] && z_ok[c];
        READY: ready_next[c] = !z_valid[c] || z_ok[c];
        RUNNING: ready_next[c] = finishing[c];
        default: ready_next[c] = 1'b0;
      endcase
    end

    if (became_ready[1]) last_ready_next = 1'b1;
    else if (became_ready[0]) last_ready_next = 1'b0;
    else last_ready_next = last_ready;

    arm = enable && !restart && &ready_next && (decided || (&(done | finishing) && monitor_valid));
  end

  // The start index is formed in the cycle after the arm, from the ready times that no longer change then. No
  // record of that cycle can be at or after the start, so the armed channels just skip the comparison.
  always_comb begin
    distance = $signed(ready_time[1] - ready_time[0]);
    if (distance < 16'sd16384 && distance > -16'sd16384) base = distance[15] ? ready_time[0] : ready_time[1];
    else base = ready_time[last_ready];
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      state <= '{UNREADY, UNREADY};
      done <= '1;
      decided <= 1'b1;
      aborted <= 1'b0;
      restart_pending <= 1'b0;
      last_ready <= 1'b0;
      tag <= '0;
      pair_tag <= '0;
      monitor_arm <= 1'b0;
      monitor_disarm <= 1'b0;
      start_valid <= 1'b0;
      arm_abort_gap <= 1'b0;
      arm_delayed <= 1'b0;
      start <= '0;
    end else begin
      count <= count_next;
      ready_time <= ready_time_next;
      last_ready <= last_ready_next;
      restart_pending <= restart_pending_next;
      monitor_arm <= arm_delayed;
      monitor_disarm <= restart;
      if (arm_delayed) start_valid <= 1'b1;
      arm_delayed <= arm;
      if (arm_delayed) start <= base + (arm_abort_gap ? gap_abort : gap);
      if (arm) begin
        state <= '{ARMED, ARMED};
        count <= '0;
        done <= '0;
        decided <= 1'b0;
        aborted <= 1'b0;
        arm_abort_gap <= aborted;
        start_valid <= 1'b0;
        pair_tag <= tag;
        tag <= tag + 1'b1;
      end else begin
        state <= state_next;
        done <= done_next;
        decided <= decided_next;
        aborted <= aborted_next;
      end
    end
  end

  assign monitor_start = start;

  // RANGE OF THE TRANSFORM
  // A pair with a TIE word that the engine would clip is dropped at its decision. The hit of a taken record is
  // registered and gathered in the cycle after, which keeps it off the start comparison. The last record of a
  // frame is checked directly, because the decision can fall in the cycle that takes it.
  logic [1:0] outside;
  logic       range_hit, range_seen, range_pair;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic beyond_range(input logic [15:0] word);
    return word[15:TIE_BITS-1] != {(17 - TIE_BITS){word[15]}};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int c = 0; c < 2; c++) outside[c] = beyond_range(z_tie[c]);
    range_pair = range_seen || range_hit || |(finishing & outside);
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      range_hit <= 1'b0;
      range_seen <= 1'b0;
    end else begin
      range_hit <= |(take & outside);
      range_seen <= !arm_delayed && (range_seen || range_hit);
    end
  end

  // KEEP OUTPUT
  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      keep_valid <= 1'b0;
      keep_tag <= '0;
      keep <= 1'b0;
      acc_restart <= 1'b0;
    end else begin
      keep_valid <= decide;
      keep_tag <= pair_tag;
      keep <= decide_keep && !range_pair;
      acc_restart <= decide && restart_pending;
    end
  end

  // FFT INPUT
  logic [1:0][FFT_LOG2N-1:0] out_count;
  logic [1:0][7:0]           out_tag;
  logic [1:0]                emit_pad;

  // Padding leaves a free cycle after every sample because the FFT input FIFO drains one sample in two cycles.
  // No record is taken while padding is left, so the padding runs at exactly that rate.
  // A start collision pads exactly SIZE, and an armed channel takes a record only when no padding is left.
  // The padding count is therefore formed without the start comparison, which only selects between two sums.
  // Each sum is pad_left + (pad - 1) + !emit_pad on one carry chain, and SIZE - 1 - count is the inverted
  // low bits of count below two copies of its top bit.
  logic [1:0]                  take_running, pad_abort;
  logic [1:0][COUNT_WIDTH-1:0] pad_count;
  logic [1:0][PAD_WIDTH-1:0]   pad_less_one, pad_collision, pad_other;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [PAD_WIDTH-1:0] pad_sum(input logic [PAD_WIDTH-1:0] left,
                                                   input logic [PAD_WIDTH-1:0] addend, input logic carry);
    logic [PAD_WIDTH:0] sum;
    sum = {left, 1'b1} + {addend, carry};
    return sum[PAD_WIDTH:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [PAD_WIDTH-1:0] less_one(input logic [COUNT_WIDTH-1:0] value);
    return {value[COUNT_WIDTH-1], value[COUNT_WIDTH-1], ~value[COUNT_WIDTH-2:0]};
  endfunction

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      take_running[c] = !restart && z_valid[c] && z_ok[c] && state[c] == RUNNING;
      emit_pad[c] = !take_running[c] && !fft_in_valid[c] && pad_left[c] != '0;
      pad_abort[c] = (state[c] == ARMED || state[c] == RUNNING) && (restart || (z_valid[c] && !z_ok[c]));
      pad_count[c] = (restart || state[c] == RUNNING) ? count[c] : '0;
      pad_less_one[c] = less_one(pad_count[c]);
      pad_collision[c] = pad_sum(pad_left[c], PAD_WIDTH'(SIZE - 1), !emit_pad[c]);
      pad_other[c] = pad_sum(pad_left[c], pad_abort[c] ? pad_less_one[c] : '1, !emit_pad[c]);
    end
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      pad_left <= '0;
      out_count <= '0;
      out_tag <= '0;
      fft_in_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        pad_left[c] <= collision[c] ? pad_collision[c] : pad_other[c];
        fft_in_valid[c] <= take[c] || emit_pad[c];
        if (take[c] || emit_pad[c]) begin
          out_count[c] <= out_count[c] + 1'b1;
          if (&out_count[c]) out_tag[c] <= out_tag[c] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_proc) begin
    for (int c = 0; c < 2; c++) begin
      fft_in_first[c] <= out_count[c] == '0;
      fft_in_tag[c] <= out_tag[c];
      fft_in_re[c] <= take[c] ? z_tie[c] : '0;
      fft_in_im[c] <= take[c] ? z_ref[c] : '0;
    end
  end

  // STATUS
  // The counter enables repeat the pair decision with the start comparison in the last gate, which keeps it
  // off the 32 enables of each counter.
  logic [31:0] pairs_armed, pairs_kept, pairs_lost, pairs_flagged, pairs_restarted;
  logic        collision_seen, range_dropped;
  logic        count_lost, count_finished, count_range, abort_plain, collision_armed;

  always_comb begin
    abort_plain = 1'b0;
    collision_armed = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (z_valid[c] && !z_ok[c] && (state[c] == ARMED || state[c] == RUNNING)) abort_plain = 1'b1;
      if (z_valid[c] && z_ok[c] && state[c] == ARMED && start_valid && pad_left[c] != '0 && after_start[c])
        collision_armed = 1'b1;
    end
    count_lost = !restart && !decided && (abort_plain || collision_armed);
    count_finished = !restart && !decided && !abort_plain && &(done | finishing) && monitor_valid
                     && !collision_armed;
    count_range = count_finished && !monitor_flag && range_pair;
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc || clear_counters) begin
      pairs_armed <= '0;
      pairs_kept <= '0;
      pairs_lost <= '0;
      pairs_flagged <= '0;
      pairs_restarted <= '0;
      collision_seen <= 1'b0;
      range_dropped <= 1'b0;
    end else begin
      if (arm) pairs_armed <= pairs_armed + 1'b1;
      if (count_lost || count_range) pairs_lost <= pairs_lost + 1'b1;
      if (decide && decide_reason == 2'd2) pairs_restarted <= pairs_restarted + 1'b1;
      if (count_finished && !monitor_flag && !range_pair) pairs_kept <= pairs_kept + 1'b1;
      if (count_finished && monitor_flag) pairs_flagged <= pairs_flagged + 1'b1;
      if (count_range) range_dropped <= 1'b1;
      if (|collision) collision_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_proc) begin
    reg_rdata <= '0;
    if (reg_sel && !reg_we) begin
      case (reg_addr)
        6'h00: reg_rdata <= {31'd0, enable};
        6'h01: reg_rdata <= {16'd0, gap};
        6'h02: reg_rdata <= {16'd0, gap_abort};
        6'h03: reg_rdata <= monitor_limit;
        6'h08: reg_rdata <= {16'd0, tag, range_dropped, collision_seen, restart_pending, !decided, state[1],
                             state[0]};
        6'h09: reg_rdata <= pairs_armed;
        6'h0A: reg_rdata <= pairs_kept;
        6'h0B: reg_rdata <= pairs_lost;
        6'h0C: reg_rdata <= pairs_flagged;
        6'h0D: reg_rdata <= pairs_restarted;
        6'h0E: reg_rdata <= monitor_difference;
        6'h0F: reg_rdata <= {16'd0, start};
        default: ;
      endcase
    end
  end

endmodule
