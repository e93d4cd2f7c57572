// ============================================================================
// stx_cfd.sv  Constant-fraction timing of kept channels
// ============================================================================

module stx_cfd
  import stx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // configuration
  input  logic [7:0]                                cfg_cfd_frac,
  input  logic [15:0]                               cfg_cfd_offset,

  // drain from the ingress
  input  logic                                      drn_valid,
  output logic                                      drn_done,
  input  logic [15:0]                               drn_tag,
  input  logic [7:0]                                drn_first_cell,
  input  logic [CHANNELS-1:0]                       drn_keep,
  input  logic [CHANNELS-1:0]                       drn_amp_only,
  input  logic [CHANNELS*SAMPLE_W-1:0]              drn_peak,
  input  logic [CHANNELS*PULSE_SAMPLES*SAMPLE_W-1:0] drn_sample,
  input  logic [CHANNELS*PULSE_SAMPLES*TIME_W-1:0]  drn_time,

  // pulses to the queue
  output logic                                      pls_valid,
  input  logic                                      pls_ready,
  output logic [PULSE_SAMPLES*SAMPLE_W-1:0]         pls_sample,
  output logic [PULSE_SAMPLES*TIME_W-1:0]           pls_time,
  output logic [15:0]                               pls_start,
  output logic [2:0]                                pls_chan,
  output logic [15:0]                               pls_tag,
  output logic [7:0]                                pls_first_cell,
  output logic                                      pls_amp_only,
  output logic                                      pls_paired,
  output logic                                      pls_no_cross,

  // status
  output logic                                      cfd_idle
);

  localparam int N = PULSE_SAMPLES;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_EQUAL,
    SEARCH_BELOW,
    SEARCH_PICK,
    SEARCH_DIFF,
    SEARCH_PRODUCT,
    SEARCH_FULL
  } search_state_t;

  // ===========================================================================
  // Configuration entry registers
  // ===========================================================================

  logic [7:0]  frac_q;
  logic [15:0] offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_q   <= '0;
      offset_q <= '0;
    end else begin
      frac_q   <= cfg_cfd_frac;
      offset_q <= cfg_cfd_offset;
    end
  end

  // ===========================================================================
  // Bank tracking
  // ===========================================================================

  logic                bank_active;
  logic [CHANNELS-1:0] pending;
  logic [2:0]          next_chan;
  logic                search_start;
  logic                bank_done;

  search_state_t       search_state;
  logic                div_busy;
  logic                div_done;
  logic                div_start;
  logic                out_accept;

  always_comb begin
    next_chan = '0;
    for (int c = CHANNELS - 1; c >= 0; c--)
      if (pending[c])
        next_chan = 3'(c);
  end

  assign search_start = bank_active && !drn_done && pending != '0 && search_state == SEARCH_IDLE;

  // Done on the edge that loads the last kept channel into the output
  // register, at once for an empty bank. That pulse may still wait there for
  // the queue, because nothing reads the bank after its load.
  assign bank_done = bank_active && !drn_done && pending == '0 && search_state == SEARCH_IDLE
                     && !div_busy && (!div_done || out_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      pending     <= '0;
      drn_done    <= 1'b0;
    end else begin
      drn_done <= bank_done;
      if (drn_done) begin
        bank_active <= 1'b0;
      end else if (!bank_active && drn_valid) begin
        bank_active <= 1'b1;
        pending     <= drn_keep;
      end else if (search_start) begin
        pending[next_chan] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Channel select
  // ===========================================================================

  // One channel multiplexer serves the search in EQUAL, BELOW and PICK and,
  // at other times, shows the divider's channel for the load of the output
  // samples, so the search never stalls. The two never meet, because a
  // search starts either on an empty divider or one cycle after a divider
  // start, and reads the multiplexer before a division of at least 5 cycles
  // can end. output_on_channel checks this.
  logic [2:0]            search_chan;
  logic [2:0]            div_chan;
  logic [2:0]            mux_chan;
  logic [N*SAMPLE_W-1:0] mux_sample;
  logic [N*TIME_W-1:0]   mux_time;
  logic signed [SAMPLE_W-1:0] mux_y [N];
  logic signed [TIME_W-1:0]   mux_t [N];

  logic search_reads;

  assign search_reads = search_state == SEARCH_EQUAL || search_state == SEARCH_BELOW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mux_chan <= '0;
    else if (search_start)
      mux_chan <= next_chan;
    else if (search_reads)
      mux_chan <= search_chan;
    else
      mux_chan <= div_chan;
  end

  // The banks of channels 0 and 1 lie under the west calibration stack,
  // those of 6 and 7 under the east one and those of 2 to 5 over the queue
  // stack. Each side selects its own channel first, and the unit chooses
  // among the three words.
  localparam int WORD_BITS = N * (SAMPLE_W + TIME_W);

  logic [CHANNELS*WORD_BITS-1:0] drn_word;
  logic [WORD_BITS-1:0]          side_word [3];
  logic [1:0]                    middle_select;
  logic [WORD_BITS-1:0]          mux_word;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_drain
    assign drn_word[c*WORD_BITS +: WORD_BITS] = {drn_time[c*N*TIME_W +: N*TIME_W],
                                                 drn_sample[c*N*SAMPLE_W +: N*SAMPLE_W]};
  end

  assign middle_select = 2'(mux_chan - 3'd2);

  stx_drain_select #(.WAYS(2), .WIDTH(WORD_BITS)) u_select_west (
    .select (mux_chan[0]),
    .word   (drn_word[0 +: 2*WORD_BITS]),
    .chosen (side_word[0])
  );

  stx_drain_select #(.WAYS(4), .WIDTH(WORD_BITS)) u_select_middle (
    .select (middle_select),
    .word   (drn_word[2*WORD_BITS +: 4*WORD_BITS]),
    .chosen (side_word[1])
  );

  stx_drain_select #(.WAYS(2), .WIDTH(WORD_BITS)) u_select_east (
    .select (mux_chan[0]),
    .word   (drn_word[6*WORD_BITS +: 2*WORD_BITS]),
    .chosen (side_word[2])
  );

  always_comb begin
    if (mux_chan < 3'd2)
      mux_word = side_word[0];
    else if (mux_chan > 3'd5)
      mux_word = side_word[2];
    else
      mux_word = side_word[1];
  end

  assign mux_sample = mux_word[0 +: N*SAMPLE_W];
  assign mux_time   = mux_word[N*SAMPLE_W +: N*TIME_W];

  for (genvar i = 0; i < N; i++) begin : g_word
    assign mux_y[i] = mux_sample[i*SAMPLE_W +: SAMPLE_W];
    assign mux_t[i] = mux_time[i*TIME_W +: TIME_W];
  end

  // ===========================================================================
  // Search
  // ===========================================================================

  logic signed [SAMPLE_W-1:0] peak_q;
  logic                       amp_only_q;
  logic                       paired_q;
  logic signed [SAMPLE_W-1:0] threshold_q;
  logic signed [21:0]         threshold_product;
  logic [N-1:0]               equal_q;
  logic [N-1:0]               below_thr_q;
  logic [N-1:0]               before_peak_q;
  logic [N-1:0]               before_peak;
  logic [N-1:0]               candidate;
  logic [N-1:0]               pick_low;
  logic [N-1:0]               pick_high;
  logic                       found;
  logic                       found_q;
  logic signed [SAMPLE_W-1:0] y_low;
  logic signed [SAMPLE_W-1:0] y_high;
  logic signed [TIME_W-1:0]   t_low;
  logic signed [TIME_W-1:0]   t_high;
  logic signed [SAMPLE_W-1:0] y_low_q;
  logic signed [SAMPLE_W-1:0] y_high_q;
  logic signed [TIME_W-1:0]   t_low_q;
  logic signed [TIME_W-1:0]   t_high_q;
  logic [14:0]                rise_q;
  logic [13:0]                span_q;
  logic signed [16:0]         step_q;
  logic [15:0]                step_abs;
  logic [29:0]                dividend_q;
  logic [13:0]                divisor_q;
  logic [15:0]                divisor3_q;
  logic                       negative_q;
  logic                       short_q;

  assign threshold_product = peak_q * $signed({1'b0, frac_q});

  // p is the first sample equal to the peak, so before_peak[i] means i < p
  always_comb begin
    for (int i = 0; i < N; i++)
      before_peak[i] = (equal_q & N'((1 << (i + 1)) - 1)) == '0;
  end

  // j is the last sample below the threshold before the peak, k the first at or above it
  assign candidate = below_thr_q & before_peak_q;
  assign found     = candidate != '0;

  always_comb begin
    pick_low = '0;
    if (found) begin
      for (int i = 0; i < N; i++)
        if (candidate[i])
          pick_low = N'(1) << i;
    end else begin
      for (int i = N - 1; i >= 0; i--)
        if (!below_thr_q[i])
          pick_low = N'(1) << i;
    end
  end

  assign pick_high = pick_low << 1;

  always_comb begin
    y_low  = '0;
    y_high = '0;
    t_low  = '0;
    t_high = '0;
    for (int i = 0; i < N; i++) begin
      y_low  = y_low  | (pick_low[i]  ? mux_y[i] : '0);
      y_high = y_high | (pick_high[i] ? mux_y[i] : '0);
      t_low  = t_low  | (pick_low[i]  ? mux_t[i] : '0);
      t_high = t_high | (pick_high[i] ? mux_t[i] : '0);
    end
  end

  assign step_abs = step_q[16] ? 16'(-step_q) : step_q[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
    end else begin
      case (search_state)
        SEARCH_IDLE:    if (search_start) search_state <= SEARCH_EQUAL;
        SEARCH_EQUAL:   search_state <= SEARCH_BELOW;
        SEARCH_BELOW:   search_state <= SEARCH_PICK;
        SEARCH_PICK:    search_state <= SEARCH_DIFF;
        SEARCH_DIFF:    search_state <= SEARCH_PRODUCT;
        SEARCH_PRODUCT: search_state <= SEARCH_FULL;
        SEARCH_FULL:    if (div_start) search_state <= SEARCH_IDLE;
        default:        search_state <= SEARCH_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_chan <= next_chan;
      peak_q      <= drn_peak[next_chan*SAMPLE_W +: SAMPLE_W];
      amp_only_q  <= drn_amp_only[next_chan];
      paired_q    <= drn_keep[next_chan] && drn_keep[next_chan ^ 3'd1];
    end

    // peak position and threshold
    if (search_state == SEARCH_EQUAL) begin
      threshold_q <= SAMPLE_W'(threshold_product >>> 8);
      for (int i = 0; i < N; i++)
        equal_q[i] <= mux_y[i] == peak_q;
    end

    // samples below the threshold
    if (search_state == SEARCH_BELOW) begin
      before_peak_q <= before_peak;
      for (int i = 0; i < N; i++)
        below_thr_q[i] <= mux_y[i] < threshold_q;
    end

    // the two samples around the crossing
    if (search_state == SEARCH_PICK) begin
      found_q  <= found;
      y_low_q  <= y_low;
      y_high_q <= y_high;
      t_low_q  <= t_low;
      t_high_q <= t_high;
    end

    // A pulse without a crossing divides 0 by 1 and keeps t_k.
    if (search_state == SEARCH_DIFF) begin
      rise_q <= found_q ? 15'(16'(threshold_q) - 16'(y_low_q)) : 15'd0;
      span_q <= found_q ? 14'(16'(y_high_q) - 16'(y_low_q)) : 14'd1;
      step_q <= 17'(t_high_q) - 17'(t_low_q);
    end

    // With rise no larger than span the quotient is at most |step|, so a
    // step below 2^10 lets the divider skip its first three digits.
    if (search_state == SEARCH_PRODUCT) begin
      dividend_q <= 30'(rise_q) * 30'(step_abs);
      divisor_q  <= span_q;
      divisor3_q <= 16'(span_q) + {1'b0, span_q, 1'b0};
      negative_q <= step_q[16];
      short_q    <= step_abs[15:10] == '0 && rise_q <= {1'b0, span_q};
    end
  end

  // ===========================================================================
  // Divider
  // ===========================================================================

  logic [15:0]              quotient;
  logic signed [TIME_W-1:0] div_base;
  logic                     div_negative;
  logic                     div_no_cross;
  logic                     div_amp_only;
  logic                     div_paired;

  assign div_start = search_state == SEARCH_FULL && !div_busy && (!div_done || out_accept);

  always_ff @(posedge clk) begin
    if (div_start) begin
      div_chan     <= search_chan;
      div_base     <= t_low_q;
      div_negative <= negative_q;
      div_no_cross <= !found_q;
      div_amp_only <= amp_only_q;
      div_paired   <= paired_q;
    end
  end

  stx_cfd_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (div_start),
    .dividend       (dividend_q),
    .divisor        (divisor_q),
    .divisor3       (divisor3_q),
    .short_quotient (short_q),
    .busy           (div_busy),
    .done           (div_done),
    .accept         (out_accept),
    .quotient       (quotient)
  );

  // ===========================================================================
  // Start time and output registers
  // ===========================================================================

  logic signed [17:0] crossing;
  logic signed [17:0] start_wide;
  logic signed [15:0] start_time;

  assign crossing   = 18'(div_base) + (div_negative ? -18'(quotient) : 18'(quotient));
  assign start_wide = crossing - 18'($signed(offset_q));
  assign start_time = start_wide < 18'(START_MIN) ? 16'(START_MIN)
                    : start_wide > 18'(START_MAX) ? 16'(START_MAX)
                    : 16'(start_wide);

  // Descriptor and samples load on one edge, while the queue takes the
  // previous pulse, so pulses follow each other without a gap. Loads are
  // held 8 cycles apart, the queue's write time, because a short division
  // after a full one would otherwise finish sooner.
  logic [2:0] out_wait;

  assign out_accept = div_done && out_wait == '0 && (!pls_valid || pls_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wait  <= '0;
      pls_valid <= 1'b0;
    end else begin
      if (out_accept)
        out_wait <= 3'd7;
      else if (out_wait != '0)
        out_wait <= out_wait - 3'd1;
      if (out_accept)
        pls_valid <= 1'b1;
      else if (pls_ready)
        pls_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_accept) begin
      pls_start      <= start_time;
      pls_chan       <= div_chan;
      pls_tag        <= drn_tag;
      pls_first_cell <= drn_first_cell;
      pls_amp_only   <= div_amp_only;
      pls_paired     <= div_paired;
      pls_no_cross   <= div_no_cross;
      pls_sample     <= mux_sample;
      pls_time       <= mux_time;
    end
  end

  assign cfd_idle = !bank_active && search_state == SEARCH_IDLE && !div_busy && !div_done && !pls_valid;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      crossing_bracketed : assert (!(search_state == SEARCH_DIFF && found_q) || y_high_q >= threshold_q);
      output_on_channel  : assert (!out_accept || mux_chan == div_chan);
      search_on_channel  : assert (!(search_state inside {SEARCH_EQUAL, SEARCH_BELOW, SEARCH_PICK})
                                   || mux_chan == search_chan);
      drain_while_bank   : assert (!drn_done || bank_active);
    end
  end

endmodule
