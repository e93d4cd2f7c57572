// ============================================================================
// stx_fit_lane_tb.sv  Unit testbench of the fit lane
// ============================================================================

module stx_fit_lane_tb;
  import stx_pkg::*;

  parameter int LANE = 0;

  // ==========================================================================
  // Vector layout
  // ==========================================================================

  localparam int MAX_PULSES   = 400;
  localparam int PULSE_WORDS  = 1 + PULSE_SAMPLES;
  localparam int FINAL_WORDS  = 8;
  localparam int ROUND_WORDS  = 20;
  localparam int EXPECT_WORDS = FINAL_WORDS + FULL_ROUNDS * ROUND_WORDS;

  // final fields
  localparam int F_ROUNDS   = 0;
  localparam int F_T0       = 1;
  localparam int F_AMP      = 2;
  localparam int F_FAILED   = 3;
  localparam int F_CHI2     = 4;
  localparam int F_CHI_FLAG = 5;

  // round fields
  localparam int R_T0_IN  = 0;
  localparam int R_SYF    = 1;
  localparam int R_SYD    = 2;
  localparam int R_SFF    = 3;
  localparam int R_SFD    = 4;
  localparam int R_SDD    = 5;
  localparam int R_NYF    = 6;
  localparam int R_NYD    = 7;
  localparam int R_NFF    = 8;
  localparam int R_NFD    = 9;
  localparam int R_NDD    = 10;
  localparam int R_DET    = 11;
  localparam int R_NUMA   = 12;
  localparam int R_NUMB   = 13;
  localparam int R_A      = 14;
  localparam int R_B      = 15;
  localparam int R_S      = 16;
  localparam int R_FAILED = 17;
  localparam int R_KEEP   = 18;
  localparam int R_T0     = 19;

  // A pulse's report comes 58 cycles after round cycle 0 of its slot's last
  // round, so at a fixed phase of 16 cycles per lane.
  localparam int DONE_PHASE   = 10;
  localparam int FULL_SPACING = 3 * ROUND_CYCLES;

  // ==========================================================================
  // Clock, reset and settings
  // ==========================================================================

  logic  clk;
  logic  rst_n;
  real   period_ns = 6.667;
  int    seed;
  bit    gaps;
  string fault;

  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic                  scan_en;
  logic [31:0]           cfg_chi_thr;
  logic                  tpl_wr_en;
  logic [7:0]            tpl_wr_addr;
  logic [31:0]           tpl_wr_data;
  logic                  fill_ready;
  logic                  fill_sel;
  logic                  fill_valid;
  logic [2:0]            fill_index;
  logic [WORD_W-1:0]     fill_even;
  logic [WORD_W-1:0]     fill_odd;
  logic [15:0]           fill_start;
  logic [ENTRY_W-1:0]    fill_entry;
  logic                  fill_end;
  logic                  fill_amp_only;
  logic                  fill_no_cross;
  logic                  done_valid;
  logic [ENTRY_W-1:0]    done_entry;
  logic                  done_end;
  logic [15:0]           done_time;
  logic [AMP_W-1:0]      done_amp;
  logic                  done_failed;
  logic                  done_chi;
  logic                  done_amp_only;
  logic                  done_no_cross;
  logic                  lane_idle;

  stx_fit_lane #(
    .LANE (LANE)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_regs_n    (rst_n),
    .scan_en       (scan_en),
    .cfg_chi_thr   (cfg_chi_thr),
    .tpl_wr_en     (tpl_wr_en),
    .tpl_wr_addr   (tpl_wr_addr),
    .tpl_wr_data   (tpl_wr_data),
    .fill_ready    (fill_ready),
    .fill_sel      (fill_sel),
    .fill_valid    (fill_valid),
    .fill_index    (fill_index),
    .fill_even     (fill_even),
    .fill_odd      (fill_odd),
    .fill_start    (fill_start),
    .fill_entry    (fill_entry),
    .fill_end      (fill_end),
    .fill_amp_only (fill_amp_only),
    .fill_no_cross (fill_no_cross),
    .done_valid    (done_valid),
    .done_entry    (done_entry),
    .done_end      (done_end),
    .done_time     (done_time),
    .done_amp      (done_amp),
    .done_failed   (done_failed),
    .done_chi      (done_chi),
    .done_amp_only (done_amp_only),
    .done_no_cross (done_no_cross),
    .lane_idle     (lane_idle)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] template_words [256];
  logic [63:0] pulse_words [MAX_PULSES * PULSE_WORDS];
  logic [63:0] expect_words [MAX_PULSES * EXPECT_WORDS];
  logic [63:0] config_words [3];

  int pulse_count;
  int full_block;

  function automatic logic [63:0] final_field(int pulse, int field);
    return expect_words[pulse * EXPECT_WORDS + field];
  endfunction

  function automatic logic [63:0] round_field(int pulse, int round, int field);
    return expect_words[pulse * EXPECT_WORDS + FINAL_WORDS + round * ROUND_WORDS + field];
  endfunction

  // ==========================================================================
  // Checker state
  // ==========================================================================

  int cycle;
  int errors;
  int sent;
  int finished;
  int rounds_checked;
  int rounds_failed;
  int shifts_checked;
  int amp_only_done;
  int failed_done;
  int chi_flags;
  int spare_pulse [$];
  int finishing [$];
  int reporting [$];
  int slot_pulse [3];
  int done_cycle [MAX_PULSES];
  bit sums_faulted;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic compare(string what, int pulse, int round, logic signed [63:0] seen, logic signed [63:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s of pulse %0d round %0d: %0d, model %0d", what, pulse, round, seen, wanted));
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // ==========================================================================
  // Queue side: template writes and fills
  // ==========================================================================

  task automatic idle_bus();
    fill_sel      = 1'b0;
    fill_valid    = 1'b0;
    fill_index    = 3'($urandom);
    fill_even     = WORD_W'($urandom);
    fill_odd      = WORD_W'($urandom);
    fill_start    = 16'($urandom);
    fill_entry    = ENTRY_W'($urandom);
    fill_end      = 1'($urandom);
    fill_amp_only = 1'($urandom);
    fill_no_cross = 1'($urandom);
  endtask

  // another lane's transfer on the shared bus
  task automatic foreign_word();
    idle_bus();
    fill_valid = 1'b1;
  endtask

  task automatic send_pulse(int pulse);
    logic [63:0] head;
    head = pulse_words[pulse * PULSE_WORDS];
    for (int pair = 0; pair < 8; pair++) begin
      while (gaps && $urandom_range(0, 3) == 0) begin
        fill_valid = 1'b0;
        @(negedge clk);
      end
      fill_sel      = 1'b1;
      fill_valid    = 1'b1;
      fill_index    = 3'(pair);
      fill_even     = pulse_words[pulse * PULSE_WORDS + 1 + 2 * pair][WORD_W-1:0];
      fill_odd      = pulse_words[pulse * PULSE_WORDS + 2 + 2 * pair][WORD_W-1:0];
      fill_start    = head[15:0];
      fill_entry    = head[19:16];
      fill_end      = head[20];
      fill_amp_only = head[21];
      fill_no_cross = head[22];
      @(negedge clk);
      if (pair == 0) begin
        sent++;
      end
    end
    spare_pulse.push_back(pulse);
    idle_bus();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    gaps = $test$plusargs("gaps");
    void'($urandom(seed));

    $readmemh("tests/cases/lane/template.hex", template_words);
    $readmemh("tests/cases/lane/pulses.hex", pulse_words);
    $readmemh("tests/cases/lane/expect.hex", expect_words);
    $readmemh("tests/cases/lane/config.hex", config_words);
    pulse_count = int'(config_words[0]);
    full_block  = int'(config_words[2]);
    if (pulse_count <= 0 || pulse_count > MAX_PULSES || $isunknown(expect_words[(pulse_count - 1) * EXPECT_WORDS])) begin
      $display("BENCH FAIL vectors missing or short: %0d pulses", pulse_count);
      $finish;
    end

    rst_n       = 1'b0;
    scan_en     = 1'b0;
    cfg_chi_thr = config_words[1][31:0];
    tpl_wr_en   = 1'b0;
    tpl_wr_addr = '0;
    tpl_wr_data = '0;
    idle_bus();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // template, while the lane is idle
    for (int point = 0; point < 256; point++) begin
      tpl_wr_en   = 1'b1;
      tpl_wr_addr = 8'(point);
      tpl_wr_data = template_words[point];
      @(negedge clk);
    end
    tpl_wr_en = 1'b0;
    @(negedge clk);

    for (int pulse = 0; pulse < pulse_count; pulse++) begin
      while (!fill_ready) begin
        if (gaps && $urandom_range(0, 2) == 0) begin
          foreign_word();
        end else begin
          idle_bus();
        end
        @(negedge clk);
      end
      while (gaps && $urandom_range(0, 2) == 0) begin
        foreign_word();
        @(negedge clk);
      end
      send_pulse(pulse);
    end
  end

  // ==========================================================================
  // Loop checks, read inside the lane
  // ==========================================================================

  always @(negedge clk) begin
    if (rst_n) begin
      int slot;
      int pulse;
      int round;

      // a free slot takes the spare store on the coming edge
      if (dut.takeover) begin
        if (spare_pulse.size() == 0) begin
          fail("takeover of a spare store that was never filled");
        end else begin
          slot_pulse[dut.next_slot] = spare_pulse.pop_front();
        end
      end

      if (dut.s05_last) begin
        slot  = int'(dut.s05_slot);
        pulse = slot_pulse[slot];
        round = int'(dut.slot_round[slot]);
        if (round >= int'(final_field(pulse, F_ROUNDS))) begin
          fail($sformatf("pulse %0d ran round %0d", pulse, round));
        end
        compare("t0", pulse, round, 64'(dut.s28_t0[slot]), round_field(pulse, round, R_T0_IN));
        if (fault == "sums" && pulse == 5 && !sums_faulted) begin
          sums_faulted = 1'b1;
          compare("SyF", pulse, round, 64'(dut.s05_syf), round_field(pulse, round, R_SYF) + 1);
        end else begin
          compare("SyF", pulse, round, 64'(dut.s05_syf), round_field(pulse, round, R_SYF));
        end
        compare("SyD", pulse, round, 64'(dut.s05_syd), round_field(pulse, round, R_SYD));
        compare("SFF", pulse, round, 64'(dut.s05_sff), round_field(pulse, round, R_SFF));
        compare("SFD", pulse, round, 64'(dut.s05_sfd), round_field(pulse, round, R_SFD));
        compare("SDD", pulse, round, 64'(dut.s05_sdd), round_field(pulse, round, R_SDD));
        compare("nYF", pulse, round, 64'(dut.narrow_yf), round_field(pulse, round, R_NYF));
        compare("nYD", pulse, round, 64'(dut.narrow_yd), round_field(pulse, round, R_NYD));
        compare("nFF", pulse, round, 64'(dut.narrow_ff), round_field(pulse, round, R_NFF));
        compare("nFD", pulse, round, 64'(dut.narrow_fd), round_field(pulse, round, R_NFD));
        compare("nDD", pulse, round, 64'(dut.narrow_dd), round_field(pulse, round, R_NDD));
      end

      if (dut.s07_last) begin
        slot  = int'(dut.s07_slot);
        pulse = slot_pulse[slot];
        round = int'(dut.slot_round[slot]);
        compare("det", pulse, round, 64'(dut.s07_det), round_field(pulse, round, R_DET));
        compare("numA", pulse, round, 64'(dut.s07_numa), round_field(pulse, round, R_NUMA));
        compare("numB", pulse, round, 64'(dut.s07_numb), round_field(pulse, round, R_NUMB));
      end

      if (dut.s19_last) begin
        slot  = int'(dut.s19_slot);
        pulse = slot_pulse[slot];
        round = int'(dut.slot_round[slot]);
        compare("a", pulse, round, 64'(dut.s19_amp), round_field(pulse, round, R_A));
        compare("b", pulse, round, 64'(dut.s19_amp_shift), round_field(pulse, round, R_B));
        compare("failed", pulse, round, 64'(dut.s19_fail), round_field(pulse, round, R_FAILED));
        compare("keep", pulse, round, 64'(dut.s19_keep), round_field(pulse, round, R_KEEP));
      end

      // write-back of t0 at stage 28
      if (dut.s27_last) begin
        slot  = int'(dut.write_slot);
        pulse = slot_pulse[slot];
        round = int'(dut.slot_round[slot]);
        if (!round_field(pulse, round, R_KEEP)[0]) begin
          compare("s", pulse, round, 64'(dut.shift), round_field(pulse, round, R_S));
          shifts_checked++;
        end
        compare("new t0", pulse, round, 64'(dut.t0_next), round_field(pulse, round, R_T0));
        compare("last round", pulse, round, 64'(dut.round_last), 64'(round + 1 == int'(final_field(pulse, F_ROUNDS))));
        rounds_checked++;
        rounds_failed += int'(round_field(pulse, round, R_FAILED));
        if (dut.round_last) begin
          finishing.push_back(pulse);
        end
      end

      if (dut.chi_finish) begin
        if (finishing.size() == 0) begin
          fail("chi-square finished with no pulse in its last round");
        end else begin
          pulse = finishing.pop_front();
          compare("chi2", pulse, 0, 64'(dut.chi2), final_field(pulse, F_CHI2) + (fault == "chi" ? 1 : 0));
          reporting.push_back(pulse);
        end
      end
    end
  end

  // ==========================================================================
  // Reports, schedule and status
  // ==========================================================================

  always @(negedge clk) begin
    if (rst_n) begin
      int pulse;
      int phase;
      int want_phase;

      if (done_valid) begin
        if (reporting.size() == 0) begin
          fail("report with no finished pulse");
        end else begin
          pulse = reporting.pop_front();
          compare("done_time", pulse, 0, 64'(signed'(done_time)), final_field(pulse, F_T0));
          compare("done_amp", pulse, 0, 64'(done_amp), final_field(pulse, F_AMP));
          compare("done_failed", pulse, 0, 64'(done_failed), final_field(pulse, F_FAILED));
          compare("done_chi", pulse, 0, 64'(done_chi), final_field(pulse, F_CHI_FLAG));
          compare("done_entry", pulse, 0, 64'(done_entry), 64'(pulse_words[pulse * PULSE_WORDS][19:16]));
          compare("done_end", pulse, 0, 64'(done_end), 64'(pulse_words[pulse * PULSE_WORDS][20]));
          compare("done_amp_only", pulse, 0, 64'(done_amp_only), 64'(pulse_words[pulse * PULSE_WORDS][21]));
          compare("done_no_cross", pulse, 0, 64'(done_no_cross), 64'(pulse_words[pulse * PULSE_WORDS][22]));
          amp_only_done += int'(done_amp_only);
          failed_done   += int'(done_failed);
          chi_flags     += int'(done_chi);
          done_cycle[pulse] = cycle;

          // every report of lane k falls 3k cycles after those of lane 0
          phase      = ((cycle - LANE_PHASE * LANE) % SLOT_CYCLES + SLOT_CYCLES) % SLOT_CYCLES;
          want_phase = fault == "phase" ? DONE_PHASE + 1 : DONE_PHASE;
          if (phase != want_phase) begin
            fail($sformatf("done.phase %0d of pulse %0d, not %0d", phase, pulse, want_phase));
          end

          // back to back, each slot finishes a full fit every 144 cycles
          if (!gaps && pulse >= 3 && pulse < full_block) begin
            if (done_cycle[pulse] - done_cycle[pulse - 3] != FULL_SPACING + (fault == "spacing" ? 1 : 0)) begin
              fail($sformatf("done.spacing %0d cycles before pulse %0d", done_cycle[pulse] - done_cycle[pulse - 3], pulse));
            end
          end
        end
        finished++;
      end

      if (lane_idle && (sent > finished || fault == "idle")) begin
        fail($sformatf("lane_idle with %0d pulses in the lane", sent - finished));
      end

      if (dut.bus_first && fill_ready) begin
        fail("fill_ready high in the cycle after word pair 0 arrived");
      end
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    int    limit;
    string mode;
    @(posedge rst_n);
    limit = 2000 + MAX_PULSES * 200;
    while (cycle < limit && (pulse_count == 0 || finished < pulse_count)) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (finished != pulse_count) begin
      fail($sformatf("watchdog: %0d of %0d pulses reported", finished, pulse_count));
    end
    if (!lane_idle || !fill_ready) begin
      fail("lane not idle and ready at the end");
    end
    mode = gaps ? "with gaps" : "back to back";
    $display("lane %0d %s: %0d pulses (%0d amplitude-only, %0d failed, %0d chi-square flags), %0d rounds (%0d failed, %0d shifts), %0d cycles",
             LANE, mode, finished, amp_only_done, failed_done, chi_flags,
             rounds_checked, rounds_failed, shifts_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
