// ============================================================================
// stx_ingress_channel.sv  Correction, baseline and peak of one channel
// ============================================================================

module stx_ingress_channel
  import stx_pkg::*;
(
  input  logic                  clk,

  // calibration stage
  input  logic [RAW_W-1:0]      raw,
  input  logic [PED_W-1:0]      pedestal,
  input  logic [TIME_W-1:0]     cell_time,
  input  logic [TIME_W-1:0]     time_offset,

  // baseline stage
  input  logic                  sum_load,
  input  logic                  sum_add,

  // peak stage
  input  logic                  peak_load,
  input  logic                  peak_update,

  output logic [WORD_W-1:0]     word_bank0,
  output logic [WORD_W-1:0]     word_bank1,
  output logic [SAMPLE_W-1:0]   peak
);

  logic signed [12:0]         corrected_q;
  logic [TIME_W-1:0]          time_q;
  logic signed [14:0]         sum_q;
  logic signed [12:0]         baseline;
  logic signed [SAMPLE_W-1:0] sample;
  logic signed [SAMPLE_W-1:0] stored;

  // ---------------------------------------------------------------------------
  // Correction and window-relative time
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    corrected_q <= $signed({1'b0, raw}) - $signed({1'b0, pedestal});
    time_q      <= cell_time + time_offset;
  end

  // ---------------------------------------------------------------------------
  // Baseline and stored sample
  // ---------------------------------------------------------------------------

  assign baseline = sum_q[14:2];
  assign sample   = 14'(corrected_q) - 14'(baseline);

  always_ff @(posedge clk) begin
    if (sum_load)
      sum_q <= 15'(corrected_q);
    else if (sum_add)
      sum_q <= sum_q + 15'(corrected_q);
  end

  // Two copies of the word register, one per bank, to halve the load on each.
  always_ff @(posedge clk) begin
    word_bank0 <= {time_q, sample};
    word_bank1 <= {time_q, sample};
  end

  // ---------------------------------------------------------------------------
  // Running peak
  // ---------------------------------------------------------------------------

  assign stored = word_bank0[SAMPLE_W-1:0];

  always_ff @(posedge clk) begin
    if (peak_load)
      peak <= stored;
    else if (peak_update && stored > $signed(peak))
      peak <= stored;
  end

endmodule
