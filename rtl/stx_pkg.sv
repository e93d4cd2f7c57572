// ============================================================================
// stx_pkg.sv  Omegna-STX sizes and formats
// ============================================================================

package stx_pkg;

  // sizing parameter
  localparam int LANES = 2;

  // stream and window
  localparam int CHANNELS      = 8;
  localparam int STRIPS        = 4;
  localparam int RAW_W         = 12;
  localparam int WINDOW_CELLS  = 20;
  localparam int BASE_CELLS    = 4;
  localparam int PULSE_SAMPLES = 16;

  // formats
  localparam int SAMPLE_W  = 14;
  localparam int TIME_W    = 16;
  localparam int WORD_W    = SAMPLE_W + TIME_W;
  localparam int TPL_W     = 16;
  localparam int SUM_W     = 40;
  localparam int NARROW_W  = 22;
  localparam int AMP_W     = 20;
  localparam int CELLTIME_W = 20;
  localparam int PED_W     = 12;

  // start time range
  localparam int START_MIN = -4096;
  localparam int START_MAX = 8191;

  // queue and result entries
  localparam int QUEUE_PULSES = 32;
  localparam int ENTRIES      = 16;
  localparam int ENTRY_W      = 4;

  // lane schedule
  localparam int ROUND_CYCLES = 48;
  localparam int SLOT_CYCLES  = 16;
  localparam int LOOP_CYCLES  = 28;
  localparam int FULL_ROUNDS  = 3;
  localparam int LANE_PHASE   = 3;

endpackage
