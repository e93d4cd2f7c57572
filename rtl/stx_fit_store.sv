// ============================================================================
// stx_fit_store.sv  Lane sample store, gated by word pair
// ============================================================================

module stx_fit_store
  import stx_pkg::*;
#(
  parameter int SYY_W = 31
) (
  input  logic                       clk,
  input  logic                       scan_en,

  // fill side
  input  logic                       write,
  input  logic [2:0]                 write_pair,
  input  logic [WORD_W-1:0]          write_even,
  input  logic [WORD_W-1:0]          write_odd,
  input  logic                       write_syy,
  input  logic [SYY_W-1:0]           syy_in,

  // issue side, one-hot word select
  input  logic [PULSE_SAMPLES-1:0]   read_select,
  output logic [WORD_W-1:0]          read_word,
  output logic [SYY_W-1:0]           syy
);

  localparam int PAIRS = PULSE_SAMPLES / 2;

  logic [WORD_W-1:0]    sample_words [PULSE_SAMPLES];
  logic                 syy_clk;

  // one clock gate per word pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic                 pair_clk;
    logic [2*WORD_W-1:0]  words;

    stx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pair == 3'(pair)),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      words <= {write_odd, write_even};
    end

    assign sample_words[2*pair]   = words[WORD_W-1:0];
    assign sample_words[2*pair+1] = words[2*WORD_W-1:WORD_W];
  end

  // sum of squares, one cycle after the last pair
  stx_clock_gate u_syy_gate (
    .clk         (clk),
    .enable      (write_syy),
    .test_enable (scan_en),
    .gated_clk   (syy_clk)
  );

  always_ff @(posedge syy_clk) begin
    syy <= syy_in;
  end

  // read
  always_comb begin
    read_word = '0;
    for (int index = 0; index < PULSE_SAMPLES; index++) begin
      read_word = read_word | (sample_words[index] & {WORD_W{read_select[index]}});
    end
  end

endmodule
