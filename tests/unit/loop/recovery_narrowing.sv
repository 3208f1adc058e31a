// Wide and narrowed forms of the loop's lock test and moved error, compared for every input.
module recovery_narrowing (
  input  logic signed [35:0] error,
  input  logic [23:0]        lock_limit,
  input  logic [47:0]        raw,
  input  logic [35:0]        period,
  output logic               same
);

  // LOCK TEST
  logic signed [36:0] wide_high, wide_low;
  logic               wide_small, narrow_small;
  logic signed [21:0] error_high;
  logic signed [20:0] bound_less;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0]        lower_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wide_high = (lock_limit[23:20] != 0) ? 37'sh0F_FFFF_FFFF : $signed({1'b0, lock_limit[19:0], 16'd0});
  assign wide_low = -wide_high;
  assign wide_small = 37'(error) < wide_high && 37'(error) > wide_low;

  assign error_high = 22'($signed(error[35:16]));
  assign bound_less = $signed({1'b0, lock_limit[19:0]}) - 21'sd1;
  assign lower_sum = {error_high, 1'b1} + {22'(bound_less), |error[15:0]};
  assign narrow_small = lock_limit[23:20] != 0
                        || (error_high < $signed({2'b0, lock_limit[19:0]}) && !lower_sum[22]);

  // MOVED ERROR
  // The error moved by one period towards zero, clamped to 36 bits and saturated to the 24-bit TIE.
  logic signed [47:0] wide_moved;
  logic signed [40:0] narrow_moved;
  logic               big, wide_fits, narrow_fits, wide_tie_fits, narrow_tie_fits;
  logic [23:0]        wide_tie, narrow_tie;
  logic [31:0]        narrow_out;

  assign wide_moved = raw[47] ? $signed(raw + {12'd0, period}) : $signed(raw - {12'd0, period});
  assign wide_fits = &wide_moved[47:35] || ~|wide_moved[47:35];
  assign wide_tie_fits = &wide_moved[47:39] || ~|wide_moved[47:39];
  assign wide_tie = wide_tie_fits ? wide_moved[39:16] : (wide_moved[47] ? 24'h80_0000 : 24'h7F_FFFF);

  assign big = !(&raw[47:40] || ~|raw[47:40]);
  assign narrow_moved = raw[47] ? $signed(raw[40:0] + {5'd0, period}) : $signed(raw[40:0] - {5'd0, period});
  assign narrow_fits = !big && (&narrow_moved[40:35] || ~|narrow_moved[40:35]);
  assign narrow_out = big ? raw[47:16] : 32'($signed(narrow_moved[40:16]));
  assign narrow_tie_fits = &narrow_out[31:23] || ~|narrow_out[31:23];
  assign narrow_tie = narrow_tie_fits ? narrow_out[23:0] : (narrow_out[31] ? 24'h80_0000 : 24'h7F_FFFF);

  // Only an error of at least half a period in size is moved.
  logic relevant;
  assign relevant = raw[47] ? $signed(raw) <= -$signed({13'd0, period[35:1]})
                            : $signed(raw) >= $signed({13'd0, period[35:1]});

  assign same = wide_small == narrow_small
                && (!relevant || (wide_fits == narrow_fits && (!wide_fits || wide_moved[35:0] == narrow_moved[35:0])
                                  && wide_tie == narrow_tie));

endmodule
