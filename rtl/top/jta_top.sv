// Top level of the jitter transfer analyzer image.
module jta_top #(
  parameter int FFT_LOG2N = 12
) (
  // SAMPLE CLOCK
  input  logic clk_sample,

  // ADC0, LANE 0
  input  logic adc0_dco,
  input  logic adc0_fco,
  input  logic [9:0] adc0_d,
  output logic adc0_spi_sclk,
  output logic adc0_spi_csn,
  output logic adc0_spi_mosi,
  input  logic adc0_spi_miso,

  // ADC1, LANE 1
  input  logic adc1_dco,
  input  logic adc1_fco,
  input  logic [9:0] adc1_d,
  output logic adc1_spi_sclk,
  output logic adc1_spi_csn,
  output logic adc1_spi_mosi,
  input  logic adc1_spi_miso,

  // DAC AND FRONT END
  output logic [13:0] dac_d,
  output logic dac_clk,
  output logic dac_sleep,
  output logic [5:0] fe_ctrl,
  output logic [3:0] led,

  // SDRAM
  output logic sdram_clk,
  output logic sdram_cke,
  output logic sdram_csn,
  output logic sdram_rasn,
  output logic sdram_casn,
  output logic sdram_wen,
  output logic [1:0] sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0] sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // USB FIFO BRIDGE
  input  logic usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0] usb_be,
  input  logic usb_txe_n,
  input  logic usb_rxf_n,
  output logic usb_wr_n,
  output logic usb_rd_n,
  output logic usb_oe_n,
  output logic usb_siwu_n,
  output logic usb_reset_n,
  inout  wire  usb_wakeup_n,

  // BOARD
  input  logic ext_rst_n,
  output logic [4:0] status_led
);

  // CLOCKS AND RESETS
  logic clk_proc, clk_dac, clk_sdram, clk_sdram_rd, clk_usb;
  logic eclk_adc0, clk_adc0, eclk_adc1, clk_adc1;
  // rst_proc and the lock levels are also data inputs of synchronizers in
  // other domains, which is their purpose there.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_proc, rst_dac, rst_sdram, rst_usb;
  logic pll_lock, usb_pll_lock;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_datapath;                           // clk_proc reset of the synchronous units
  logic [4:0] soft_reset;
  logic [1:0] adc_soft_hold;
  logic [1:0] eclk_stop, ddr_rst;

  jta_clocks clocks (
    .clk_sample(clk_sample),
    .adc0_dco(adc0_dco),
    .adc1_dco(adc1_dco),
    .usb_clk(usb_clk),
    .ext_rst_n(ext_rst_n),
    .soft_reset(soft_reset),
    .adc0_eclk_stop(eclk_stop[0]),
    .adc0_ddr_rst(ddr_rst[0]),
    .adc1_eclk_stop(eclk_stop[1]),
    .adc1_ddr_rst(ddr_rst[1]),
    .clk_proc(clk_proc),
    .clk_dac(clk_dac),
    .clk_sdram(clk_sdram),
    .clk_sdram_rd(clk_sdram_rd),
    .clk_usb(clk_usb),
    .eclk_adc0(eclk_adc0),
    .clk_adc0(clk_adc0),
    .eclk_adc1(eclk_adc1),
    .clk_adc1(clk_adc1),
    .rst_proc(rst_proc),
    .rst_datapath(rst_datapath),
    .rst_dac(rst_dac),
    .rst_sdram(rst_sdram),
    .rst_usb(rst_usb),
    .pll_lock(pll_lock),
    .usb_pll_lock(usb_pll_lock),
    .adc_soft_hold(adc_soft_hold)
  );

  // REGISTER BUS
  // Region index: 0, 1 ADC; 2 to 5 channel; 6, 7 lane; 8 stimulus; 9 transfer;
  // 10 sweep; 11 SDRAM capture; 12 range.
  logic [12:0] bus_sel;
  logic bus_we;
  logic [5:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [12:0][31:0] reg_rdata;

  // The sweep writes the stimulus, lane and range regions only while the host
  // bus is idle, so its write replaces the bus fields in those cycles.
  logic sweep_stimulus, sweep_range;
  logic [1:0] sweep_lane;
  logic [5:0] sweep_addr;
  logic [31:0] sweep_data;
  logic sweep_write;
  logic target_write, target_refused;
  logic [12:0] merged_sel;
  logic merged_we;
  logic [5:0] merged_addr;
  logic [31:0] merged_wdata;

  assign sweep_write = sweep_stimulus || sweep_range || |sweep_lane;

  // While a sweep runs, host writes to the regions that it programs are dropped here.
  assign target_write = bus_we && (bus_sel[6] || bus_sel[7] || bus_sel[8] || bus_sel[12]);

  always_comb begin
    merged_sel = bus_sel;
    merged_sel[6] = (bus_sel[6] && !target_refused) || sweep_lane[0];
    merged_sel[7] = (bus_sel[7] && !target_refused) || sweep_lane[1];
    merged_sel[8] = (bus_sel[8] && !target_refused) || sweep_stimulus;
    merged_sel[12] = (bus_sel[12] && !target_refused) || sweep_range;
    merged_we = sweep_write || bus_we;
    merged_addr = sweep_write ? sweep_addr : bus_addr;
    merged_wdata = sweep_write ? sweep_data : bus_wdata;
  end

  // REGISTER BUS STAGES
  // The bus spans the device, so it is registered once on its way to the units and once
  // on the way back, and the host bridge waits BUS_STAGES cycles longer for an answer.
  // Each lane has its own copies of the write fields, one for each channel region and one for the
  // lane region, each loaded only when its region is addressed. The placer can then put every copy
  // beside the units that decode it.
  localparam int BUS_STAGES = 2;
  logic [12:0] reg_sel;
  logic reg_we;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [5:0] lane_we;          // index 3 * lane + group
  logic [5:0][5:0] lane_addr;
  logic [5:0][31:0] lane_wdata;
  logic [5:0] lane_group_sel;

  assign lane_group_sel = {merged_sel[7], merged_sel[5:4], merged_sel[6], merged_sel[3:2]};
  logic offset_sel, mask_sel, bus_active;
  logic bus_offset_sel, bus_mask_sel;
  logic [9:0] table_addr, bus_table_addr;
  logic [31:0] table_rdata, bus_table_rdata;
  logic [12:0][31:0] bus_rdata;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      reg_sel <= '0;
      reg_we <= 1'b0;
      lane_we <= '0;
      offset_sel <= 1'b0;
      mask_sel <= 1'b0;
    end else begin
      reg_sel <= merged_sel;
      reg_we <= merged_we;
      for (int copy = 0; copy < 6; copy++)
        if (lane_group_sel[copy]) lane_we[copy] <= merged_we;
      offset_sel <= bus_offset_sel;
      mask_sel <= bus_mask_sel;
    end

  always_ff @(posedge clk_proc) begin
    reg_addr <= merged_addr;
    reg_wdata <= merged_wdata;
    table_addr <= bus_table_addr;
    for (int copy = 0; copy < 6; copy++)
      if (lane_group_sel[copy]) begin
        lane_addr[copy] <= merged_addr;
        lane_wdata[copy] <= merged_wdata;
      end
    bus_rdata <= reg_rdata;
    bus_table_rdata <= table_rdata;
  end

  // ADC CAPTURE
  logic [1:0] smp_valid, smp_epoch, adc_up, dco_present;
  logic signed [1:0][9:0] smp_a0, smp_a1, smp_b0, smp_b1;
  logic [1:0][31:0] smp_index;
  logic [1:0][31:0] adc_rdata;

  adc_capture adc0 (
    .clk_proc(clk_proc),
    .rst_proc(rst_proc),
    .soft_hold(adc_soft_hold[0]),
    .eclk_adc(eclk_adc0),
    .clk_adc(clk_adc0),
    .eclk_stop(eclk_stop[0]),
    .ddr_rst(ddr_rst[0]),
    .fco(adc0_fco),
    .d(adc0_d),
    .spi_sclk(adc0_spi_sclk),
    .spi_csn(adc0_spi_csn),
    .spi_mosi(adc0_spi_mosi),
    .spi_miso(adc0_spi_miso),
    .reg_sel(reg_sel[0]),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(adc_rdata[0]),
    .smp_valid(smp_valid[0]),
    .smp_a0(smp_a0[0]),
    .smp_a1(smp_a1[0]),
    .smp_b0(smp_b0[0]),
    .smp_b1(smp_b1[0]),
    .smp_index(smp_index[0]),
    .smp_epoch(smp_epoch[0]),
    .adc_up(adc_up[0]),
    .dco_present(dco_present[0])
  );

  adc_capture adc1 (
    .clk_proc(clk_proc),
    .rst_proc(rst_proc),
    .soft_hold(adc_soft_hold[1]),
    .eclk_adc(eclk_adc1),
    .clk_adc(clk_adc1),
    .eclk_stop(eclk_stop[1]),
    .ddr_rst(ddr_rst[1]),
    .fco(adc1_fco),
    .d(adc1_d),
    .spi_sclk(adc1_spi_sclk),
    .spi_csn(adc1_spi_csn),
    .spi_mosi(adc1_spi_mosi),
    .spi_miso(adc1_spi_miso),
    .reg_sel(reg_sel[1]),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(adc_rdata[1]),
    .smp_valid(smp_valid[1]),
    .smp_a0(smp_a0[1]),
    .smp_a1(smp_a1[1]),
    .smp_b0(smp_b0[1]),
    .smp_b1(smp_b1[1]),
    .smp_index(smp_index[1]),
    .smp_epoch(smp_epoch[1]),
    .adc_up(adc_up[1]),
    .dco_present(dco_present[1])
  );

  // FRONT END CONTROL
  // FRONT_END sits at offset 0x20 of the ADC0 region, which adc_capture leaves free.
  logic [5:0] front_end;
  logic [31:0] front_end_rdata;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      front_end <= '0;
      front_end_rdata <= '0;
    end else begin
      if (reg_sel[0] && reg_we && reg_addr == 6'h20) front_end <= reg_wdata[5:0];
      front_end_rdata <= (reg_sel[0] && reg_addr == 6'h20) ? {26'd0, front_end} : 32'd0;
    end

  assign reg_rdata[0] = adc_rdata[0] | front_end_rdata;
  assign reg_rdata[1] = adc_rdata[1];
  assign fe_ctrl = front_end;

  // STIMULUS, ONE COPY PER HALF
  // Both copies take every stimulus register write and stay identical. The
  // copy beside lane 0 drives the DAC and answers register reads.
  logic [1:0] stim_changed;
  logic [1:0][34:0] stim_phase;
  logic [1:0][34:0] stim_step;
  logic [1:0][1:0] stim_mode;
  // The second copy's DAC samples and read data are not used, and the refusal
  // reaches the lanes through their references.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] stim_refused;
  logic [1:0] dac_valid;
  logic signed [1:0][15:0] dac_value;
  logic [1:0][31:0] stimulus_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0] history_valid;
  logic [1:0] history_first;
  logic signed [1:0][15:0] history_value;

  for (genvar half = 0; half < 2; half++) begin : gen_stimulus
    stimulus_gen stimulus (
      .clk_proc(clk_proc),
      .rst_proc(rst_datapath),
      .reg_sel(reg_sel[8]),
      .reg_we(reg_we),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_rdata(stimulus_rdata[half]),
      .dac_valid(dac_valid[half]),
      .dac_value(dac_value[half]),
      .stim_changed(stim_changed[half]),
      .stim_phase(stim_phase[half]),
      .stim_step(stim_step[half]),
      .stim_mode(stim_mode[half]),
      .stim_refused(stim_refused[half]),
      .history_valid(history_valid[half]),
      .history_first(history_first[half]),
      .history_value(history_value[half])
    );
  end

  assign reg_rdata[8] = stimulus_rdata[0];

  // DAC
  logic dac_restart;
  logic dac_running;

  dac_output dac (
    .clk_proc(clk_proc),
    .rst_proc(rst_proc),
    .dac_valid(dac_valid[0]),
    .dac_value(dac_value[0]),
    .restart(dac_restart),
    .running(dac_running),
    .clk_dac(clk_dac),
    .rst_dac(rst_dac),
    .dac_d(dac_d),
    .dac_clk(dac_clk),
    .dac_sleep(dac_sleep)
  );

  // LANES
  logic [1:0] xfer_rd_en;
  logic [FFT_LOG2N-3:0] xfer_rd_bin;
  logic [1:0][1:0] xfer_rd_valid;
  logic [1:0][1:0][35:0] xfer_rd_cross_re, xfer_rd_cross_im, xfer_rd_power;
  logic [1:0][1:0][15:0] xfer_rd_seq;
  logic [3:0] spectrum_rd_en;
  logic [FFT_LOG2N-3:0] spectrum_bin;
  logic [3:0] spectrum_valid;
  logic [3:0][35:0] spectrum_cross_re, spectrum_cross_im, spectrum_power;
  logic [1:0][1:0] result_valid;
  logic [1:0] spectrum_hold, host_spectrum_hold, sweep_hold;
  logic [3:0] spectrum_hold_ack;
  logic [1:0][31:0] lane_rdata;
  logic [1:0][1:0][15:0] result_seq, result_frames;
  logic [1:0] acc_restart;
  logic [1:0][23:0] in_period;
  logic [1:0][1:0] capture_valid, capture_ok, capture_chan_ok;
  logic [1:0][1:0][15:0] capture_tie;
  logic [1:0][1:0][39:0] capture_ideal;
  logic [1:0] frame_arm;
  logic [1:0][15:0] frame_start;
  logic [1:0] range_code;
  logic [1:0] range_shift;
  logic [15:0] range_gap;
  logic [1:0][1:0] range_state, range_running, range_overflow;
  logic [1:0][15:0] range_seeks;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    // The lane may be placed away from its ADC's pins, so the samples take one register on the way.
    logic lane_valid, lane_epoch, lane_up;
    logic signed [9:0] lane_a0, lane_a1, lane_b0, lane_b1;
    logic [31:0] lane_index;

    always_ff @(posedge clk_proc)
      if (rst_datapath) begin
        lane_valid <= 1'b0;
        lane_up <= 1'b0;
      end else begin
        lane_valid <= smp_valid[lane];
        lane_up <= adc_up[lane];
      end

    always_ff @(posedge clk_proc) begin
      lane_a0 <= smp_a0[lane];
      lane_a1 <= smp_a1[lane];
      lane_b0 <= smp_b0[lane];
      lane_b1 <= smp_b1[lane];
      lane_index <= smp_index[lane];
      lane_epoch <= smp_epoch[lane];
    end

    /* verilator lint_off PINCONNECTEMPTY */
    jta_lane #(.FFT_LOG2N(FFT_LOG2N)) lane_unit (
      .clk_proc(clk_proc),
      .rst_proc(rst_datapath),
      .smp_valid(lane_valid),
      .smp_a0(lane_a0),
      .smp_a1(lane_a1),
      .smp_b0(lane_b0),
      .smp_b1(lane_b1),
      .smp_index(lane_index),
      .smp_epoch(lane_epoch),
      .adc_up(lane_up),
      .stim_changed(stim_changed[lane]),
      .stim_phase(stim_phase[lane]),
      .stim_step(stim_step[lane]),
      .stim_mode(stim_mode[lane]),
      .restart_all(dac_restart),
      .history_valid(history_valid[lane]),
      .history_first(history_first[lane]),
      .history_value(history_value[lane]),
      .range_code,
      .tie_shift(range_shift),
      .align_gap(range_gap),
      .align_state(range_state[lane]),
      .range_running(range_running[lane]),
      .tie_overflow(range_overflow[lane]),
      .seeks(range_seeks[lane]),
      .reg_sel_channel(reg_sel[2 + 2 * lane +: 2]),
      .reg_sel_lane(reg_sel[6 + lane]),
      .reg_we(lane_we[3 * lane +: 3]),
      .reg_addr(lane_addr[3 * lane +: 3]),
      .reg_wdata(lane_wdata[3 * lane +: 3]),
      .reg_rdata(lane_rdata[lane]),
      .xfer_rd_en(xfer_rd_en[lane]),
      .xfer_rd_bin(xfer_rd_bin),
      .xfer_rd_valid(xfer_rd_valid[lane]),
      .xfer_rd_cross_re(xfer_rd_cross_re[lane]),
      .xfer_rd_cross_im(xfer_rd_cross_im[lane]),
      .xfer_rd_power(xfer_rd_power[lane]),
      .xfer_rd_seq(xfer_rd_seq[lane]),
      .host_rd_en(spectrum_rd_en[2 * lane +: 2]),
      .host_rd_bin(spectrum_bin),
      .host_rd_valid(spectrum_valid[2 * lane +: 2]),
      .host_rd_cross_re(spectrum_cross_re[2 * lane +: 2]),
      .host_rd_cross_im(spectrum_cross_im[2 * lane +: 2]),
      .host_rd_power(spectrum_power[2 * lane +: 2]),
      .host_rd_seq(),
      .spectrum_hold(spectrum_hold[lane]),
      .spectrum_hold_ack(spectrum_hold_ack[2 * lane +: 2]),
      .result_valid(result_valid[lane]),
      .result_seq(result_seq[lane]),
      .result_frames(result_frames[lane]),
      .acc_restart(acc_restart[lane]),
      .in_period(in_period[lane]),
      .z_valid(capture_valid[lane]),
      .z_tie(capture_tie[lane]),
      .z_ok(capture_ok[lane]),
      .z_ideal(capture_ideal[lane]),
      .chan_ok(capture_chan_ok[lane]),
      .frame_arm(frame_arm[lane]),
      .frame_start(frame_start[lane])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // one read port serves both channel regions and the lane region
    assign reg_rdata[2 + 2 * lane] = lane_rdata[lane];
    assign reg_rdata[3 + 2 * lane] = lane_rdata[lane];
    assign reg_rdata[6 + lane] = lane_rdata[lane];
  end

  // TRANSFER
  logic [1:0][35:0] in_cross_re, in_cross_im, in_power, out_cross_re, out_cross_im, out_power;
  logic [1:0][15:0] in_seq, out_seq;
  logic [1:0] in_valid, out_valid, in_result, out_result;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_transfer_port
    assign in_valid[lane] = xfer_rd_valid[lane][0];
    assign out_valid[lane] = xfer_rd_valid[lane][1];
    assign in_result[lane] = result_valid[lane][0];
    assign out_result[lane] = result_valid[lane][1];
    assign in_cross_re[lane] = xfer_rd_cross_re[lane][0];
    assign in_cross_im[lane] = xfer_rd_cross_im[lane][0];
    assign in_power[lane] = xfer_rd_power[lane][0];
    assign in_seq[lane] = xfer_rd_seq[lane][0];
    assign out_cross_re[lane] = xfer_rd_cross_re[lane][1];
    assign out_cross_im[lane] = xfer_rd_cross_im[lane][1];
    assign out_power[lane] = xfer_rd_power[lane][1];
    assign out_seq[lane] = xfer_rd_seq[lane][1];
  end

  logic sweep_request, sweep_request_ready, sweep_request_lane, transfer_done;
  logic [FFT_LOG2N-3:0] sweep_request_bin;
  logic h_valid, h_unpaired, h_no_result;
  logic signed [15:0] h_magnitude, h_phase;

  // The power ratio and sequence number of an answer are for register reads.
  /* verilator lint_off PINCONNECTEMPTY */
  lane_transfer #(.FFT_LOG2N(FFT_LOG2N)) transfer (
    .clk_proc(clk_proc),
    .rst_proc(rst_datapath),
    .reg_sel(reg_sel[9]),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[9]),
    .req_valid(sweep_request),
    .req_ready(sweep_request_ready),
    .req_lane(sweep_request_lane),
    .req_bin(sweep_request_bin),
    .done(transfer_done),
    .h_valid(h_valid),
    .h_power_valid(),
    .h_magnitude(h_magnitude),
    .h_phase(h_phase),
    .h_power_ratio(),
    .h_seq(),
    .h_unpaired(h_unpaired),
    .h_no_result(h_no_result),
    .xfer_rd_en(xfer_rd_en),
    .xfer_rd_bin(xfer_rd_bin),
    .in_result_valid(in_result),
    .out_result_valid(out_result),
    .in_rd_valid(in_valid),
    .out_rd_valid(out_valid),
    .in_rd_cross_re(in_cross_re),
    .in_rd_cross_im(in_cross_im),
    .in_rd_power(in_power),
    .in_rd_seq(in_seq),
    .out_rd_cross_re(out_cross_re),
    .out_rd_cross_im(out_cross_im),
    .out_rd_power(out_power),
    .out_rd_seq(out_seq)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SWEEP
  logic [1:0][15:0] in_result_seq, out_result_seq, in_result_frames, out_result_frames;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_sweep_port
    assign in_result_seq[lane] = result_seq[lane][0];
    assign out_result_seq[lane] = result_seq[lane][1];
    assign in_result_frames[lane] = result_frames[lane][0];
    assign out_result_frames[lane] = result_frames[lane][1];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  sweep_unit #(.FFT_LOG2N(FFT_LOG2N)) sweep (
    .clk_proc(clk_proc),
    .rst_proc(rst_datapath),
    .reg_sel(reg_sel[10]),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[10]),
    .offset_sel(offset_sel),
    .mask_sel(mask_sel),
    .table_addr(table_addr),
    .table_rdata(table_rdata),
    .bus_active(bus_active),
    .target_write(target_write),
    .target_refused(target_refused),
    .wr_stimulus(sweep_stimulus),
    .wr_range(sweep_range),
    .wr_lane(sweep_lane),
    .wr_addr(sweep_addr),
    .wr_data(sweep_data),
    .acc_restart(acc_restart),
    .period(in_period),
    .in_result_seq(in_result_seq),
    .out_result_seq(out_result_seq),
    .in_result_frames(in_result_frames),
    .out_result_frames(out_result_frames),
    .hold(sweep_hold),
    .hold_ack(spectrum_hold_ack),
    .req_valid(sweep_request),
    .req_ready(sweep_request_ready),
    .req_lane(sweep_request_lane),
    .req_bin(sweep_request_bin),
    .done(transfer_done),
    .h_valid(h_valid),
    .h_magnitude(h_magnitude),
    .h_phase(h_phase),
    .h_unpaired(h_unpaired),
    .h_no_result(h_no_result),
    .busy()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RANGE
  decimator_regs range (
    .clk_proc(clk_proc),
    .rst_proc(rst_datapath),
    .reg_sel(reg_sel[12]),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[12]),
    .range_code,
    .tie_shift(range_shift),
    .align_gap(range_gap),
    .lane_align_state(range_state),
    .lane_running(range_running),
    .lane_tie_overflow(range_overflow),
    .lane_seeks(range_seeks)
  );

  // HOST BRIDGE
  logic [31:0] usb_data_in, usb_data_out;
  logic [3:0] usb_be_in, usb_be_out;
  logic usb_txe_in, usb_rxf_in;
  logic usb_data_oe, usb_wr_out, usb_rd_out, usb_oe_out, usb_siwu_out, usb_reset_out;

  usb_pins usb (
    .clk_usb(clk_usb),
    .rst_usb(rst_usb),
    .usb_data(usb_data),
    .usb_be(usb_be),
    .usb_txe_n(usb_txe_n),
    .usb_rxf_n(usb_rxf_n),
    .usb_wr_n(usb_wr_n),
    .usb_rd_n(usb_rd_n),
    .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n),
    .usb_reset_n(usb_reset_n),
    .usb_wakeup_n(usb_wakeup_n),
    .data_in(usb_data_in),
    .be_in(usb_be_in),
    .txe_n(usb_txe_in),
    .rxf_n(usb_rxf_in),
    .data_out(usb_data_out),
    .be_out(usb_be_out),
    .data_oe(usb_data_oe),
    .wr_n(usb_wr_out),
    .rd_n(usb_rd_out),
    .oe_n(usb_oe_out),
    .siwu_n(usb_siwu_out),
    .reset_n(usb_reset_out)
  );

  logic sdram_ready, read_request, read_word_valid, read_word_end, read_word_pop;
  logic [3:0] read_tag, read_word_tag;
  logic [23:0] read_address, read_count;
  logic [31:0] read_word_data;

  host_bridge #(.FFT_LOG2N(FFT_LOG2N), .BUS_STAGES(BUS_STAGES)) host (
    .clk_usb(clk_usb),
    .rst_usb(rst_usb),
    .usb_data_in(usb_data_in),
    .usb_be_in(usb_be_in),
    .usb_rxf_n(usb_rxf_in),
    .usb_txe_n(usb_txe_in),
    .usb_data_out(usb_data_out),
    .usb_be_out(usb_be_out),
    .usb_data_oe(usb_data_oe),
    .usb_oe_n(usb_oe_out),
    .usb_rd_n(usb_rd_out),
    .usb_wr_n(usb_wr_out),
    .usb_siwu_n(usb_siwu_out),
    .usb_reset_n(usb_reset_out),
    .soft_reset(soft_reset),
    .sdram_ready(sdram_ready),
    .read_request(read_request),
    .read_tag(read_tag),
    .read_address(read_address),
    .read_count(read_count),
    .read_word_valid(read_word_valid),
    .read_word_end(read_word_end),
    .read_word_tag(read_word_tag),
    .read_word_data(read_word_data),
    .read_word_pop(read_word_pop),
    .pll_lock(pll_lock),
    .dco_present(dco_present),
    .adc_up(adc_up),
    .clk_proc(clk_proc),
    .rst_proc(rst_proc),
    .reg_sel(bus_sel),
    .reg_we(bus_we),
    .reg_addr(bus_addr),
    .reg_wdata(bus_wdata),
    .reg_rdata(bus_rdata),
    .offset_sel(bus_offset_sel),
    .mask_sel(bus_mask_sel),
    .table_addr(bus_table_addr),
    .table_rdata(bus_table_rdata),
    .bus_active(bus_active),
    .spectrum_rd_en(spectrum_rd_en),
    .spectrum_bin(spectrum_bin),
    .spectrum_valid(spectrum_valid),
    .spectrum_cross_re(spectrum_cross_re),
    .spectrum_cross_im(spectrum_cross_im),
    .spectrum_power(spectrum_power),
    .spectrum_hold(host_spectrum_hold),
    .spectrum_hold_ack(spectrum_hold_ack)
  );

  // A random-mode sweep holds the spectra as the host does.
  assign spectrum_hold = host_spectrum_hold | sweep_hold;

  // SDRAM CAPTURE
  sdram_capture sdram (
    .clk_proc(clk_proc),
    .rst_proc(rst_proc),
    .reg_sel(reg_sel[11]),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[11]),
    .lane_valid(capture_valid),
    .lane_tie(capture_tie),
    .lane_ideal(capture_ideal),
    .lane_ok(capture_ok),
    .chan_ok(capture_chan_ok),
    .frame_arm(frame_arm),
    .frame_start(frame_start),
    .clk_usb(clk_usb),
    .rst_usb(rst_usb),
    .sdram_ready(sdram_ready),
    .read_request(read_request),
    .read_tag(read_tag),
    .read_address(read_address),
    .read_count(read_count),
    .read_word_valid(read_word_valid),
    .read_word_end(read_word_end),
    .read_word_tag(read_word_tag),
    .read_word_data(read_word_data),
    .read_word_pop(read_word_pop),
    .clk_sdram(clk_sdram),
    .clk_sdram_rd(clk_sdram_rd),
    .rst_sdram(rst_sdram),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_csn(sdram_csn),
    .sdram_rasn(sdram_rasn),
    .sdram_casn(sdram_casn),
    .sdram_wen(sdram_wen),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq)
  );

  // LEDS
  // A slow count of clk_proc blinks led[3], so a stopped processing clock is
  // visible on the board.
  logic [24:0] blink;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) blink <= '0;
    else blink <= blink + 1'b1;

  assign led = {blink[24], dac_running, adc_up[1], adc_up[0]};
  assign status_led = {usb_pll_lock, !rst_proc, dco_present[1], dco_present[0], pll_lock};

endmodule
