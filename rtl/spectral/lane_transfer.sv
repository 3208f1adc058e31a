// Lane transfer H = S_out / S_in at one bin, as magnitude in dB and phase.
module lane_transfer #(
  parameter int FFT_LOG2N = 12
) (
  input  logic                      clk_proc,
  input  logic                      rst_proc,

  input  logic                      reg_sel,
  input  logic                      reg_we,
  input  logic [5:0]                reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */  // only the request fields are written
  input  logic [31:0]               reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]               reg_rdata,

  input  logic                      req_valid,         // sweep sequencer
  output logic                      req_ready,
  input  logic                      req_lane,
  input  logic [FFT_LOG2N-3:0]      req_bin,
  output logic                      done,
  output logic                      h_valid,
  output logic                      h_power_valid,
  output logic signed [15:0]        h_magnitude,       // 1/256 dB
  output logic signed [15:0]        h_phase,           // 2^-16 turn
  output logic signed [15:0]        h_power_ratio,     // 1/256 dB
  output logic [15:0]               h_seq,
  output logic                      h_unpaired,        // no agreement within 1024 reads
  output logic                      h_no_result,

  output logic [1:0]                xfer_rd_en,        // index is the lane
  output logic [FFT_LOG2N-3:0]      xfer_rd_bin,
  input  logic [1:0]                in_result_valid,
  input  logic [1:0]                out_result_valid,
  input  logic [1:0]                in_rd_valid,
  input  logic [1:0]                out_rd_valid,
  input  logic [1:0][35:0]          in_rd_cross_re,
  input  logic [1:0][35:0]          in_rd_cross_im,
  input  logic [1:0][35:0]          in_rd_power,
  input  logic [1:0][15:0]          in_rd_seq,
  input  logic [1:0][35:0]          out_rd_cross_re,
  input  logic [1:0][35:0]          out_rd_cross_im,
  input  logic [1:0][35:0]          out_rd_power,
  input  logic [1:0][15:0]          out_rd_seq
);

  localparam int BIN_BITS = FFT_LOG2N - 2;
  localparam int ITERATIONS = 20;
  localparam int MAX_ATTEMPTS = 1023;
  localparam logic [16:0] DB_SCALE = 17'd98642;   // 20*log10(2) * 256 * 2^6

  typedef enum logic [4:0] {
    IDLE, READ, WAIT, LOAD, NORMALIZE, PREROTATE, ROTATE,
    LOG_LOAD, LOG_NORMALIZE, LOG_LOW, LOG_HIGH, LOG_STEP, LOG_PRODUCT, LOG_SUM,
    SCALE_DIFFERENCE, SCALE_MULTIPLY, SCALE_SUM, SCALE_ROUND, FINISH
  } state_t;

  state_t state;

  // REQUESTS

  logic                request_pending;
  logic                request_lane;
  logic [BIN_BITS-1:0] request_bin;
  logic                lane;
  logic [BIN_BITS-1:0] bin;
  logic                start;

  assign req_ready = !rst_proc && state == IDLE && !request_pending;
  assign start = !rst_proc && state == IDLE && (request_pending || req_valid);

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      request_pending <= 0;
      request_lane <= 0;
      request_bin <= 0;
    end else begin
      if (reg_sel && reg_we && reg_addr == 6'h00) begin
        request_pending <= 1;
        request_lane <= reg_wdata[16];
        request_bin <= reg_wdata[BIN_BITS-1:0];
      end else if (state == IDLE) begin
        request_pending <= 0;
      end
    end
    if (start) begin
      lane <= request_pending ? request_lane : req_lane;
      bin <= request_pending ? request_bin : req_bin;
    end
  end

  assign xfer_rd_en = (state == READ) ? (lane ? 2'b10 : 2'b01) : 2'b00;
  assign xfer_rd_bin = bin;

  // OPERANDS
  // Operand 0 is S_in, 1 is S_out, 2 is P_in and 3 is P_out.

  logic signed [35:0] cross_re [2];
  logic signed [35:0] cross_im [2];
  logic [35:0]        power [2];
  logic [15:0]        seq;
  logic               results_exist;
  logic               paired;
  logic [9:0]         attempts;
  logic [1:0]         operand;
  logic [3:0]         operand_zero;

  // NORMALIZATION
  // Both parts shift left together while each still has a redundant sign bit, eight bits at
  // a time while there are at least eight, so a zero operand stops at 35.

  logic signed [35:0] work_re, work_im;
  logic [5:0]         normal_shift;
  logic [5:0]         spectrum_shift [2];
  logic               coarse_step, fine_step;

  function automatic logic sign_run(input logic [8:0] bits);
    sign_run = &bits || !(|bits);
  endfunction

  assign coarse_step = normal_shift <= 6'd27
                       && sign_run(work_re[35:27]) && sign_run(work_im[35:27]);
  assign fine_step = normal_shift < 6'd35
                     && work_re[35] == work_re[34] && work_im[35] == work_im[34];

  // CORDIC

  function automatic logic [23:0] atan(input logic [4:0] iteration);
    case (iteration)
      5'd0: atan = 24'd2097152;
      5'd1: atan = 24'd1238021;
      5'd2: atan = 24'd654136;
      5'd3: atan = 24'd332050;
      5'd4: atan = 24'd166669;
      5'd5: atan = 24'd83416;
      5'd6: atan = 24'd41718;
      5'd7: atan = 24'd20860;
      5'd8: atan = 24'd10430;
      5'd9: atan = 24'd5215;
      5'd10: atan = 24'd2608;
      5'd11: atan = 24'd1304;
      5'd12: atan = 24'd652;
      5'd13: atan = 24'd326;
      5'd14: atan = 24'd163;
      5'd15: atan = 24'd81;
      5'd16: atan = 24'd41;
      5'd17: atan = 24'd20;
      5'd18: atan = 24'd10;
      5'd19: atan = 24'd5;
      default: atan = 24'd0;
    endcase
  endfunction

  logic signed [26:0] cordic_x, cordic_y;
  logic signed [26:0] start_x, start_y;
  logic [23:0]        cordic_angle;
  logic [23:0]        angle [2];
  logic [4:0]         iteration;
  logic               rotate_second;    // second cycle of an iteration
  logic signed [26:0] x_shifted, y_shifted;

  // The first cycle of an iteration shifts both coordinates, and the second rotates from the two
  // registered shifts. A single shared shifter would put the shift and the add in one cycle.

  assign start_x = 27'($signed(work_re[35:12]));
  assign start_y = 27'($signed(work_im[35:12]));

  // LOG2
  // The value is shifted until its leading one reaches bit 35, and the next 18 bits
  // interpolate a 257-entry table of log2(1 + i/256).

  logic [35:0]        log_input;
  logic [35:0]        log_work;
  logic [5:0]         log_shift;
  logic [7:0]         log_index;
  logic [9:0]         log_fraction;
  logic [8:0]         table_address;
  logic [16:0]        table_data;
  logic [16:0]        table_low;
  logic [8:0]         table_step;          // the table rises at most 369 per entry
  logic [18:0]        step_product;
  logic signed [23:0] log_value [4];
  logic signed [23:0] log_result;

  assign log_input = operand[1] ? power[operand[0]] : 36'(cordic_x);
  assign log_index = log_work[34:27];
  assign log_fraction = log_work[26:17];
  assign table_address = (state == LOG_HIGH) ? {1'b0, log_index} + 9'd1 : {1'b0, log_index};
  assign log_result = 24'({6'd35 - log_shift, 16'd0}) + 24'(table_low)
                      + ((24'(step_product) + 24'd512) >> 10)
                      - (operand[1] ? 24'd0 : 24'({spectrum_shift[operand[0]], 16'd0}));

  always_ff @(posedge clk_proc) begin
    case (table_address)
        0: table_data <= 17'd0;        1: table_data <= 17'd369;      2: table_data <= 17'd736;
        3: table_data <= 17'd1102;     4: table_data <= 17'd1466;     5: table_data <= 17'd1829;
        6: table_data <= 17'd2190;     7: table_data <= 17'd2551;     8: table_data <= 17'd2909;
        9: table_data <= 17'd3267;    10: table_data <= 17'd3623;    11: table_data <= 17'd3978;
       12: table_data <= 17'd4331;    13: table_data <= 17'd4683;    14: table_data <= 17'd5034;
       15: table_data <= 17'd5384;    16: table_data <= 17'd5732;    17: table_data <= 17'd6079;
       18: table_data <= 17'd6425;    19: table_data <= 17'd6769;    20: table_data <= 17'd7112;
       21: table_data <= 17'd7454;    22: table_data <= 17'd7795;    23: table_data <= 17'd8134;
       24: table_data <= 17'd8473;    25: table_data <= 17'd8810;    26: table_data <= 17'd9146;
       27: table_data <= 17'd9480;    28: table_data <= 17'd9814;    29: table_data <= 17'd10146;
       30: table_data <= 17'd10477;   31: table_data <= 17'd10807;   32: table_data <= 17'd11136;
       33: table_data <= 17'd11464;   34: table_data <= 17'd11791;   35: table_data <= 17'd12116;
       36: table_data <= 17'd12440;   37: table_data <= 17'd12764;   38: table_data <= 17'd13086;
       39: table_data <= 17'd13407;   40: table_data <= 17'd13727;   41: table_data <= 17'd14046;
       42: table_data <= 17'd14363;   43: table_data <= 17'd14680;   44: table_data <= 17'd14996;
       45: table_data <= 17'd15310;   46: table_data <= 17'd15624;   47: table_data <= 17'd15937;
       48: table_data <= 17'd16248;   49: table_data <= 17'd16559;   50: table_data <= 17'd16868;
       51: table_data <= 17'd17177;   52: table_data <= 17'd17484;   53: table_data <= 17'd17791;
       54: table_data <= 17'd18096;   55: table_data <= 17'd18401;   56: table_data <= 17'd18704;
       57: table_data <= 17'd19007;   58: table_data <= 17'd19308;   59: table_data <= 17'd19609;
       60: table_data <= 17'd19909;   61: table_data <= 17'd20207;   62: table_data <= 17'd20505;
       63: table_data <= 17'd20802;   64: table_data <= 17'd21098;   65: table_data <= 17'd21393;
       66: table_data <= 17'd21687;   67: table_data <= 17'd21980;   68: table_data <= 17'd22272;
       69: table_data <= 17'd22564;   70: table_data <= 17'd22854;   71: table_data <= 17'd23144;
       72: table_data <= 17'd23433;   73: table_data <= 17'd23720;   74: table_data <= 17'd24007;
       75: table_data <= 17'd24293;   76: table_data <= 17'd24579;   77: table_data <= 17'd24863;
       78: table_data <= 17'd25146;   79: table_data <= 17'd25429;   80: table_data <= 17'd25711;
       81: table_data <= 17'd25992;   82: table_data <= 17'd26272;   83: table_data <= 17'd26551;
       84: table_data <= 17'd26830;   85: table_data <= 17'd27108;   86: table_data <= 17'd27384;
       87: table_data <= 17'd27660;   88: table_data <= 17'd27936;   89: table_data <= 17'd28210;
       90: table_data <= 17'd28484;   91: table_data <= 17'd28757;   92: table_data <= 17'd29029;
       93: table_data <= 17'd29300;   94: table_data <= 17'd29571;   95: table_data <= 17'd29840;
       96: table_data <= 17'd30109;   97: table_data <= 17'd30378;   98: table_data <= 17'd30645;
       99: table_data <= 17'd30912;  100: table_data <= 17'd31178;  101: table_data <= 17'd31443;
      102: table_data <= 17'd31707;  103: table_data <= 17'd31971;  104: table_data <= 17'd32234;
      105: table_data <= 17'd32496;  106: table_data <= 17'd32758;  107: table_data <= 17'd33019;
      108: table_data <= 17'd33279;  109: table_data <= 17'd33538;  110: table_data <= 17'd33797;
      111: table_data <= 17'd34055;  112: table_data <= 17'd34312;  113: table_data <= 17'd34569;
      114: table_data <= 17'd34825;  115: table_data <= 17'd35080;  116: table_data <= 17'd35334;
      117: table_data <= 17'd35588;  118: table_data <= 17'd35841;  119: table_data <= 17'd36094;
      120: table_data <= 17'd36346;  121: table_data <= 17'd36597;  122: table_data <= 17'd36847;
      123: table_data <= 17'd37097;  124: table_data <= 17'd37346;  125: table_data <= 17'd37595;
      126: table_data <= 17'd37842;  127: table_data <= 17'd38090;  128: table_data <= 17'd38336;
      129: table_data <= 17'd38582;  130: table_data <= 17'd38827;  131: table_data <= 17'd39072;
      132: table_data <= 17'd39316;  133: table_data <= 17'd39559;  134: table_data <= 17'd39802;
      135: table_data <= 17'd40044;  136: table_data <= 17'd40286;  137: table_data <= 17'd40527;
      138: table_data <= 17'd40767;  139: table_data <= 17'd41006;  140: table_data <= 17'd41246;
      141: table_data <= 17'd41484;  142: table_data <= 17'd41722;  143: table_data <= 17'd41959;
      144: table_data <= 17'd42196;  145: table_data <= 17'd42432;  146: table_data <= 17'd42667;
      147: table_data <= 17'd42902;  148: table_data <= 17'd43137;  149: table_data <= 17'd43370;
      150: table_data <= 17'd43603;  151: table_data <= 17'd43836;  152: table_data <= 17'd44068;
      153: table_data <= 17'd44300;  154: table_data <= 17'd44530;  155: table_data <= 17'd44761;
      156: table_data <= 17'd44990;  157: table_data <= 17'd45220;  158: table_data <= 17'd45448;
      159: table_data <= 17'd45676;  160: table_data <= 17'd45904;  161: table_data <= 17'd46131;
      162: table_data <= 17'd46357;  163: table_data <= 17'd46583;  164: table_data <= 17'd46809;
      165: table_data <= 17'd47034;  166: table_data <= 17'd47258;  167: table_data <= 17'd47482;
      168: table_data <= 17'd47705;  169: table_data <= 17'd47928;  170: table_data <= 17'd48150;
      171: table_data <= 17'd48372;  172: table_data <= 17'd48593;  173: table_data <= 17'd48813;
      174: table_data <= 17'd49034;  175: table_data <= 17'd49253;  176: table_data <= 17'd49472;
      177: table_data <= 17'd49691;  178: table_data <= 17'd49909;  179: table_data <= 17'd50127;
      180: table_data <= 17'd50344;  181: table_data <= 17'd50560;  182: table_data <= 17'd50776;
      183: table_data <= 17'd50992;  184: table_data <= 17'd51207;  185: table_data <= 17'd51422;
      186: table_data <= 17'd51636;  187: table_data <= 17'd51850;  188: table_data <= 17'd52063;
      189: table_data <= 17'd52276;  190: table_data <= 17'd52488;  191: table_data <= 17'd52700;
      192: table_data <= 17'd52911;  193: table_data <= 17'd53122;  194: table_data <= 17'd53332;
      195: table_data <= 17'd53542;  196: table_data <= 17'd53751;  197: table_data <= 17'd53960;
      198: table_data <= 17'd54169;  199: table_data <= 17'd54377;  200: table_data <= 17'd54584;
      201: table_data <= 17'd54791;  202: table_data <= 17'd54998;  203: table_data <= 17'd55204;
      204: table_data <= 17'd55410;  205: table_data <= 17'd55615;  206: table_data <= 17'd55820;
      207: table_data <= 17'd56025;  208: table_data <= 17'd56229;  209: table_data <= 17'd56432;
      210: table_data <= 17'd56635;  211: table_data <= 17'd56838;  212: table_data <= 17'd57040;
      213: table_data <= 17'd57242;  214: table_data <= 17'd57443;  215: table_data <= 17'd57644;
      216: table_data <= 17'd57845;  217: table_data <= 17'd58045;  218: table_data <= 17'd58245;
      219: table_data <= 17'd58444;  220: table_data <= 17'd58643;  221: table_data <= 17'd58841;
      222: table_data <= 17'd59039;  223: table_data <= 17'd59237;  224: table_data <= 17'd59434;
      225: table_data <= 17'd59631;  226: table_data <= 17'd59827;  227: table_data <= 17'd60023;
      228: table_data <= 17'd60219;  229: table_data <= 17'd60414;  230: table_data <= 17'd60609;
      231: table_data <= 17'd60803;  232: table_data <= 17'd60997;  233: table_data <= 17'd61190;
      234: table_data <= 17'd61384;  235: table_data <= 17'd61576;  236: table_data <= 17'd61769;
      237: table_data <= 17'd61961;  238: table_data <= 17'd62152;  239: table_data <= 17'd62343;
      240: table_data <= 17'd62534;  241: table_data <= 17'd62725;  242: table_data <= 17'd62915;
      243: table_data <= 17'd63104;  244: table_data <= 17'd63294;  245: table_data <= 17'd63483;
      246: table_data <= 17'd63671;  247: table_data <= 17'd63859;  248: table_data <= 17'd64047;
      249: table_data <= 17'd64234;  250: table_data <= 17'd64421;  251: table_data <= 17'd64608;
      252: table_data <= 17'd64794;  253: table_data <= 17'd64980;  254: table_data <= 17'd65166;
      255: table_data <= 17'd65351;  256: table_data <= 17'd65536;
      default: table_data <= 17'd0;
    endcase
  end

  // SCALING
  // The product with DB_SCALE is split at bit 12 so that each half fits one multiplier.

  logic               scaling_power;
  logic signed [24:0] log_difference;
  logic signed [30:0] product_high;
  logic [28:0]        product_low;
  logic signed [42:0] scale_product;
  logic signed [20:0] magnitude_scaled;
  logic signed [20:0] power_scaled;
  logic signed [15:0] magnitude_db;
  logic signed [15:0] power_db;
  logic               spectrum_valid;
  logic               power_valid;

  assign magnitude_scaled = 21'((scale_product + 43'sd2097152) >>> 22);
  assign power_scaled = 21'((scale_product + 43'sd4194304) >>> 23);
  assign spectrum_valid = results_exist && paired && !operand_zero[0] && !operand_zero[1];
  assign power_valid = results_exist && paired && !operand_zero[2] && !operand_zero[3];

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (!value[20] && value[19:15] != '0)
      saturate = 16'sh7FFF;
    else if (value[20] && value[19:15] != '1)
      saturate = 16'sh8000;
    else
      saturate = 16'(value);
  endfunction

  // SEQUENCE

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      state <= IDLE;
      done <= 0;
      results_exist <= 0;
      paired <= 0;
      h_valid <= 0;
      h_power_valid <= 0;
      h_magnitude <= 0;
      h_phase <= 0;
      h_power_ratio <= 0;
      h_seq <= 0;
      h_unpaired <= 0;
      h_no_result <= 0;
    end else begin
      done <= 0;
      case (state)
        IDLE:
          if (start) begin
            attempts <= 0;
            state <= READ;
          end

        READ:
          state <= WAIT;

        WAIT:
          if (in_rd_valid[lane] && out_rd_valid[lane]) begin
            cross_re[0] <= in_rd_cross_re[lane];
            cross_im[0] <= in_rd_cross_im[lane];
            power[0] <= in_rd_power[lane];
            cross_re[1] <= out_rd_cross_re[lane];
            cross_im[1] <= out_rd_cross_im[lane];
            power[1] <= out_rd_power[lane];
            seq <= out_rd_seq[lane];
            results_exist <= in_result_valid[lane] && out_result_valid[lane];
            paired <= in_rd_seq[lane] == out_rd_seq[lane];
            operand <= 0;
            if (!(in_result_valid[lane] && out_result_valid[lane]))
              state <= FINISH;
            else if (in_rd_seq[lane] == out_rd_seq[lane])
              state <= LOAD;
            else if (attempts == 10'(MAX_ATTEMPTS))
              state <= FINISH;
            else begin
              attempts <= attempts + 10'd1;
              state <= READ;
            end
          end

        LOAD: begin
          work_re <= cross_re[operand[0]];
          work_im <= cross_im[operand[0]];
          operand_zero[operand] <= cross_re[operand[0]] == 0 && cross_im[operand[0]] == 0;
          normal_shift <= 0;
          state <= NORMALIZE;
        end

        NORMALIZE:
          if (coarse_step) begin
            work_re <= work_re <<< 8;
            work_im <= work_im <<< 8;
            normal_shift <= normal_shift + 6'd8;
          end else if (fine_step) begin
            work_re <= work_re <<< 1;
            work_im <= work_im <<< 1;
            normal_shift <= normal_shift + 6'd1;
          end else begin
            state <= PREROTATE;
          end

        PREROTATE: begin
          spectrum_shift[operand[0]] <= normal_shift;
          if (start_x < 0) begin
            cordic_x <= -start_x;
            cordic_y <= -start_y;
            cordic_angle <= 24'h800000;
          end else begin
            cordic_x <= start_x;
            cordic_y <= start_y;
            cordic_angle <= 0;
          end
          iteration <= 0;
          rotate_second <= 0;
          state <= ROTATE;
        end

        ROTATE: begin
          rotate_second <= !rotate_second;
          if (!rotate_second) begin
            x_shifted <= cordic_x >>> iteration;
            y_shifted <= cordic_y >>> iteration;
          end else begin
            cordic_x <= cordic_y[26] ? cordic_x - y_shifted : cordic_x + y_shifted;
            if (!cordic_y[26]) begin
              cordic_y <= cordic_y - x_shifted;
              cordic_angle <= cordic_angle + atan(iteration);
            end else begin
              cordic_y <= cordic_y + x_shifted;
              cordic_angle <= cordic_angle - atan(iteration);
            end
          end
          if (rotate_second) iteration <= iteration + 5'd1;
          if (rotate_second && iteration == 5'(ITERATIONS - 1))
            state <= LOG_LOAD;
        end

        LOG_LOAD: begin
          if (!operand[1])
            angle[operand[0]] <= cordic_angle;
          else
            operand_zero[operand] <= log_input == 0;
          log_work <= log_input;
          log_shift <= 0;
          state <= LOG_NORMALIZE;
        end

        LOG_NORMALIZE:
          if (log_shift <= 6'd27 && log_work[35:28] == 0) begin
            log_work <= log_work << 8;
            log_shift <= log_shift + 6'd8;
          end else if (log_shift < 6'd35 && !log_work[35]) begin
            log_work <= log_work << 1;
            log_shift <= log_shift + 6'd1;
          end else begin
            state <= LOG_LOW;
          end

        LOG_LOW:
          state <= LOG_HIGH;

        LOG_HIGH: begin
          table_low <= table_data;
          state <= LOG_STEP;
        end

        LOG_STEP: begin
          table_step <= 9'(table_data - table_low);
          state <= LOG_PRODUCT;
        end

        LOG_PRODUCT: begin
          step_product <= table_step * log_fraction;
          state <= LOG_SUM;
        end

        LOG_SUM: begin
          log_value[operand] <= log_result;
          operand <= operand + 2'd1;
          scaling_power <= 0;
          if (operand == 0)
            state <= LOAD;
          else if (operand == 3)
            state <= SCALE_DIFFERENCE;
          else
            state <= LOG_LOAD;
        end

        SCALE_DIFFERENCE: begin
          if (scaling_power)
            log_difference <= 25'(log_value[3]) - 25'(log_value[2]);
          else
            log_difference <= 25'(log_value[1]) - 25'(log_value[0]);
          state <= SCALE_MULTIPLY;
        end

        SCALE_MULTIPLY: begin
          product_high <= $signed(log_difference[24:12]) * $signed({1'b0, DB_SCALE});
          product_low <= log_difference[11:0] * DB_SCALE;
          state <= SCALE_SUM;
        end

        SCALE_SUM: begin
          scale_product <= (43'(product_high) <<< 12) + 43'(product_low);
          state <= SCALE_ROUND;
        end

        SCALE_ROUND:
          if (scaling_power) begin
            power_db <= saturate(power_scaled);
            state <= FINISH;
          end else begin
            magnitude_db <= saturate(magnitude_scaled);
            scaling_power <= 1;
            state <= SCALE_DIFFERENCE;
          end

        FINISH: begin
          h_valid <= spectrum_valid;
          h_power_valid <= power_valid;
          h_magnitude <= spectrum_valid ? magnitude_db : 16'sd0;
          h_phase <= spectrum_valid ? 16'((angle[1] - angle[0] + 24'd128) >> 8) : 16'sd0;
          h_power_ratio <= power_valid ? power_db : 16'sd0;
          h_seq <= seq;
          h_unpaired <= results_exist && !paired;
          h_no_result <= !results_exist;
          done <= 1;
          state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

  // REGISTERS

  logic [31:0] read_value;

  always_comb begin
    read_value = 0;
    case (reg_addr)
      6'h00: read_value = {15'd0, request_lane, 16'(request_bin)};
      6'h01: read_value = {27'd0, h_no_result, h_unpaired, h_power_valid, h_valid,
                           state != IDLE || request_pending};
      6'h02: read_value = 32'(h_magnitude);
      6'h03: read_value = 32'(h_phase);
      6'h04: read_value = 32'(h_power_ratio);
      6'h05: read_value = {16'd0, h_seq};
      default: read_value = 0;
    endcase
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      reg_rdata <= 0;
    else
      reg_rdata <= (reg_sel && !reg_we) ? read_value : 32'd0;
  end

endmodule
