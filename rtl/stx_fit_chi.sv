// ============================================================================
// stx_fit_chi.sv  Exact chi-square of the last fit round
// ============================================================================

module stx_fit_chi
  import stx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // sums of the last round, taken with its last sample
  input  logic                          sums_load,
  input  logic signed [SUM_W-1:0]       sum_yf,
  input  logic signed [SUM_W-1:0]       sum_yd,
  input  logic signed [SUM_W-1:0]       sum_ff,
  input  logic signed [SUM_W-1:0]       sum_fd,
  input  logic signed [SUM_W-1:0]       sum_dd,
  input  logic [30:0]                   sum_yy,

  // amplitude and amplitude-times-shift of that round
  input  logic                          start,
  input  logic [AMP_W-1:0]              amp,
  input  logic signed [AMP_W:0]         amp_shift,

  output logic                          finish,
  output logic [31:0]                   chi2,
  output logic                          busy
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  // X is taken as Syy 2^36 + a U + b V with U = a SFF + 2 b SFD - 2^19 SyF
  // and V = b SDD - 2^19 SyD, and is carried eight times over so that the
  // start value of every accumulator is a whole number.
  localparam int YF_W    = 34;
  localparam int YD_W    = 34;
  localparam int FF_W    = 37;
  localparam int FD_W    = 36;
  localparam int DD_W    = 36;
  localparam int TERM_W  = 40;
  localparam int MULT_W  = 22;
  localparam int DIGITS  = MULT_W / 2;
  localparam int U_W     = 63;
  localparam int V_W     = 61;
  localparam int X_W     = 83;
  localparam int X_SHIFT = 39;

  // ==========================================================================
  // Booth radix-4 multiples
  // ==========================================================================

  function automatic logic signed [TERM_W+1:0] term_multiple(input logic [2:0] bits,
                                                              input logic signed [TERM_W-1:0] value);
    logic signed [TERM_W+1:0] wide;
    wide = value;
    case (bits)
      3'b001, 3'b010: term_multiple = wide;
      3'b011:         term_multiple = wide <<< 1;
      3'b100:         term_multiple = -(wide <<< 1);
      3'b101, 3'b110: term_multiple = -wide;
      default:        term_multiple = '0;
    endcase
  endfunction

  function automatic logic signed [U_W+1:0] gain_multiple(input logic [2:0] bits,
                                                           input logic signed [U_W-1:0] value);
    logic signed [U_W+1:0] wide;
    wide = value;
    case (bits)
      3'b001, 3'b010: gain_multiple = wide;
      3'b011:         gain_multiple = wide <<< 1;
      3'b100:         gain_multiple = -(wide <<< 1);
      3'b101, 3'b110: gain_multiple = -wide;
      default:        gain_multiple = '0;
    endcase
  endfunction

  // ==========================================================================
  // Sums held from the last sample to the start
  // ==========================================================================

  logic signed [YF_W-1:0]  hold_yf;
  logic signed [YD_W-1:0]  hold_yd;
  logic signed [FF_W-1:0]  hold_ff;
  logic signed [FD_W-1:0]  hold_fd;
  logic signed [DD_W-1:0]  hold_dd;
  logic [30:0]             hold_yy;

  always_ff @(posedge clk) begin
    if (sums_load) begin
      hold_yf <= sum_yf[YF_W-1:0];
      hold_yd <= sum_yd[YD_W-1:0];
      hold_ff <= sum_ff[FF_W-1:0];
      hold_fd <= sum_fd[FD_W-1:0];
      hold_dd <= sum_dd[DD_W-1:0];
      hold_yy <= sum_yy;
    end
  end

  // ==========================================================================
  // Phase 1: 8U and 8V
  // ==========================================================================

  // The next round's sums can arrive while this phase runs, so the sums that
  // every step reads are copied at the start.
  logic signed [FF_W-1:0]    one_ff;
  logic signed [FD_W-1:0]    one_fd;
  logic signed [DD_W-1:0]    one_dd;
  logic [30:0]               one_yy;
  logic [AMP_W-1:0]          one_amp;
  logic signed [AMP_W:0]     one_amp_shift;
  logic [MULT_W:0]           one_a_bits;
  logic [MULT_W:0]           one_b_bits;
  logic signed [U_W-1:0]     one_u;
  logic signed [V_W-1:0]     one_v;
  logic [3:0]                one_left;
  logic                      one_done;

  logic signed [FF_W-1:0]    step_ff;
  logic signed [FD_W-1:0]    step_fd;
  logic signed [DD_W-1:0]    step_dd;
  logic signed [TERM_W-1:0]  ff_term;
  logic signed [TERM_W-1:0]  fd_term;
  logic signed [TERM_W-1:0]  dd_term;
  logic [MULT_W:0]           step_a_bits;
  logic [MULT_W:0]           step_b_bits;
  logic signed [MULT_W-1:0]  shift_wide;
  logic signed [U_W-1:0]     yf_start;
  logic signed [V_W-1:0]     yd_start;
  logic signed [U_W-1:0]     u_base;
  logic signed [V_W-1:0]     v_base;
  logic signed [U_W-1:0]     u_next;
  logic signed [V_W-1:0]     v_next;

  assign shift_wide  = amp_shift;
  assign step_ff     = start ? hold_ff : one_ff;
  assign step_fd     = start ? hold_fd : one_fd;
  assign step_dd     = start ? hold_dd : one_dd;
  assign step_a_bits = start ? {2'b00, amp, 1'b0} : one_a_bits;
  assign step_b_bits = start ? {shift_wide, 1'b0} : one_b_bits;

  assign ff_term = step_ff <<< 3;
  assign fd_term = step_fd <<< 4;
  assign dd_term = step_dd <<< 3;

  // -2^22 SyF and -2^22 SyD enter as start values, 4^11 = 2^22 steps ahead
  assign yf_start = hold_yf;
  assign yd_start = hold_yd;
  assign u_base   = start ? -(yf_start <<< 2) : one_u <<< 2;
  assign v_base   = start ? -(yd_start <<< 2) : one_v <<< 2;

  assign u_next = u_base
                + term_multiple(step_a_bits[MULT_W -: 3], ff_term)
                + term_multiple(step_b_bits[MULT_W -: 3], fd_term);
  assign v_next = v_base
                + term_multiple(step_b_bits[MULT_W -: 3], dd_term);

  always_ff @(posedge clk) begin
    one_ff     <= step_ff;
    one_fd     <= step_fd;
    one_dd     <= step_dd;
    one_a_bits <= step_a_bits << 2;
    one_b_bits <= step_b_bits << 2;
    one_u      <= u_next;
    one_v      <= v_next;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      one_yy        <= hold_yy;
      one_amp       <= amp;
      one_amp_shift <= amp_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      one_left <= '0;
      one_done <= 1'b0;
    end else begin
      if (start) begin
        one_left <= 4'(DIGITS - 1);
      end else if (one_left != 0) begin
        one_left <= one_left - 4'd1;
      end
      one_done <= one_left == 4'd1;
    end
  end

  // ==========================================================================
  // Phase 2: 8X = Syy 2^39 + a 8U + b 8V
  // ==========================================================================

  logic signed [U_W-1:0]     two_u;
  logic signed [V_W-1:0]     two_v;
  logic [MULT_W:0]           two_a_bits;
  logic [MULT_W:0]           two_b_bits;
  logic signed [X_W-1:0]     two_x;
  logic [3:0]                two_left;
  logic                      two_done;

  logic signed [U_W-1:0]     step_u;
  logic signed [U_W-1:0]     step_v;
  logic [MULT_W:0]           step2_a_bits;
  logic [MULT_W:0]           step2_b_bits;
  logic signed [MULT_W-1:0]  one_shift_wide;
  logic signed [X_W-1:0]     yy_start;
  logic signed [X_W-1:0]     x_base;
  logic signed [X_W-1:0]     x_next;

  assign one_shift_wide = one_amp_shift;
  assign step_u         = one_done ? one_u : two_u;
  assign step_v         = one_done ? one_v : two_v;
  assign step2_a_bits   = one_done ? {2'b00, one_amp, 1'b0} : two_a_bits;
  assign step2_b_bits   = one_done ? {one_shift_wide, 1'b0} : two_b_bits;

  // Syy 2^39 enters as Syy 2^17, 2^22 steps ahead
  assign yy_start = X_W'({one_yy, 19'd0});
  assign x_base   = one_done ? yy_start : two_x <<< 2;
  assign x_next   = x_base
                  + gain_multiple(step2_a_bits[MULT_W -: 3], step_u)
                  + gain_multiple(step2_b_bits[MULT_W -: 3], step_v);

  always_ff @(posedge clk) begin
    two_u      <= step_u;
    two_v      <= step_v[V_W-1:0];
    two_a_bits <= step2_a_bits << 2;
    two_b_bits <= step2_b_bits << 2;
    two_x      <= x_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      two_left <= '0;
      two_done <= 1'b0;
    end else begin
      if (one_done) begin
        two_left <= 4'(DIGITS - 1);
      end else if (two_left != 0) begin
        two_left <= two_left - 4'd1;
      end
      two_done <= two_left == 4'd1;
    end
  end

  // ==========================================================================
  // Floor to ADC counts squared, saturate
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (two_x[X_W-1:X_SHIFT+32] != '0) begin
      chi2 <= '1;
    end else begin
      chi2 <= two_x[X_SHIFT+31:X_SHIFT];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= two_done;
    end
  end

  assign busy = start || one_left != 0 || one_done || two_left != 0 || two_done || finish;

endmodule
