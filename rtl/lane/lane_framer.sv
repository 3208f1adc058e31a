// Pairs the frames of the two channels of a lane and decides, once per pair, whether both are kept.
module lane_framer
  import jta_pkg::TIE_BITS;
#(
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
  localparam logic [FFT_LOG2N-1:0] BEFORE_LAST = FFT_LOG2N'(SIZE - 2);
  localparam int GAP_ABORT_MINIMUM = 4 * SIZE + 256;
  localparam logic [7:0] HOLD = 8'd128;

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
          // A shorter gap lets the next frame start while padding is left, and that pair is then lost.
          6'h02: gap_abort <= reg_wdata[15:0] < 16'(GAP_ABORT_MINIMUM) ? 16'(GAP_ABORT_MINIMUM) : reg_wdata[15:0];
          6'h03: monitor_limit <= reg_wdata;
          default: ;
        endcase
      end
    end
  end

  // INPUT STAGE
  // Records, restarts and the monitor result are registered on entry, and the start comparison is made on the
  // way in. The comparison then runs between flip-flops, and everything below works one cycle behind the ports.
  logic [1:0]       in_valid, in_ok, in_ok_after_hold, in_reached;
  logic [1:0][15:0] in_tie, in_ref, in_time;
  logic             restart, result_valid, result_flag;
  logic             start_valid;
  logic [15:0]      start;
  logic [7:0]       hold_count;
  logic             hold_next;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      in_valid <= '0;
      restart <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      in_valid <= z_valid;
      restart <= restart_event || host_restart;
      result_valid <= monitor_valid;
    end
    in_ok <= z_ok;
    in_ok_after_hold <= z_ok & ~{2{hold_next}};
    in_tie <= z_tie;
    in_ref <= z_ref;
    in_time <= z_time;
    result_flag <= monitor_flag;
    for (int c = 0; c < 2; c++) in_reached[c] <= start_valid && z_time[c] - start < 16'h8000;
  end

  // RESTART HOLD
  // A record that arrives within HOLD cycles of a restart makes no channel ready, because records from before
  // the restart are still on their way from the capture stream with z_ok high. hold_next is the hold as it
  // stands in the next cycle, so the input stage can register z_ok with the hold applied.
  assign hold_next = restart || hold_count > 8'd1;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) hold_count <= '0;
    else if (restart) hold_count <= HOLD;
    else if (hold_count != '0) hold_count <= hold_count - 1'b1;
  end

  // STATE
  channel_state_t [1:0]        state;
  logic [1:0][FFT_LOG2N-1:0]   count;
  logic [1:0]                  at_last;      // count is N - 1
  logic [1:0][15:0]            ready_time;
  logic [1:0]                  done;
  logic                        last_ready;   // channel that became ready last
  logic                        decided, aborted, restart_pending;
  logic                        arm_abort_gap, arm_delayed, arm_summed, arm_late;
  logic [7:0]                  tag, pair_tag;
  logic [1:0][FFT_LOG2N-1:0]   pad_left;

  // NEXT STATE
  channel_state_t [1:0]        state_next;
  logic [1:0][15:0]            ready_time_next;
  logic [1:0]                  done_next, became_ready, abort, take, collision, reached;
  logic                        last_ready_next, decided_next, aborted_next, restart_pending_next;
  logic                        arm, decide, decide_keep, decide_complete;
  logic [1:0]                  decide_reason;  // 0 kept or flagged, 1 lost, 2 restarted
  logic signed [15:0]          distance;
  logic [15:0]                 base, base_held;

  // Records of the first three cycles from the arm were compared with a start index that is old or not yet
  // written. start_valid is low for each of them when it reaches this stage.
  assign reached = {2{start_valid}} & in_reached;

  always_comb begin
    state_next = state;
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
    decide_complete = 1'b0;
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
        if (in_valid[c]) begin
          case (state[c])
            UNREADY: begin
              if (in_ok_after_hold[c]) begin
                state_next[c] = READY;
                ready_time_next[c] = in_time[c];
                became_ready[c] = 1'b1;
              end
            end
            READY: begin
              if (!in_ok[c]) state_next[c] = UNREADY;
            end
            ARMED: begin
              if (!in_ok[c]) begin
                abort[c] = 1'b1;
              end else if (reached[c]) begin
                if (pad_left[c] != '0) begin
                  collision[c] = 1'b1;
                  abort[c] = 1'b1;
                end else begin
                  take[c] = 1'b1;
                  state_next[c] = RUNNING;
                end
              end
            end
            RUNNING: begin
              if (!in_ok[c]) begin
                abort[c] = 1'b1;
              end else begin
                take[c] = 1'b1;
                if (at_last[c]) begin
                  state_next[c] = READY;
                  ready_time_next[c] = in_time[c];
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
      end else if (!decided && &done_next && result_valid) begin
        decide = 1'b1;
        decide_keep = !result_flag;
        decide_complete = 1'b1;
        decided_next = 1'b1;
      end

      // Only a pair whose frames both ran to their end carries acc_restart. An aborted pair can be decided
      // while frames from before the restart are still in the FFT.
      if (decide_complete) restart_pending_next = 1'b0;
    end
  end

  // ARM
  // An armed channel never becomes ready in the same cycle, and neither does one that aborts. The arm test
  // therefore looks only at the ready, unready and running cases, which keeps the start comparison and the
  // abort decision out of it. In a cycle that arms, aborted_next equals aborted for the same reason.
  logic [1:0] ready_next, finishing;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      finishing[c] = state[c] == RUNNING && in_valid[c] && in_ok[c] && at_last[c];
      case (state[c])
        UNREADY: ready_next[c] = in_valid[c] && in_ok_after_hold[c];
        READY: ready_next[c] = !in_valid[c] || in_ok[c];
        RUNNING: ready_next[c] = finishing[c];
        default: ready_next[c] = 1'b0;
      endcase
    end

    if (became_ready[1]) last_ready_next = 1'b1;
    else if (became_ready[0]) last_ready_next = 1'b0;
    else last_ready_next = last_ready;

    arm = enable && !restart && &ready_next && (decided || (&(done | finishing) && result_valid));
  end

  // The start index is formed in the two cycles after the arm, from the ready times that no longer change then.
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
      arm_summed <= 1'b0;
      arm_late <= 1'b0;
      start <= '0;
    end else begin
      ready_time <= ready_time_next;
      last_ready <= last_ready_next;
      restart_pending <= restart_pending_next;
      arm_delayed <= arm;
      arm_summed <= arm_delayed && !restart;
      arm_late <= arm_summed && !restart;
      monitor_arm <= arm_late;
      monitor_disarm <= restart;
      if (arm_summed) begin
        start_valid <= 1'b1;
        start <= base_held + (arm_abort_gap ? gap_abort : gap);
      end
      if (arm) begin
        state <= '{ARMED, ARMED};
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

  // The monitor and the capture take a copy one cycle later, so the compare keeps its own start register
  // beside the records. An arm that a restart overtakes never reaches the monitor.
  always_ff @(posedge clk_proc) begin
    base_held <= base;
    monitor_start <= start;
  end

  // SAMPLE COUNT
  always_ff @(posedge clk_proc) begin
    for (int c = 0; c < 2; c++) begin
      if (take[c]) begin
        count[c] <= state[c] == ARMED ? FFT_LOG2N'(1) : count[c] + 1'b1;
        at_last[c] <= state[c] == RUNNING && count[c] == BEFORE_LAST;
      end
    end
  end

  // RANGE OF THE TRANSFORM
  // A pair with a TIE word that the engine would clip is dropped at its decision. The hit of a taken record is
  // registered and gathered in the cycle after, which keeps it off the take decision. The last record of a
  // frame is checked directly, because the decision can fall in the cycle that takes it.
  logic [1:0] outside;
  logic       range_hit, range_seen, range_pair;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic beyond_range(input logic [15:0] word);
    return word[15:TIE_BITS-1] != {(17 - TIE_BITS){word[15]}};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int c = 0; c < 2; c++) outside[c] = beyond_range(in_tie[c]);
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
      acc_restart <= decide_complete && restart_pending;
    end
  end

  // FFT INPUT
  // Only a frame that took a sample is padded, with zeros up to N. A running channel never has padding left,
  // so the padding always starts from zero and the frames of repeated aborts never add up. The zeros leave
  // one every two cycles, the rate at which the FFT input FIFO drains.
  logic [1:0]      pad_start, padding, emit_pad;
  logic [1:0][7:0] frame_tag;                  // tag of the frame being padded

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pad_start[c] = state[c] == RUNNING && (restart || (in_valid[c] && !in_ok[c]));
      padding[c] = pad_left[c] != '0;
      emit_pad[c] = padding[c] && !fft_in_valid[c];
    end
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      pad_left <= '0;
      fft_in_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (pad_start[c]) pad_left[c] <= -count[c];
        else if (emit_pad[c]) pad_left[c] <= pad_left[c] - 1'b1;
        fft_in_valid[c] <= take[c] || emit_pad[c];
      end
    end
  end

  // The frame takes the pair tag at its first sample, and a padded frame keeps it after a later arm.
  always_ff @(posedge clk_proc) begin
    for (int c = 0; c < 2; c++) begin
      if (!padding[c]) frame_tag[c] <= pair_tag;
      fft_in_first[c] <= take[c] && state[c] == ARMED;
      fft_in_tag[c] <= padding[c] ? frame_tag[c] : pair_tag;
      fft_in_re[c] <= padding[c] ? '0 : in_tie[c];
      fft_in_im[c] <= padding[c] ? '0 : in_ref[c];
    end
  end

  // STATUS
  logic [31:0] pairs_armed, pairs_kept, pairs_lost, pairs_range, pairs_flagged, pairs_restarted;
  logic        collision_seen, range_dropped;
  logic        count_lost, count_finished, count_range, abort_plain, collision_armed;

  always_comb begin
    abort_plain = 1'b0;
    collision_armed = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (in_valid[c] && !in_ok[c] && (state[c] == ARMED || state[c] == RUNNING)) abort_plain = 1'b1;
      if (in_valid[c] && in_ok[c] && state[c] == ARMED && padding[c] && reached[c]) collision_armed = 1'b1;
    end
    count_lost = !restart && !decided && (abort_plain || collision_armed);
    count_finished = !restart && !decided && !abort_plain && &(done | finishing) && result_valid
                     && !collision_armed;
    count_range = count_finished && !result_flag && range_pair;
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc || clear_counters) begin
      pairs_armed <= '0;
      pairs_kept <= '0;
      pairs_lost <= '0;
      pairs_range <= '0;
      pairs_flagged <= '0;
      pairs_restarted <= '0;
      collision_seen <= 1'b0;
      range_dropped <= 1'b0;
    end else begin
      if (arm) pairs_armed <= pairs_armed + 1'b1;
      if (count_lost) pairs_lost <= pairs_lost + 1'b1;
      if (count_range) pairs_range <= pairs_range + 1'b1;
      if (decide && decide_reason == 2'd2) pairs_restarted <= pairs_restarted + 1'b1;
      if (count_finished && !result_flag && !range_pair) pairs_kept <= pairs_kept + 1'b1;
      if (count_finished && result_flag) pairs_flagged <= pairs_flagged + 1'b1;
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
        6'h07: reg_rdata <= pairs_range;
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
