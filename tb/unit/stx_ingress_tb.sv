// ============================================================================
// stx_ingress_tb.sv  Ingress and constant-fraction unit testbench
// ============================================================================

`timescale 1ns/1ps

module stx_ingress_tb;
  import stx_pkg::*;

  localparam int STIM_MAX    = 16384;
  localparam int WINDOW_MAX  = 1024;
  localparam int PULSE_MAX   = 1024;
  localparam int WATCHDOG    = 400000;
  localparam int RECORD_W    = 528;
  localparam int CASE_SPAN   = 16;
  localparam logic [31:0] MISSING = 32'hFFFF_FFFF;

  localparam logic [3:0] OP_END    = 4'd0;
  localparam logic [3:0] OP_CAL    = 4'd1;
  localparam logic [3:0] OP_CONFIG = 4'd2;
  localparam logic [3:0] OP_ENABLE = 4'd3;
  localparam logic [3:0] OP_CELL   = 4'd4;
  localparam logic [3:0] OP_IDLE   = 4'd5;

  // ===========================================================================
  // Clock, reset and run options
  // ===========================================================================

  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  real   period_ns = 6.667;
  string case_name = "framing";
  string ready_mode = "random";
  int    seed = 1;
  int    gap_percent = 10;
  int    errors = 0;
  int    cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
  end

  always #(period_ns / 2.0) clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic                                       smp_valid = 1'b0;
  logic                                       smp_ready;
  logic                                       smp_first = 1'b0;
  logic [7:0]                                 smp_cell = '0;
  logic [15:0]                                smp_tag = '0;
  logic [CHANNELS*RAW_W-1:0]                  smp_data = '0;
  logic                                       cfg_enable = 1'b0;
  logic [12:0]                                cfg_noise_thr = '0;
  logic [12:0]                                cfg_amp_thr = '0;
  logic [19:0]                                cfg_ring_period = 20'h10000;
  logic [7:0]                                 cfg_cfd_frac = 8'h80;
  logic [15:0]                                cfg_cfd_offset = '0;
  logic                                       cal_wr_en = 1'b0;
  logic [7:0]                                 cal_wr_cell = '0;
  logic [2:0]                                 cal_wr_chan = '0;
  logic [31:0]                                cal_wr_data = '0;
  logic                                       drn_valid;
  logic                                       drn_done;
  logic [15:0]                                drn_tag;
  logic [7:0]                                 drn_first_cell;
  logic [CHANNELS-1:0]                        drn_keep;
  logic [CHANNELS-1:0]                        drn_amp_only;
  logic [CHANNELS*SAMPLE_W-1:0]               drn_peak;
  logic [CHANNELS*PULSE_SAMPLES*SAMPLE_W-1:0] drn_sample;
  logic [CHANNELS*PULSE_SAMPLES*TIME_W-1:0]   drn_time;
  logic                                       pls_valid;
  logic                                       pls_ready = 1'b0;
  logic [PULSE_SAMPLES*SAMPLE_W-1:0]          pls_sample;
  logic [PULSE_SAMPLES*TIME_W-1:0]            pls_time;
  logic [15:0]                                pls_start;
  logic [2:0]                                 pls_chan;
  logic [15:0]                                pls_tag;
  logic [7:0]                                 pls_first_cell;
  logic                                       pls_amp_only;
  logic                                       pls_paired;
  logic                                       pls_no_cross;
  logic                                       ing_idle;
  logic                                       cfd_idle;
  logic                                       ev_window;
  logic                                       ev_frame_error;
  logic                                       ev_short_window;
  logic [3:0]                                 ev_noise_drop;

  stx_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_regs_n      (rst_n),
    .scan_en         (1'b0),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_first       (smp_first),
    .smp_cell        (smp_cell),
    .smp_tag         (smp_tag),
    .smp_data        (smp_data),
    .cfg_enable      (cfg_enable),
    .cfg_noise_thr   (cfg_noise_thr),
    .cfg_amp_thr     (cfg_amp_thr),
    .cfg_ring_period (cfg_ring_period),
    .cal_wr_en       (cal_wr_en),
    .cal_wr_cell     (cal_wr_cell),
    .cal_wr_chan     (cal_wr_chan),
    .cal_wr_data     (cal_wr_data),
    .drn_valid       (drn_valid),
    .drn_done        (drn_done),
    .drn_tag         (drn_tag),
    .drn_first_cell  (drn_first_cell),
    .drn_keep        (drn_keep),
    .drn_amp_only    (drn_amp_only),
    .drn_peak        (drn_peak),
    .drn_sample      (drn_sample),
    .drn_time        (drn_time),
    .ing_idle        (ing_idle),
    .ev_window       (ev_window),
    .ev_frame_error  (ev_frame_error),
    .ev_short_window (ev_short_window),
    .ev_noise_drop   (ev_noise_drop)
  );

  stx_cfd u_cfd (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_cfd_frac   (cfg_cfd_frac),
    .cfg_cfd_offset (cfg_cfd_offset),
    .drn_valid      (drn_valid),
    .drn_done       (drn_done),
    .drn_tag        (drn_tag),
    .drn_first_cell (drn_first_cell),
    .drn_keep       (drn_keep),
    .drn_amp_only   (drn_amp_only),
    .drn_peak       (drn_peak),
    .drn_sample     (drn_sample),
    .drn_time       (drn_time),
    .pls_valid      (pls_valid),
    .pls_ready      (pls_ready),
    .pls_sample     (pls_sample),
    .pls_time       (pls_time),
    .pls_start      (pls_start),
    .pls_chan       (pls_chan),
    .pls_tag        (pls_tag),
    .pls_first_cell (pls_first_cell),
    .pls_amp_only   (pls_amp_only),
    .pls_paired     (pls_paired),
    .pls_no_cross   (pls_no_cross),
    .cfd_idle       (cfd_idle)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [143:0]        stim [STIM_MAX];
  logic [RECORD_W-1:0] window_exp [WINDOW_MAX*CHANNELS];
  logic [RECORD_W-1:0] pulse_exp [PULSE_MAX];
  logic [31:0]         summary [CASE_SPAN];

  int windows_expected;
  int pulses_expected;
  int windows_seen = 0;
  int pulses_seen = 0;
  int count_windows = 0;
  int count_frame_errors = 0;
  int count_short = 0;
  int count_noise = 0;
  int stalled = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  function automatic logic [RECORD_W-1:0] lane_record(input logic [15:0] tag, input logic [7:0] first_cell,
                                                      input logic [3:0] channel, input logic [3:0] flags,
                                                      input logic [15:0] value,
                                                      input logic [PULSE_SAMPLES*SAMPLE_W-1:0] samples,
                                                      input logic [PULSE_SAMPLES*TIME_W-1:0] times);
    return {tag, first_cell, channel, flags, value, samples, times};
  endfunction

  // ===========================================================================
  // Drain check
  // ===========================================================================

  logic bank_checked = 1'b0;

  always @(negedge clk) begin
    if (rst_n && drn_valid && !bank_checked && !drn_done) begin
      bank_checked <= 1'b1;
      if (windows_seen >= windows_expected) begin
        fail($sformatf("unexpected window, tag %h", drn_tag));
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          logic [RECORD_W-1:0] seen;
          logic [RECORD_W-1:0] wanted;
          seen = lane_record(drn_tag, drn_first_cell, 4'(c), {2'b00, drn_keep[c], drn_amp_only[c]},
                             16'($signed(drn_peak[c*SAMPLE_W +: SAMPLE_W])),
                             drn_sample[c*PULSE_SAMPLES*SAMPLE_W +: PULSE_SAMPLES*SAMPLE_W],
                             drn_time[c*PULSE_SAMPLES*TIME_W +: PULSE_SAMPLES*TIME_W]);
          wanted = window_exp[windows_seen*CHANNELS + c];
          if (seen !== wanted)
            fail($sformatf("window %0d channel %0d\n  seen   %h\n  wanted %h", windows_seen, c, seen, wanted));
        end
      end
      windows_seen++;
    end
    if (drn_done)
      bank_checked <= 1'b0;
  end

  // ===========================================================================
  // Pulse check and queue back-pressure
  // ===========================================================================

  logic                  held_valid = 1'b0;
  logic [RECORD_W-1:0]   held_pulse;
  logic [RECORD_W-1:0]   pulse_seen;
  int                    last_pulse_cycle = -100;

  assign pulse_seen = lane_record(pls_tag, pls_first_cell, {1'b0, pls_chan},
                                  {1'b0, pls_amp_only, pls_paired, pls_no_cross},
                                  pls_start, pls_sample, pls_time);

  always @(negedge clk) begin
    if (rst_n) begin
      if (held_valid && (!pls_valid || pulse_seen !== held_pulse))
        fail("pulse withdrawn or changed while the queue waited");

      if (ready_mode == "always")
        pls_ready <= 1'b1;
      else if (ready_mode == "slow")
        pls_ready <= $urandom_range(99) < 10;
      else
        pls_ready <= $urandom_range(99) < 60;
    end
  end

  // Transfers are judged just before the rising edge, once pls_ready is settled.
  always @(posedge clk) begin
    if (rst_n && pls_valid && pls_ready) begin
      if (pulses_seen >= pulses_expected)
        fail($sformatf("unexpected pulse, channel %0d tag %h", pls_chan, pls_tag));
      else if (pulse_seen !== pulse_exp[pulses_seen])
        fail($sformatf("pulse %0d\n  seen   %h\n  wanted %h", pulses_seen, pulse_seen, pulse_exp[pulses_seen]));
      if (ready_mode == "always" && cycle - last_pulse_cycle < 8)
        fail($sformatf("pulses %0d cycles apart", cycle - last_pulse_cycle));
      last_pulse_cycle = cycle;
      pulses_seen++;
    end
    held_valid <= rst_n && pls_valid && !pls_ready;
    held_pulse <= pulse_seen;
  end

  // ===========================================================================
  // Events and ready rules
  // ===========================================================================

  logic [1:0] enable_history = '0;

  always @(posedge clk) begin
    enable_history <= {enable_history[0], cfg_enable};
    if (rst_n) begin
      count_windows      += int'(ev_window);
      count_frame_errors += int'(ev_frame_error);
      count_short        += int'(ev_short_window);
      count_noise        += int'(ev_noise_drop);
      stalled            += int'(smp_valid && !smp_ready && cfg_enable);
    end
  end

  always @(negedge clk) begin
    if (!rst_n && smp_ready)
      fail("smp_ready high in reset");
    if (rst_n && smp_ready && !enable_history[1])
      fail("smp_ready high while CTRL.enable is 0");
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic wait_idle();
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
      if (guard > WATCHDOG) begin
        fail("no idle state");
        $fatal(1, "stuck");
      end
    end while (!(ing_idle && cfd_idle && !drn_valid && !pls_valid));
  endtask

  task automatic scramble_inputs();
    smp_first = 1'($urandom);
    smp_cell  = 8'($urandom);
    smp_tag   = 16'($urandom);
    smp_data  = {$urandom, $urandom, $urandom};
  endtask

  task automatic offer_cell(input logic [143:0] record);
    int guard;
    repeat (int'(record[139:132])) begin
      scramble_inputs();
      @(negedge clk);
    end
    while ($urandom_range(99) < gap_percent) begin
      scramble_inputs();
      @(negedge clk);
    end
    smp_valid = 1'b1;
    smp_first = record[128];
    smp_cell  = record[127:120];
    smp_tag   = record[119:104];
    smp_data  = record[95:0];
    guard = 0;
    while (!smp_ready) begin
      @(negedge clk);
      guard++;
      if (guard > WATCHDOG) begin
        fail("smp_ready never rose");
        $fatal(1, "stuck");
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
    scramble_inputs();
  endtask

  task automatic apply(input logic [143:0] record);
    case (record[143:140])
      OP_CAL: begin
        wait_idle();
        cal_wr_en   = 1'b1;
        cal_wr_chan = record[42:40];
        cal_wr_cell = record[39:32];
        cal_wr_data = record[31:0];
        @(negedge clk);
        cal_wr_en   = 1'b0;
        cal_wr_data = $urandom;
      end
      OP_CONFIG: begin
        wait_idle();
        cfg_noise_thr   = record[12:0];
        cfg_amp_thr     = record[28:16];
        cfg_cfd_frac    = record[39:32];
        cfg_cfd_offset  = record[55:40];
        cfg_ring_period = record[75:56];
        repeat (2) @(negedge clk);
      end
      OP_ENABLE: begin
        cfg_enable = record[0];
        if (!record[0]) begin
          while (smp_ready)
            @(negedge clk);
        end else begin
          @(negedge clk);
        end
      end
      OP_CELL: offer_cell(record);
      OP_IDLE: repeat (int'(record[15:0])) @(negedge clk);
      default: fail($sformatf("bad stimulus operation %0d", record[143:140]));
    endcase
  endtask

  initial begin
    string prefix;
    int index;

    prefix = {"tests/cases/ingress/", case_name};
    // Markers that a missing or short file leaves in place, since the
    // simulator may run two-state.
    for (int i = 0; i < CASE_SPAN; i++)
      summary[i] = MISSING;
    stim[0] = {4'hF, 140'd0};
    $readmemh({prefix, "_stim.hex"}, stim);
    $readmemh({prefix, "_windows.hex"}, window_exp);
    $readmemh({prefix, "_pulses.hex"}, pulse_exp);
    $readmemh({prefix, "_summary.hex"}, summary);
    if (summary[6] == MISSING || stim[0][143:140] == 4'hF || summary[0] == 0) begin
      $display("BENCH FAIL: vectors of case %s missing", case_name);
      $fatal(1, "no vectors");
    end
    windows_expected = int'(summary[0]);
    pulses_expected  = int'(summary[1]);
    $display("case %s: %0d windows, %0d pulses, ready %s, seed %0d", case_name,
             windows_expected, pulses_expected, ready_mode, seed);
    void'($urandom(seed));

    // reset
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    index = 0;
    while (stim[index][143:140] != OP_END && index < STIM_MAX) begin
      apply(stim[index]);
      index++;
    end
    wait_idle();
    repeat (20) @(negedge clk);

    // totals
    if (windows_seen != windows_expected)
      fail($sformatf("%0d windows drained, %0d expected", windows_seen, windows_expected));
    if (pulses_seen != pulses_expected)
      fail($sformatf("%0d pulses, %0d expected", pulses_seen, pulses_expected));
    if (count_windows != int'(summary[2]))
      fail($sformatf("WINDOWS %0d, %0d expected", count_windows, summary[2]));
    if (count_frame_errors != int'(summary[3]))
      fail($sformatf("FRAME_ERRORS %0d, %0d expected", count_frame_errors, summary[3]));
    if (count_short != int'(summary[4]))
      fail($sformatf("SHORT_WINDOWS %0d, %0d expected", count_short, summary[4]));
    if (count_noise != int'(summary[5]))
      fail($sformatf("NOISE_DROPS %0d, %0d expected", count_noise, summary[5]));
    if (pulses_expected != int'(summary[6]))
      fail("pulse file and PULSES disagree");

    $display("windows %0d, pulses %0d, frame errors %0d, short windows %0d, noise drops %0d, stalled cycles %0d",
             windows_seen, pulses_seen, count_frame_errors, count_short, count_noise, stalled);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(period_ns * 4.0e6);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
