// SDR SDRAM controller for the capture writer and the host read port.
module sdram_controller #(
  parameter int INIT_CYCLES = 20000,            // 200 us of NOP after reset
  parameter int REFRESH_INTERVAL = 750,         // REFRESH to refresh request
  parameter int READ_LATENCY = 6,               // READ register to dq_in, set by sdram_io
  parameter int READ_DEPTH = 32,                // words of the read FIFO
  parameter int T_RCD = 2,
  parameter int T_RP = 2,
  parameter int T_RAS = 5,
  parameter int T_RC = 7,
  parameter int T_RRD = 2,
  parameter int T_WR = 2,
  parameter int T_RFC = 7,
  parameter int T_MRD = 2
) (
  input  logic clk,
  input  logic rst,
  output logic init_done,

  // capture ownership and words
  input  logic arm_request,                     // synchronized
  output logic grant,
  input  logic write_valid,
  input  logic [31:0] write_data,
  output logic write_pop,

  // host read request, fields stable while read_request is high
  input  logic read_request,                    // synchronized
  input  logic [3:0] read_tag,
  input  logic [23:0] read_address,
  input  logic [23:0] read_count,               // words minus 1

  // read FIFO toward clk_usb: [36] end, [35:32] tag, [31:0] word or status
  output logic read_push,
  output logic [36:0] read_entry,
  input  logic read_ready,
  input  logic [$clog2(READ_DEPTH):0] read_level,

  // toward the I/O cells
  output logic sdram_cke,
  output logic [3:0] sdram_command,             // cs_n, ras_n, cas_n, we_n
  output logic [1:0] sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0] sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_STOP = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;

  // CAS latency 3, sequential full-page bursts for reads and writes
  localparam logic [12:0] MODE_WORD = 13'h0037;
  localparam int INIT_REFRESHES = 8;

  localparam logic [1:0] NOBODY = 2'd0;
  localparam logic [1:0] CAPTURE = 2'd1;
  localparam logic [1:0] HOST = 2'd2;

  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_BUSY = 8'd3;

  // The issue stage puts one more cycle between a READ decision and its word.
  localparam int FLIGHT = READ_LATENCY + 1;

  // INITIALIZATION
  typedef enum logic [2:0] {POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUN} init_t;
  init_t init_state;
  logic [$clog2(INIT_CYCLES+1)-1:0] init_count;
  logic [3:0] init_refreshes;

  // BANK TIMERS
  logic [3:0] bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][2:0] act_wait;
  logic [3:0][2:0] rw_wait;
  logic [3:0][2:0] pre_wait;
  logic [1:0] rrd_wait;
  logic [2:0] global_wait;
  logic global_idle;                            // global_wait is zero

  // REFRESH
  logic [$clog2(REFRESH_INTERVAL+1)-1:0] refresh_count;
  logic refresh_due;

  // OWNERSHIP AND TRANSFERS
  logic [1:0] owner;
  logic [23:0] pointer;
  logic bursting;
  logic [24:0] remaining;
  logic remaining_zero;
  logic [3:0] host_tag;
  logic request_live;                           // request seen low since the last answer
  logic [FLIGHT:0] flight_valid;
  logic [FLIGHT:0][3:0] flight_tag;
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;
  logic in_flight_zero;

  logic [1:0] current_bank;
  logic [12:0] current_row;
  logic [1:0] next_bank;
  logic [12:0] next_row;

  logic [14:0] page_next;                       // page after the pointer's, kept ahead of use

  assign current_bank = pointer[10:9];
  assign current_row = pointer[23:11];
  assign {next_row, next_bank} = page_next;

  logic host_stop;
  logic want;
  logic wrapped;                                // pointer[8:0] is zero
  logic credit;

  logic room;

  assign host_stop = owner == HOST && (arm_request || !read_request);

  // Registered, so it may be one word late. One place is kept for that word
  // and one for the end entry.
  always_ff @(posedge clk or posedge rst)
    if (rst) credit <= 1'b0;
    else credit <= read_ready && 32'(read_level) + 32'(in_flight) < READ_DEPTH - 2;

  assign room = read_ready && 32'(read_level) < READ_DEPTH && !flight_valid[FLIGHT];
  // An owner is only granted in RUN, so the initialization state stays out of want.
  assign want = !refresh_due && (owner == CAPTURE ? write_valid && in_flight_zero
                                 : owner == HOST && !remaining_zero && !host_stop && credit);

  // SIDE COMMAND
  logic side_precharge;
  logic side_activate;
  logic [1:0] side_bank;
  logic [12:0] side_row;
  logic any_open;
  logic all_closable;
  logic all_rested;
  logic [3:0] row_current;                      // bank_row against the current and next row, one cycle old
  logic [3:0] row_next;

  // The row compares are registered ahead of the side command choice, which makes the side command
  // two cycles old when it is used. The lookahead below allows for that.
  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++) begin
      row_current[b] <= bank_row[b] == current_row;
      row_next[b] <= bank_row[b] == next_row;
    end

  always_comb begin
    any_open = bank_open != 0;
    all_closable = 1'b1;
    all_rested = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && pre_wait[b] != 0) all_closable = 1'b0;
      if (act_wait[b] != 0) all_rested = 1'b0;
    end

    // Only the current and the next page stay open, so the row change at a
    // page end costs no cycle.
    side_precharge = 1'b0;
    side_activate = 1'b0;
    side_bank = '0;
    side_row = '0;
    for (int b = 3; b >= 0; b--)
      if (bank_open[b] && pre_wait[b] == 0
          && !(owner != NOBODY && b == int'(current_bank) && row_current[b])
          && !(owner != NOBODY && b == int'(next_bank) && row_next[b])) begin
        side_precharge = 1'b1;
        side_bank = 2'(b);
      end
    if (!side_precharge && owner != NOBODY && rrd_wait == 0) begin
      if (!bank_open[current_bank] && act_wait[current_bank] == 0) begin
        side_activate = 1'b1;
        side_bank = current_bank;
        side_row = current_row;
      end else if (!bank_open[next_bank] && act_wait[next_bank] == 0) begin
        side_activate = 1'b1;
        side_bank = next_bank;
        side_row = next_row;
      end
    end

  end

  // LOOKAHEAD
  // The side command and the readiness of the current and next page are
  // worked out ahead, to keep the row compares out of the command choice.
  // A bank command, a pointer load or a page change can make them stale, so
  // the readiness is not used in the cycle after one and the side command
  // not in the two cycles after one.
  logic side_precharge_ahead;
  logic side_activate_ahead;
  logic [1:0] side_bank_ahead;
  logic [12:0] side_row_ahead;
  logic current_ready_ahead;
  logic next_ready_ahead;
  logic bank_command_last;
  logic load_last;
  logic page_moved;
  logic change_before;                          // one of the three, two cycles ago
  logic side_usable;
  logic side_wanted;
  logic ready;

  always_ff @(posedge clk) begin
    side_precharge_ahead <= side_precharge;
    side_activate_ahead <= side_activate;
    side_bank_ahead <= side_bank;
    side_row_ahead <= side_row;
    current_ready_ahead <= bank_open[current_bank] && bank_row[current_bank] == current_row
                           && rw_wait[current_bank] <= 3'd1;
    next_ready_ahead <= bank_open[next_bank] && bank_row[next_bank] == next_row && rw_wait[next_bank] <= 3'd1;
  end

  assign side_usable = !bank_command_last && !load_last && !page_moved && !change_before;
  assign side_wanted = side_usable && !refresh_due && (side_precharge_ahead || side_activate_ahead);
  assign ready = !bank_command_last && !load_last && (page_moved ? next_ready_ahead : current_ready_ahead);

  // COMMAND CHOICE
  // Flat terms instead of a priority chain keep each enable a few LUTs deep.
  // want and side_wanted are low while a refresh is due, and the refresh waits
  // for the burst to end, so none of the terms meets the refresh sequence.
  logic transfer;                               // a word in this cycle
  logic start;                                  // with a READ or WRITE
  logic stop;
  logic side_fire;

  assign transfer = global_idle && want && ((bursting && !wrapped) || ready);
  assign start = transfer && !(bursting && !wrapped);
  assign stop = global_idle && bursting && !(want && (!wrapped || ready));

  // The side command goes out alone outside a burst, or beside a continuing one. side_wanted holds
  // only when page_moved is low, so ready is current_ready_ahead there and its select drops out.
  assign side_fire = global_idle && side_wanted && (bursting ? want && !wrapped : !(want && current_ready_ahead));

  // The pop is the capture case of transfer, written out flat because it is the read enable of the
  // capture FIFO.
  assign write_pop = owner == CAPTURE && !refresh_due && in_flight_zero && global_idle && write_valid
                     && ((bursting && !wrapped) || ready);

  // a word leaves the count when it enters the FIFO, so the FIFO level never misses it
  assign in_flight_next = in_flight + 4'(owner == HOST && transfer) - 4'(read_push && !read_entry[36]);

  // TIMER UPDATES
  task automatic note_activate(input logic [1:0] bank, input logic [12:0] row);
    bank_open[bank] <= 1'b1;
    bank_row[bank] <= row;
    act_wait[bank] <= 3'(T_RC - 1);
    rw_wait[bank] <= 3'(T_RCD - 1);
    pre_wait[bank] <= 3'(T_RAS - 1);
    rrd_wait <= 2'(T_RRD - 1);
  endtask

  task automatic note_precharge(input logic [1:0] bank);
    bank_open[bank] <= 1'b0;
    act_wait[bank] <= act_wait[bank] > 3'(T_RP - 1) ? act_wait[bank] - 1'b1 : 3'(T_RP - 1);
  endtask

  task automatic hold_commands(input int cycles);
    global_wait <= 3'(cycles - 1);
    global_idle <= cycles <= 1;
  endtask

  // ISSUE STAGE
  // A command is chosen and the state updated in one cycle, and the command
  // reaches sdram_command one cycle later from these flags. Every pin moves by
  // the same cycle, so the spacing of commands and words is unchanged.
  logic issue_activate;
  logic issue_precharge;                        // one bank, a[10] low
  logic issue_precharge_all;
  logic issue_refresh;
  logic issue_mode;
  logic issue_write;
  logic issue_read;
  logic issue_stop;
  logic issue_word;                             // write word on the bus
  logic [1:0] issue_side_bank;
  logic [12:0] issue_row;
  logic [1:0] issue_bank;
  logic [8:0] issue_column;
  logic [31:0] issue_data;

  // Copied every cycle and used only with their flag, so no reset or enable.
  always_ff @(posedge clk) begin
    issue_side_bank <= side_bank_ahead;
    issue_row <= side_row_ahead;
    issue_bank <= current_bank;
    issue_column <= pointer[8:0];
    issue_data <= write_data;
    sdram_dq_out <= issue_data;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sdram_command <= CMD_NOP;
      sdram_ba <= '0;
      sdram_a <= '0;
      sdram_dq_oe <= 1'b0;
    end else begin
      // The flags are exclusive and no code has a one where NOP has a zero, so
      // the AND of the codes is the one command, two LUTs deep.
      sdram_command <= CMD_NOP
                       & (issue_activate ? CMD_ACTIVE : 4'hF)
                       & (issue_precharge || issue_precharge_all ? CMD_PRECHARGE : 4'hF)
                       & (issue_refresh ? CMD_REFRESH : 4'hF)
                       & (issue_mode ? CMD_MODE : 4'hF)
                       & (issue_write ? CMD_WRITE : 4'hF)
                       & (issue_read ? CMD_READ : 4'hF)
                       & (issue_stop ? CMD_STOP : 4'hF);
      sdram_ba <= issue_activate || issue_precharge ? issue_side_bank : issue_mode ? 2'd0 : issue_bank;
      sdram_a <= issue_activate ? issue_row : issue_mode ? MODE_WORD
                 : {2'd0, issue_precharge_all, 1'b0, issue_column};
      sdram_dq_oe <= issue_word;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      init_state <= POWER_UP;
      init_count <= '0;
      init_refreshes <= '0;
      init_done <= 1'b0;
      bank_open <= '0;
      bank_row <= '0;
      act_wait <= '0;
      rw_wait <= '0;
      pre_wait <= '0;
      rrd_wait <= '0;
      global_wait <= '0;
      global_idle <= 1'b1;
      refresh_count <= '0;
      refresh_due <= 1'b0;
      owner <= NOBODY;
      grant <= 1'b0;
      bank_command_last <= 1'b1;
      load_last <= 1'b0;
      page_moved <= 1'b0;
      change_before <= 1'b1;
      pointer <= '0;
      wrapped <= 1'b1;
      page_next <= 15'd1;
      bursting <= 1'b0;
      remaining <= '0;
      remaining_zero <= 1'b1;
      host_tag <= '0;
      request_live <= 1'b0;
      flight_valid <= '0;
      flight_tag <= '0;
      in_flight <= '0;
      in_flight_zero <= 1'b1;
      read_push <= 1'b0;
      read_entry <= '0;
      issue_activate <= 1'b0;
      issue_precharge <= 1'b0;
      issue_precharge_all <= 1'b0;
      issue_refresh <= 1'b0;
      issue_mode <= 1'b0;
      issue_write <= 1'b0;
      issue_read <= 1'b0;
      issue_stop <= 1'b0;
      issue_word <= 1'b0;
      sdram_cke <= 1'b0;
      sdram_dqm <= '1;
    end else begin
      // default countdowns
      for (int b = 0; b < 4; b++) begin
        if (act_wait[b] != 0) act_wait[b] <= act_wait[b] - 1'b1;
        if (rw_wait[b] != 0) rw_wait[b] <= rw_wait[b] - 1'b1;
        if (pre_wait[b] != 0) pre_wait[b] <= pre_wait[b] - 1'b1;
      end
      if (rrd_wait != 0) rrd_wait <= rrd_wait - 1'b1;
      if (global_wait != 0) global_wait <= global_wait - 1'b1;
      global_idle <= global_wait <= 3'd1;

      sdram_cke <= 1'b1;
      issue_activate <= 1'b0;
      issue_precharge <= 1'b0;
      issue_precharge_all <= 1'b0;
      issue_refresh <= 1'b0;
      issue_mode <= 1'b0;
      issue_write <= 1'b0;
      issue_read <= 1'b0;
      issue_stop <= 1'b0;
      issue_word <= 1'b0;
      change_before <= bank_command_last || load_last || page_moved;
      bank_command_last <= 1'b0;
      load_last <= 1'b0;
      page_moved <= 1'b0;
      read_push <= 1'b0;

      if (refresh_count != 0) refresh_count <= refresh_count - 1'b1;
      else if (init_state == RUN) refresh_due <= 1'b1;

      // read data coming back
      flight_valid <= {flight_valid[FLIGHT-1:0], 1'b0};
      flight_tag <= {flight_tag[FLIGHT-1:0], host_tag};
      if (flight_valid[FLIGHT]) begin
        read_push <= 1'b1;
        read_entry <= {1'b0, flight_tag[FLIGHT], sdram_dq_in};
      end
      in_flight <= in_flight_next;
      in_flight_zero <= in_flight_next == 4'd0;

      if (!read_request) request_live <= 1'b1;

      case (init_state)
        POWER_UP: begin
          init_count <= init_count + 1'b1;
          if (init_count == ($clog2(INIT_CYCLES+1))'(INIT_CYCLES)) begin
            init_state <= INIT_PRECHARGE;
          end
        end

        INIT_PRECHARGE: begin
          issue_precharge_all <= 1'b1;
          sdram_dqm <= '0;
          hold_commands(T_RP);
          init_state <= INIT_REFRESH;
        end

        INIT_REFRESH:
          if (global_idle) begin
            if (init_refreshes == 4'(INIT_REFRESHES)) begin
              issue_mode <= 1'b1;
              hold_commands(T_MRD);
              init_state <= INIT_MODE;
            end else begin
              issue_refresh <= 1'b1;
              hold_commands(T_RFC);
              init_refreshes <= init_refreshes + 1'b1;
            end
          end

        INIT_MODE:
          if (global_idle) begin
            init_state <= RUN;
            init_done <= 1'b1;
            refresh_count <= ($clog2(REFRESH_INTERVAL+1))'(REFRESH_INTERVAL);
          end

        default: begin
          // REFRESH SEQUENCE
          if (refresh_due && global_idle && !bursting) begin
            if (any_open) begin
              if (all_closable) begin
                issue_precharge_all <= 1'b1;
                bank_command_last <= 1'b1;
                for (int b = 0; b < 4; b++) note_precharge(2'(b));
              end
            end else if (all_rested) begin
              issue_refresh <= 1'b1;
              hold_commands(T_RFC);
              bank_command_last <= 1'b1;
              refresh_due <= 1'b0;
              refresh_count <= ($clog2(REFRESH_INTERVAL+1))'(REFRESH_INTERVAL);
            end
          end

          // BURSTS
          if (transfer) begin
            if (start) begin
              issue_write <= owner == CAPTURE;
              issue_read <= owner != CAPTURE;
            end
            bursting <= 1'b1;
            pointer <= pointer + 1'b1;
            wrapped <= pointer[8:0] == 9'h1FF;
            if (pointer[8:0] == 9'h1FF) begin
              page_next <= page_next + 1'b1;
              page_moved <= 1'b1;
            end
            if (owner == CAPTURE) begin
              issue_word <= 1'b1;
              pre_wait[current_bank] <= 3'(T_WR - 1) > pre_wait[current_bank] ? 3'(T_WR - 1)
                                        : pre_wait[current_bank] - 1'b1;
            end else begin
              remaining <= remaining - 1'b1;
              remaining_zero <= remaining == 25'd1;
              flight_valid[0] <= 1'b1;
            end
          end

          if (stop) begin
            issue_stop <= 1'b1;
            bursting <= 1'b0;
          end

          // SIDE COMMAND
          if (side_fire) begin
            if (side_precharge_ahead) begin
              issue_precharge <= 1'b1;
              note_precharge(side_bank_ahead);
            end else begin
              issue_activate <= 1'b1;
              note_activate(side_bank_ahead, side_row_ahead);
            end
            bank_command_last <= 1'b1;
          end

          // OWNERSHIP
          if (read_request && request_live && owner != HOST && (owner == CAPTURE || arm_request) && room) begin
            read_push <= 1'b1;
            read_entry <= {1'b1, read_tag, 24'd0, STATUS_BUSY};
            request_live <= 1'b0;
          end

          case (owner)
            NOBODY:
              if (arm_request) begin
                owner <= CAPTURE;
                grant <= 1'b1;
                pointer <= '0;
                wrapped <= 1'b1;
                page_next <= 15'd1;
                load_last <= 1'b1;
              end else if (read_request && request_live && room) begin
                owner <= HOST;
                pointer <= read_address;
                wrapped <= read_address[8:0] == 9'd0;
                page_next <= read_address[23:9] + 1'b1;
                load_last <= 1'b1;
                remaining <= {1'b0, read_count} + 25'd1;
                remaining_zero <= 1'b0;
                host_tag <= read_tag;
              end

            // The writer may drop its request while the FIFO's output register still
            // holds the last word, so the capture is released only once that word is gone.
            // Waiting for sdram_dq_oe to fall as well lets the grant fall after the last
            // word has reached the device, as it did before the issue stage.
            CAPTURE:
              if (!arm_request && !write_valid && !bursting && !transfer && !sdram_dq_oe) begin
                owner <= NOBODY;
                grant <= 1'b0;
                load_last <= 1'b1;
              end

            default:
              // An arm request ends a host read early with status 3. A read
              // whose request fell was abandoned by the bridge and gets no end.
              if ((remaining_zero || host_stop) && !bursting && !transfer && in_flight_zero && room) begin
                owner <= NOBODY;
                load_last <= 1'b1;
                if (read_request && read_tag == host_tag) begin
                  read_push <= 1'b1;
                  read_entry <= {1'b1, host_tag, 24'd0, remaining_zero ? STATUS_OK : STATUS_BUSY};
                  request_live <= 1'b0;
                end
              end
          endcase
        end
      endcase
    end

endmodule
