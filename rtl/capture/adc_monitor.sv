// Clock monitor and training sequencer of one ADC, in clk_proc.
module adc_monitor
  import jta_pkg::at_least, jta_pkg::ripple_increment;
#(
  parameter int LANES = 11,
  parameter int CLOCK_STABLE = 1024,             // clk_proc cycles of steady DCO before training
  parameter int TRAIN_TIMEOUT = 4096             // clk_proc cycles allowed to align and stream
) (
  input  logic clk_proc,
  input  logic rst_proc,

  // levels from the ADC domain
  input  logic dco_tick,
  input  logic aligned_adc,
  input  logic overflow_adc,

  // capture reader
  input  logic reader_up,
  input  logic reader_fault,
  output logic reader_enable,

  // host control
  input  logic retrain_request,
  input  logic hold_request,
  input  logic [LANES-1:0][6:0] delay_taps,

  // clocking and delay controls
  output logic adc_hold,
  // The clock controls start at zero, as after configuration, because they act on the ADC clocks
  // before clk_proc runs and its reset reaches them.
  /* verilator lint_off PROCASSINIT */
  output logic eclk_stop = 1'b0,
  output logic ddr_rst = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic delay_loadn,
  output logic [LANES-1:0] delay_move,

  // status
  output logic dco_present,
  output logic aligned,
  output logic [2:0] state_code,
  output logic fault_event,
  output logic retrain_event,
  output logic dco_loss_event
);

  typedef enum logic [2:0] {
    WAIT_CLOCK, STOP_CLOCK, RESET_DIVIDER, LOAD_DELAYS, RELEASE_DIVIDER, START_CLOCK, TRAIN, RUN
  } state_t;

  state_t state;

  assign state_code = state;

  // SYNCHRONIZERS
  logic tick_sync;
  logic overflow;
  logic tick_last;

  sync_level #(.WIDTH(3)) from_adc (
    .clk(clk_proc), .rst(rst_proc),
    .d({dco_tick, aligned_adc, overflow_adc}),
    .q({tick_sync, aligned, overflow})
  );

  // DCO PRESENCE
  // The tick toggles every two clk_adc cycles, so more than eight clk_proc
  // cycles without a change means the DCO has stopped.
  logic [3:0] quiet;
  logic [10:0] stable;
  logic dco_live;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      tick_last <= 1'b0;
      quiet <= '1;
      stable <= '0;
    end else begin
      tick_last <= tick_sync;
      if (tick_sync != tick_last || state == START_CLOCK) quiet <= '0;
      else if (quiet != '1) quiet <= quiet + 1'b1;
      if (!dco_live) stable <= '0;
      else if (stable != 11'(CLOCK_STABLE)) stable <= stable + 1'b1;
    end

  assign dco_live = (quiet < 4'd8);

  // The port is a register because clk_usb synchronizes it.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) dco_present <= 1'b0;
    else dco_present <= dco_live;

  // DELAY LOADER
  // After LOADN every lane sits at tap 0. Step k then moves each lane whose
  // tap is above k, so all lanes reach their taps in max(tap) steps.
  logic [6:0] step;
  logic [2:0] phase;
  logic [LANES-1:0] above;
  logic load_done;

  always_comb
    for (int lane = 0; lane < LANES; lane++) above[lane] = !at_least(32'(step), 32'(delay_taps[lane]));

  assign load_done = (above == '0);

  // SEQUENCER
  logic [12:0] timer;
  logic fault;

  assign fault = overflow || reader_fault || !aligned;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      state <= WAIT_CLOCK;
      timer <= '0;
      step <= '0;
      phase <= '0;
      fault_event <= 1'b0;
      retrain_event <= 1'b0;
      dco_loss_event <= 1'b0;
    end else begin
      fault_event <= 1'b0;
      retrain_event <= 1'b0;
      dco_loss_event <= 1'b0;
      timer <= timer + 1'b1;

      if (hold_request) begin
        state <= WAIT_CLOCK;
        timer <= '0;
      end else
        case (state)
          WAIT_CLOCK:
            if (stable == 11'(CLOCK_STABLE)) begin
              state <= STOP_CLOCK;
              timer <= '0;
            end

          STOP_CLOCK:
            if (timer == 13'd7) begin
              state <= RESET_DIVIDER;
              timer <= '0;
            end

          RESET_DIVIDER:
            if (timer == 13'd7) begin
              state <= LOAD_DELAYS;
              timer <= '0;
              step <= '0;
              phase <= '0;
            end

          LOAD_DELAYS:
            if (timer[12:2] != '0) begin
              if (load_done) begin
                state <= RELEASE_DIVIDER;
                timer <= '0;
              end else begin
                phase <= phase + 1'b1;
                if (phase == 3'd3) begin
                  phase <= '0;
                  step <= 7'(ripple_increment(32'(step)));
                end
              end
            end

          RELEASE_DIVIDER:
            if (timer == 13'd7) begin
              state <= START_CLOCK;
              timer <= '0;
            end

          START_CLOCK:
            if (timer == 13'd15) begin
              state <= TRAIN;
              timer <= '0;
            end

          TRAIN:
            if (!dco_live) begin
              state <= WAIT_CLOCK;
              dco_loss_event <= 1'b1;
            end else if (aligned && reader_up && !retrain_request) begin
              state <= RUN;
            end else if (retrain_request || timer == 13'(TRAIN_TIMEOUT - 1)) begin
              state <= STOP_CLOCK;
              timer <= '0;
              retrain_event <= 1'b1;
            end

          RUN:
            if (!dco_live) begin
              state <= WAIT_CLOCK;
              dco_loss_event <= 1'b1;
            end else if (fault || retrain_request) begin
              state <= STOP_CLOCK;
              timer <= '0;
              retrain_event <= 1'b1;
              fault_event <= overflow || reader_fault;
            end

          default:
            state <= WAIT_CLOCK;
        endcase
    end

  // CONTROLS
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      adc_hold <= 1'b1;
      eclk_stop <= 1'b0;
      ddr_rst <= 1'b0;
      delay_loadn <= 1'b1;
      delay_move <= '0;
      reader_enable <= 1'b0;
    end else begin
      adc_hold <= !(state == TRAIN || state == RUN) || hold_request;
      eclk_stop <= (state == STOP_CLOCK || state == RESET_DIVIDER || state == LOAD_DELAYS
                    || state == RELEASE_DIVIDER);
      ddr_rst <= (state == RESET_DIVIDER || state == LOAD_DELAYS);
      delay_loadn <= !(state == LOAD_DELAYS && timer[12:2] == '0);
      delay_move <= (state == LOAD_DELAYS && timer[12:2] != '0 && phase < 3'd2) ? above : '0;
      reader_enable <= (state == TRAIN || state == RUN) && !hold_request;
    end

endmodule
