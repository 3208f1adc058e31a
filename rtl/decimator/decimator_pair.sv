// Range select and decimation of both channels of a lane on a common group phase.
module decimator_pair (
  input  logic                   clk_proc,
  input  logic                   rst_proc,

  // SETTINGS
  input  logic [1:0]             range_code,       // 0 full (bypass), 1 the 10 kHz range, 2 the 1 kHz range
  input  logic [1:0]             tie_shift,
  input  logic [15:0]            align_gap,

  // RECORDS FROM THE REFERENCES, INDEX 0 = CHANNEL A, 1 = CHANNEL B
  input  logic [1:0]             z_valid,
  input  logic [1:0][15:0]       z_tie,
  input  logic [1:0][15:0]       z_ref,
  input  logic [1:0]             z_ok,
  input  logic [1:0][15:0]       z_time,

  // RECORDS TO THE FRAMER
  output logic [1:0]             d_valid,
  output logic [1:0][15:0]       d_tie,
  output logic [1:0][15:0]       d_ref,
  output logic [1:0]             d_ok,
  output logic [1:0][15:0]       d_time,

  // STATUS
  output logic                   setting_changed,  // pulse, restarts the lane
  output logic [1:0]             align_state,
  output logic [1:0]             running,
  output logic [1:0]             tie_overflow,     // pulse per emitted saturated word
  output logic [15:0]            seeks
);

  localparam logic [2:0] DISCARD_GROUPS = 3'd4;

  typedef enum logic [1:0] {
    SEEK = 2'd0,
    ARMED = 2'd1,
    ALIGNED = 2'd2
  } align_state_t;

  // INPUT REGISTERS
  logic [1:0]       in_valid, in_ok;
  logic [1:0][15:0] in_tie, in_ref, in_time;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) in_valid <= '0;
    else in_valid <= z_valid;
    in_ok <= z_ok;
    in_tie <= z_tie;
    in_ref <= z_ref;
    in_time <= z_time;
  end

  // STATE
  logic [1:0]        active_range;
  logic [1:0]        active_shift;
  align_state_t      state;
  logic [1:0]        seen, aligned, mark_pending;
  logic [15:0]       start;
  logic [1:0][7:0]   position;                   // low four bits count the first stage
  logic [1:0][2:0]   filled;                     // groups of the range done after the start

  // NEXT STATE
  align_state_t      state_next;
  logic [1:0]        seen_next, aligned_next, mark_pending_next;
  logic [15:0]       start_next;
  logic [1:0][7:0]   position_next;
  logic [1:0][2:0]   filled_next;
  logic [1:0]        range_now;
  logic              change, decimated_now, cascade_now, bad, seek_start;
  logic [1:0]        marker, group_end, group_emit, second_first, second_end, second_emit, reached;

  assign change = {range_code, tie_shift} != {active_range, active_shift};
  assign range_now = change ? range_code : active_range;
  assign decimated_now = range_now != 2'd0;
  assign cascade_now = range_now[1];
  assign bad = decimated_now && |(in_valid & ~in_ok);
  assign seek_start = change || (bad && state != SEEK);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      marker[c] = in_valid[c] && (mark_pending[c] || seek_start);
      mark_pending_next[c] = (mark_pending[c] || seek_start) && !in_valid[c];
      reached[c] = (in_time[c] - start) < 16'h8000;
    end
  end

  always_comb begin
    state_next = state;
    seen_next = seen;
    aligned_next = aligned;
    start_next = start;
    position_next = position;
    filled_next = filled;
    group_end = '0;
    group_emit = '0;
    second_end = '0;
    second_emit = '0;
    for (int c = 0; c < 2; c++) second_first[c] = position[c] < 8'd16;

    if (change || bad) begin
      state_next = SEEK;
      seen_next = '0;
      aligned_next = '0;
      filled_next = '0;
    end else if (decimated_now) begin
      if (state == SEEK) begin
        // SEEK
        seen_next = seen | in_valid;
        if (&seen_next) begin
          start_next = (in_valid[1] ? in_time[1] : in_time[0]) + align_gap;
          state_next = ARMED;
        end
      end else begin
        // ALIGN AND COUNT GROUPS
        for (int c = 0; c < 2; c++) begin
          if (in_valid[c]) begin
            if (aligned[c]) begin
              group_end[c] = (position[c] & 8'h0F) == 8'h0F;
              second_end[c] = cascade_now && position[c] == 8'hFF;
              position_next[c] = position[c] + 1'b1;
            end else if (state == ARMED && reached[c]) begin
              aligned_next[c] = 1'b1;
              position_next[c] = 8'd1;
              filled_next[c] = '0;
            end
          end
        end
        if (state == ARMED && &aligned_next) state_next = ALIGNED;

        // DISCARD
        // In the cascade a first-stage word is watched for OVERFLOW from
        // first-stage group 19 after the start, the first that enters an output.
        for (int c = 0; c < 2; c++) begin
          if (cascade_now) begin
            group_emit[c] = group_end[c] && state_next == ALIGNED
                            && (filled[c] > 3'd1 || (filled[c] == 3'd1 && position[c] >= 8'd48));
            second_emit[c] = second_end[c] && filled[c] == DISCARD_GROUPS && state_next == ALIGNED;
            if (second_end[c] && filled[c] != DISCARD_GROUPS) filled_next[c] = filled[c] + 1'b1;
          end else if (group_end[c]) begin
            group_emit[c] = filled[c] == DISCARD_GROUPS && state_next == ALIGNED;
            if (filled[c] != DISCARD_GROUPS) filled_next[c] = filled[c] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      active_range <= '0;
      active_shift <= '0;
      state <= SEEK;
      seen <= '0;
      aligned <= '0;
      mark_pending <= '0;
      filled <= '0;
      seeks <= '0;
    end else begin
      active_range <= range_code;
      active_shift <= tie_shift;
      state <= state_next;
      seen <= seen_next;
      aligned <= aligned_next;
      mark_pending <= mark_pending_next;
      filled <= filled_next;
      if (seek_start) seeks <= seeks + 1'b1;
    end
    start <= start_next;
    position <= position_next;
  end

  // CHANNEL DATAPATHS
  logic [1:0]       done_valid, done_overflow;
  logic [1:0][15:0] done_tie, done_ref, done_time;

  for (genvar c = 0; c < 2; c++) begin : channel
    decimator_channel datapath (
      .clk_proc,
      .rst_proc,
      .in_valid      (in_valid[c]),
      .in_tie        (in_tie[c]),
      .in_ref        (in_ref[c]),
      .group_end     (group_end[c]),
      .group_emit    (group_emit[c]),
      .group_time    (in_time[c]),
      .cascade       (cascade_now),
      .second_first  (second_first[c]),
      .second_end    (second_end[c]),
      .second_emit   (second_emit[c]),
      .kill          (seek_start),
      .tie_shift     (active_shift),
      .done_valid    (done_valid[c]),
      .done_tie      (done_tie[c]),
      .done_ref      (done_ref[c]),
      .done_overflow (done_overflow[c]),
      .done_time     (done_time[c])
    );
  end

  // OUTPUT
  // A marker (z_ok low, zero words) tells the framer that the groups of both
  // channels stop here. Groups in flight at a seek are dropped, so no record
  // of the old phase can follow a marker.
  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      d_valid <= '0;
      d_ok <= '0;
      tie_overflow <= '0;
      setting_changed <= 1'b0;
    end else begin
      setting_changed <= change;
      for (int c = 0; c < 2; c++) begin
        d_valid[c] <= marker[c] || (!decimated_now && in_valid[c]) || (done_valid[c] && !seek_start);
        d_ok[c] <= !marker[c] && (decimated_now || in_ok[c]);
        tie_overflow[c] <= done_overflow[c] && !seek_start;
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (marker[c]) begin
        d_tie[c] <= '0;
        d_ref[c] <= '0;
        d_time[c] <= in_time[c];
      end else if (!decimated_now) begin
        d_tie[c] <= in_tie[c];
        d_ref[c] <= in_ref[c];
        d_time[c] <= in_time[c];
      end else begin
        d_tie[c] <= done_tie[c];
        d_ref[c] <= done_ref[c];
        d_time[c] <= done_time[c];
      end
    end
  end

  assign align_state = state;

  always_comb begin
    for (int c = 0; c < 2; c++) running[c] = aligned[c] && filled[c] == DISCARD_GROUPS;
  end

endmodule
