// ============================================================================
// stx_cfd_divider.sv  Radix-4 iterative divider for the crossing
// ============================================================================

module stx_cfd_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [29:0] dividend,
  input  logic [13:0] divisor,
  input  logic [15:0] divisor3,
  input  logic        short_quotient,

  output logic        busy,
  output logic        done,
  input  logic        accept,
  output logic [15:0] quotient
);

  // The dividend is below divisor * 2^16, so the quotient fits 16 bits and
  // 8 steps of 2 bits suffice. The first step runs on the load edge. A short
  // division has a quotient below 2^10, whose first three digits are zero,
  // so it starts at the fourth step and takes 5 cycles instead of 8.

  logic [13:0] rem_q;
  logic [13:0] low_q;
  logic [13:0] div_q;
  logic [15:0] div3_q;
  logic [2:0]  step_q;

  logic [13:0] step_rem_in;
  logic [1:0]  step_bits;
  logic [13:0] step_div;
  logic [15:0] step_div3;
  logic [15:0] partial;
  logic [1:0]  digit;
  logic [15:0] subtrahend;
  logic [13:0] step_rem_out;

  // ---------------------------------------------------------------------------
  // One radix-4 step
  // ---------------------------------------------------------------------------

  logic [13:0] start_rem;
  logic [1:0]  start_bits;

  assign start_rem   = short_quotient ? dividend[23:10] : dividend[29:16];
  assign start_bits  = short_quotient ? dividend[9:8] : dividend[15:14];
  assign step_rem_in = start ? start_rem : rem_q;
  assign step_bits   = start ? start_bits : low_q[13:12];
  assign step_div    = start ? divisor : div_q;
  assign step_div3   = start ? divisor3 : div3_q;
  assign partial     = {step_rem_in, step_bits};

  always_comb begin
    if (partial >= step_div3) begin
      digit      = 2'd3;
      subtrahend = step_div3;
    end else if (partial >= {1'b0, step_div, 1'b0}) begin
      digit      = 2'd2;
      subtrahend = {1'b0, step_div, 1'b0};
    end else if (partial >= {2'b0, step_div}) begin
      digit      = 2'd1;
      subtrahend = {2'b0, step_div};
    end else begin
      digit      = 2'd0;
      subtrahend = '0;
    end
  end

  assign step_rem_out = 14'(partial - subtrahend);

  // ---------------------------------------------------------------------------
  // Iteration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      div_q  <= divisor;
      div3_q <= divisor3;
      low_q  <= short_quotient ? {dividend[7:0], 6'd0} : dividend[13:0];
    end else if (busy) begin
      low_q  <= {low_q[11:0], 2'b00};
    end
    if (start || busy) begin
      rem_q    <= step_rem_out;
      quotient <= {start ? 14'd0 : quotient[13:0], digit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      step_q <= '0;
    end else begin
      if (start) begin
        busy   <= 1'b1;
        done   <= 1'b0;
        step_q <= short_quotient ? 3'd4 : 3'd1;
      end else if (busy) begin
        step_q <= step_q + 3'd1;
        if (step_q == 3'd7) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else if (accept) begin
        done <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      start_after_result : assert (!start || (!busy && (!done || accept)));
      short_digits_zero  : assert (!start || !short_quotient || dividend[29:10] < 20'(divisor));
    end
  end

endmodule
