// ============================================================================
// stx_ingress_bank.sv  One window bank of gated sample words
// ============================================================================

module stx_ingress_bank
  import stx_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       scan_en,
  input  logic [PULSE_SAMPLES-1:0]                   word_load,
  input  logic [CHANNELS*WORD_W-1:0]                 word_data,
  output logic [CHANNELS*PULSE_SAMPLES*SAMPLE_W-1:0] sample,
  output logic [CHANNELS*PULSE_SAMPLES*TIME_W-1:0]   time_rel
);

  logic [PULSE_SAMPLES-1:0] word_clk;

  // one gate per word position
  for (genvar w = 0; w < PULSE_SAMPLES; w++) begin : g_word
    logic [CHANNELS*WORD_W-1:0] word_q;

    stx_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );

    // Storage has no reset because every word is written before the bank is offered.
    always_ff @(posedge word_clk[w])
      word_q <= word_data;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
      assign sample[(c*PULSE_SAMPLES+w)*SAMPLE_W +: SAMPLE_W] = word_q[c*WORD_W +: SAMPLE_W];
      assign time_rel[(c*PULSE_SAMPLES+w)*TIME_W +: TIME_W]   = word_q[c*WORD_W+SAMPLE_W +: TIME_W];
    end
  end

endmodule
