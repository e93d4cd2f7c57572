// ============================================================================
// stx_queue_tb.sv  Unit testbench of the pulse queue and pairing unit
// ============================================================================

module stx_queue_tb;
  import stx_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [PULSE_SAMPLES*SAMPLE_W-1:0] sample;
    logic [PULSE_SAMPLES*TIME_W-1:0]   times;
    logic [15:0]                       start;
    logic [2:0]                        chan;
    logic [15:0]                       tag;
    logic [7:0]                        first_cell;
    logic                              amp_only;
    logic                              paired;
    logic                              no_cross;
  } pulse_t;

  typedef struct packed {
    int                 finish;
    int                 lane;
    logic [ENTRY_W-1:0] entry;
    logic               end_bit;
    logic [15:0]        start;
    logic [AMP_W-1:0]   amp;
    logic               failed;
    logic               chi;
    logic               amp_only;
    logic               no_cross;
  } report_t;

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [63:0]        first;
    logic [63:0]        second;
  } result_t;

  // ==========================================================================
  // Clock, reset and settings
  // ==========================================================================

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [14:0] velocity;

  real  period_ns = 6.667;
  int   seed;
  int   windows;
  string test;
  string fault;

  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic                              pls_valid;
  logic                              pls_ready;
  logic [PULSE_SAMPLES*SAMPLE_W-1:0] pls_sample;
  logic [PULSE_SAMPLES*TIME_W-1:0]   pls_time;
  logic [15:0]                       pls_start;
  logic [2:0]                        pls_chan;
  logic [15:0]                       pls_tag;
  logic [7:0]                        pls_first_cell;
  logic                              pls_amp_only;
  logic                              pls_paired;
  logic                              pls_no_cross;

  logic                              rsv_valid;
  logic                              rsv_ready;
  logic [ENTRY_W-1:0]                rsv_entry;
  logic [15:0]                       rsv_tag;
  logic [7:0]                        rsv_first_cell;
  logic [1:0]                        rsv_strip;
  logic                              rsv_single;
  logic                              rsv_end;

  logic [LANES-1:0]                  fill_ready;
  logic [LANES-1:0]                  fill_sel;
  logic                              fill_valid;
  logic [2:0]                        fill_index;
  logic [WORD_W-1:0]                 fill_even;
  logic [WORD_W-1:0]                 fill_odd;
  logic [15:0]                       fill_start;
  logic [ENTRY_W-1:0]                fill_entry;
  logic                              fill_end;
  logic                              fill_amp_only;
  logic                              fill_no_cross;

  logic [LANES-1:0]                  done_valid;
  logic [LANES*ENTRY_W-1:0]          done_entry;
  logic [LANES-1:0]                  done_end;
  logic [LANES*16-1:0]               done_time;
  logic [LANES*AMP_W-1:0]            done_amp;
  logic [LANES-1:0]                  done_failed;
  logic [LANES-1:0]                  done_chi;
  logic [LANES-1:0]                  done_amp_only;
  logic [LANES-1:0]                  done_no_cross;

  logic                              res_valid;
  logic                              res_ready;
  logic                              res_last;
  logic [63:0]                       res_data;

  logic                              queue_idle;
  logic                              pair_idle;
  logic                              ev_pulse;
  logic                              ev_result;

  stx_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .rsv_valid      (rsv_valid),
    .rsv_ready      (rsv_ready),
    .rsv_entry      (rsv_entry),
    .rsv_tag        (rsv_tag),
    .rsv_first_cell (rsv_first_cell),
    .rsv_strip      (rsv_strip),
    .rsv_single     (rsv_single),
    .rsv_end        (rsv_end),
    .fill_ready     (fill_ready),
    .fill_sel       (fill_sel),
    .fill_valid     (fill_valid),
    .fill_index     (fill_index),
    .fill_even      (fill_even),
    .fill_odd       (fill_odd),
    .fill_start     (fill_start),
    .fill_entry     (fill_entry),
    .fill_end       (fill_end),
    .fill_amp_only  (fill_amp_only),
    .fill_no_cross  (fill_no_cross),
    .queue_idle     (queue_idle),
    .ev_pulse       (ev_pulse)
  );

  stx_pairing u_pairing (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_velocity   (velocity),
    .rsv_valid      (rsv_valid),
    .rsv_ready      (rsv_ready),
    .rsv_entry      (rsv_entry),
    .rsv_tag        (rsv_tag),
    .rsv_first_cell (rsv_first_cell),
    .rsv_strip      (rsv_strip),
    .rsv_single     (rsv_single),
    .rsv_end        (rsv_end),
    .done_valid     (done_valid),
    .done_entry     (done_entry),
    .done_end       (done_end),
    .done_time      (done_time),
    .done_amp       (done_amp),
    .done_failed    (done_failed),
    .done_chi       (done_chi),
    .done_amp_only  (done_amp_only),
    .done_no_cross  (done_no_cross),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .pair_idle      (pair_idle),
    .ev_result      (ev_result)
  );

  // ==========================================================================
  // Checker state
  // ==========================================================================

  int      cycle;
  int      errors;
  bit      running;

  // pulses still to send, sent and waiting for a lane
  pulse_t  to_send [$];
  pulse_t  queued [$];
  int      windows_made;
  int      gap;
  int      accepted;
  int      pulse_events;
  int      held_max;
  int      fills_done;
  int      last_accept;
  int      accept_spacing_min;

  // fill bus transfer
  bit      xfer_on;
  int      xfer_lane;
  int      xfer_next;
  pulse_t  xfer_pulse;
  logic [ENTRY_W-1:0] xfer_entry;
  logic [ENTRY_W-1:0] partner_entry;
  bit      partner_open;

  // lane models
  logic [LANES-1:0] ent_valid;
  logic [2:0]       ent_index [LANES];
  int      spare_state [LANES];
  int      swap_at [LANES];
  int      stale_until [LANES];
  pulse_t  lane_pulse [LANES];
  logic [ENTRY_W-1:0] lane_entry [LANES];
  bit      lanes_blocked;
  report_t pending [$];

  // result entries as the testbench sees them
  bit                 tb_busy   [ENTRIES];
  bit                 tb_single [ENTRIES];
  bit                 tb_end    [ENTRIES];
  logic [15:0]        tb_tag    [ENTRIES];
  logic [7:0]         tb_first  [ENTRIES];
  logic [1:0]         tb_strip  [ENTRIES];
  bit                 tb_got    [ENTRIES][2];
  logic [15:0]        tb_time   [ENTRIES][2];
  logic [AMP_W-1:0]   tb_amp    [ENTRIES][2];
  logic [3:0]         tb_flags  [ENTRIES][2];
  int                 busy_max;
  result_t            expected [$];
  int                 results;
  int                 result_events;
  bit                 second_due;
  int                 faults_injected;

  // ==========================================================================
  // Stimulus builders
  // ==========================================================================

  function automatic logic [15:0] made_up_time();
    int pick;
    pick = $urandom_range(0, 7);
    case (pick)
      0:       return 16'h8000;
      1:       return 16'h7FFF;
      2:       return 16'(START_MIN);
      3:       return 16'(START_MAX);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic void make_window();
    logic [CHANNELS-1:0] keep;
    logic [15:0]         tag;
    logic [7:0]          first_cell;
    pulse_t              pulse;
    static logic [15:0]  last_tag = 16'h0;

    tag = ($urandom_range(0, 3) == 0) ? last_tag : 16'($urandom);
    last_tag = tag;
    first_cell = 8'($urandom);
    keep = 8'($urandom);
    if (test == "singles") begin
      for (int strip = 0; strip < STRIPS; strip++) begin
        keep[2*strip]   = $urandom_range(0, 1) == 1;
        keep[2*strip+1] = !keep[2*strip] && ($urandom_range(0, 3) != 0);
      end
    end else if (test == "pairs") begin
      keep = 8'hFF;
    end
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (keep[chan]) begin
        for (int word = 0; word < PULSE_SAMPLES; word++) begin
          pulse.sample[word*SAMPLE_W +: SAMPLE_W] = SAMPLE_W'($urandom);
          pulse.times[word*TIME_W +: TIME_W]      = TIME_W'($urandom);
        end
        pulse.start      = made_up_time();
        pulse.chan       = 3'(chan);
        pulse.tag        = tag;
        pulse.first_cell = first_cell;
        pulse.amp_only   = $urandom_range(0, 3) == 0;
        pulse.paired     = keep[chan ^ 1];
        pulse.no_cross   = $urandom_range(0, 5) == 0;
        to_send.push_back(pulse);
      end
    end
    windows_made++;
  endfunction

  function automatic int random_gap();
    if (test == "burst") begin
      return 0;
    end
    return ($urandom_range(0, 3) == 0) ? $urandom_range(0, 30) : 0;
  endfunction

  function automatic int swap_delay();
    if (test == "burst") begin
      return $urandom_range(0, 2);
    end
    return $urandom_range(0, 60);
  endfunction

  function automatic int fit_latency();
    if (test == "burst") begin
      return $urandom_range(20, 60);
    end
    return $urandom_range(30, 400);
  endfunction

  // ==========================================================================
  // Expected result
  // ==========================================================================

  function automatic result_t expect_result(int entry);
    result_t     result;
    logic [15:0] hit;
    logic [23:0] position;
    longint      even_time;
    longint      odd_time;
    longint      product;
    bit          has_even;
    bit          has_odd;

    has_even  = tb_got[entry][0];
    has_odd   = tb_got[entry][1];
    even_time = longint'($signed(tb_time[entry][0]));
    odd_time  = longint'($signed(tb_time[entry][1]));
    if (tb_single[entry]) begin
      hit      = tb_end[entry] ? tb_time[entry][1] : tb_time[entry][0];
      position = 24'd0;
    end else begin
      hit      = 16'((even_time + odd_time + 1) >>> 1);
      product  = (even_time - odd_time) * longint'(velocity) + 128;
      position = 24'(product >>> 8);
    end
    result.entry  = 4'(entry);
    result.first  = {tb_tag[entry], tb_first[entry], tb_strip[entry], tb_single[entry],
                     tb_single[entry] && tb_end[entry],
                     has_odd && tb_flags[entry][1][3], has_even && tb_flags[entry][0][3],
                     has_odd && tb_flags[entry][1][2], has_even && tb_flags[entry][0][2],
                     has_odd && tb_flags[entry][1][1], has_even && tb_flags[entry][0][1],
                     has_odd && tb_flags[entry][1][0], has_even && tb_flags[entry][0][0],
                     12'd0, hit};
    result.second = {position,
                     has_even ? tb_amp[entry][0] : 20'd0,
                     has_odd ? tb_amp[entry][1] : 20'd0};
    return result;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void flush();
    to_send.delete();
    queued.delete();
    pending.delete();
    expected.delete();
    xfer_on      = 0;
    partner_open = 0;
    second_due   = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      tb_busy[entry]   = 0;
      tb_got[entry][0] = 0;
      tb_got[entry][1] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      spare_state[lane] = 0;
    end
  endfunction

  // ==========================================================================
  // Constant-fraction unit, lanes and result sink
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pls_valid   <= 1'b0;
      fill_ready  <= '0;
      done_valid  <= '0;
      ent_valid   <= '0;
      flush();
    end else begin
      cycle++;

      // a pulse is held until its last word has left the fill bus
      if (((accepted != fills_done) || fill_valid) && queue_idle) begin
        fail("queue_idle high with pulses held");
      end

      // ------------------------------------------------------------------
      // pulse source
      // ------------------------------------------------------------------
      if (pls_valid && pls_ready) begin
        accepted++;
        if ((last_accept >= 0) && ((cycle - last_accept) < accept_spacing_min)) begin
          accept_spacing_min = cycle - last_accept;
        end
        last_accept = cycle;
        begin
          pulse_t taken;
          taken = {pls_sample, pls_time, pls_start, pls_chan, pls_tag, pls_first_cell,
                   pls_amp_only, pls_paired, pls_no_cross};
          if ((fault == "data") && (faults_injected == 0) && (accepted == 20)) begin
            taken.sample[5] = !taken.sample[5];
            faults_injected++;
          end
          queued.push_back(taken);
        end
        pls_valid <= 1'b0;
        gap = random_gap();
      end
      if ((!pls_valid || pls_ready) && running) begin
        if ((to_send.size() == 0) && (windows_made < windows)) begin
          make_window();
        end
        if ((to_send.size() != 0) && (gap == 0)) begin
          pulse_t next;
          next = to_send.pop_front();
          pls_valid      <= 1'b1;
          pls_sample     <= next.sample;
          pls_time       <= next.times;
          pls_start      <= next.start;
          pls_chan       <= next.chan;
          pls_tag        <= next.tag;
          pls_first_cell <= next.first_cell;
          pls_amp_only   <= next.amp_only;
          pls_paired     <= next.paired;
          pls_no_cross   <= next.no_cross;
        end else if (gap != 0) begin
          gap--;
        end
      end
      if (ev_pulse) begin
        pulse_events++;
      end
      if ((accepted - fills_done) > held_max) begin
        held_max = accepted - fills_done;
      end
      if ((accepted - fills_done) > QUEUE_PULSES) begin
        fail($sformatf("queue holds %0d pulses", accepted - fills_done));
      end

      // ------------------------------------------------------------------
      // fill bus
      // ------------------------------------------------------------------
      if (fill_valid) begin
        if (!$onehot(fill_sel)) begin
          fail($sformatf("fill_sel %b not one-hot", fill_sel));
        end else if (fill_index == 3'd0) begin
          if (xfer_on) begin
            fail("fill restarted before index 7");
          end
          xfer_on = 1;
          xfer_next = 0;
          xfer_lane = $clog2(fill_sel);
          xfer_entry = fill_entry;
          if (spare_state[xfer_lane] != 0) begin
            fail($sformatf("fill to lane %0d whose spare is not empty", xfer_lane));
          end
          if (queued.size() == 0) begin
            fail("fill with no pulse queued");
            xfer_pulse = '0;
          end else begin
            xfer_pulse = queued.pop_front();
          end

          // entry of the pulse
          if (xfer_pulse.paired && xfer_pulse.chan[0]) begin
            if (!partner_open || (fill_entry != partner_entry)) begin
              fail($sformatf("odd end took entry %0d, partner holds %0d", fill_entry, partner_entry));
            end
            partner_open = 0;
          end else begin
            if (partner_open) begin
              fail("even end not followed by its partner");
            end
            if (tb_busy[fill_entry]) begin
              fail($sformatf("entry %0d given twice", fill_entry));
            end
            tb_busy[fill_entry]   = 1;
            tb_single[fill_entry] = !xfer_pulse.paired;
            tb_end[fill_entry]    = xfer_pulse.chan[0];
            tb_tag[fill_entry]    = xfer_pulse.tag;
            tb_first[fill_entry]  = xfer_pulse.first_cell;
            tb_strip[fill_entry]  = xfer_pulse.chan[2:1];
            tb_got[fill_entry][0] = 0;
            tb_got[fill_entry][1] = 0;
            partner_open  = xfer_pulse.paired;
            partner_entry = fill_entry;
          end
        end
        if (xfer_on) begin
          int word;
          word = xfer_next;
          if ((fill_index != 3'(word)) || (fill_sel != (LANES'(1) << xfer_lane))) begin
            fail($sformatf("fill index %0d to %b, expected %0d to lane %0d", fill_index, fill_sel, word, xfer_lane));
          end
          if (fill_even != {xfer_pulse.times[(2*word)*TIME_W +: TIME_W], xfer_pulse.sample[(2*word)*SAMPLE_W +: SAMPLE_W]}) begin
            fail($sformatf("fill word %0d of chan %0d: even %h", 2*word, xfer_pulse.chan, fill_even));
          end
          if (fill_odd != {xfer_pulse.times[(2*word+1)*TIME_W +: TIME_W], xfer_pulse.sample[(2*word+1)*SAMPLE_W +: SAMPLE_W]}) begin
            fail($sformatf("fill word %0d of chan %0d: odd %h", 2*word+1, xfer_pulse.chan, fill_odd));
          end
          if ((fill_start != xfer_pulse.start) || (fill_end != xfer_pulse.chan[0]) ||
              (fill_amp_only != xfer_pulse.amp_only) || (fill_no_cross != xfer_pulse.no_cross) ||
              (fill_entry != xfer_entry)) begin
            fail($sformatf("fill descriptor of chan %0d at index %0d", xfer_pulse.chan, word));
          end
          xfer_next++;
          if (word == 7) begin
            xfer_on = 0;
            fills_done++;
            lane_pulse[xfer_lane] = xfer_pulse;
            lane_entry[xfer_lane] = xfer_entry;
          end
        end
      end else if (xfer_on) begin
        fail("fill_valid fell inside a transfer");
        xfer_on = 0;
      end

      // ------------------------------------------------------------------
      // lane entry registers and spare stores
      // ------------------------------------------------------------------
      for (int lane = 0; lane < LANES; lane++) begin
        // fill_ready falls in the cycle after index 0 reaches the entry
        // register, or much later where the stale fault is asked for
        if (ent_valid[lane] && (ent_index[lane] == 3'd0)) begin
          spare_state[lane] = 1;
          stale_until[lane] = cycle + ((fault == "stale") ? 12 : 0);
        end
        if ((spare_state[lane] != 0) && (cycle >= stale_until[lane])) begin
          fill_ready[lane] <= 1'b0;
        end
        if (ent_valid[lane] && (ent_index[lane] == 3'd7)) begin
          spare_state[lane] = 2;
          swap_at[lane] = cycle + swap_delay();
        end
        if ((spare_state[lane] == 2) && (cycle >= swap_at[lane]) && !lanes_blocked) begin
          report_t report;
          report.finish   = cycle + fit_latency();
          report.lane     = lane;
          report.entry    = lane_entry[lane];
          report.end_bit  = lane_pulse[lane].chan[0];
          report.start    = made_up_time();
          report.amp      = AMP_W'($urandom);
          report.failed   = $urandom_range(0, 4) == 0;
          report.chi      = $urandom_range(0, 4) == 0;
          report.amp_only = lane_pulse[lane].amp_only;
          report.no_cross = lane_pulse[lane].no_cross;
          pending.push_back(report);
          spare_state[lane] = 0;
        end
        if (spare_state[lane] == 0) begin
          fill_ready[lane] <= !lanes_blocked;
        end
        ent_valid[lane] <= fill_valid && fill_sel[lane];
        ent_index[lane] <= fill_index;
      end

      // ------------------------------------------------------------------
      // done reports, one per cycle
      // ------------------------------------------------------------------
      begin
        logic [LANES-1:0] valid_next;
        int               sent_now;
        valid_next = '0;
        sent_now = 0;
        for (int item = 0; item < pending.size(); item++) begin
          report_t report;
          report = pending[item];
          if ((report.finish <= cycle) && !valid_next[report.lane] &&
              ((sent_now == 0) || ((fault == "collide") && (sent_now == 1)))) begin
            int entry;
            entry = int'(report.entry);
            valid_next[report.lane] = 1'b1;
            done_entry[report.lane*ENTRY_W +: ENTRY_W] <= report.entry;
            done_end[report.lane]                      <= report.end_bit;
            done_time[report.lane*16 +: 16]            <= report.start;
            done_amp[report.lane*AMP_W +: AMP_W]       <= report.amp;
            done_failed[report.lane]                   <= report.failed;
            done_chi[report.lane]                      <= report.chi;
            done_amp_only[report.lane]                 <= report.amp_only;
            done_no_cross[report.lane]                 <= report.no_cross;
            if (!tb_busy[entry] || tb_got[entry][report.end_bit]) begin
              fail($sformatf("report to entry %0d that is free or already has end %0d", entry, report.end_bit));
            end
            tb_got[entry][report.end_bit]   = 1;
            tb_time[entry][report.end_bit]  = report.start;
            tb_amp[entry][report.end_bit]   = report.amp;
            tb_flags[entry][report.end_bit] = {report.amp_only, report.no_cross, report.failed, report.chi};
            if (tb_single[entry] || (tb_got[entry][0] && tb_got[entry][1])) begin
              expected.push_back(expect_result(entry));
            end
            pending.delete(item);
            item--;
            sent_now++;
          end
        end
        done_valid <= valid_next;
      end

      // ------------------------------------------------------------------
      // result stream
      // ------------------------------------------------------------------
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected beat %h", res_data));
        end else if (res_last != second_due) begin
          fail($sformatf("res_last %0d where %0s beat was due", res_last, second_due ? "a second" : "a first"));
        end else begin
          result_t due;
          logic [63:0] want;
          due = expected[0];
          want = res_last ? due.second : due.first;
          if ((fault == "result") && (results == 10) && res_last) begin
            want[40] = !want[40];
          end
          if (res_data != want) begin
            fail($sformatf("%0s beat of entry %0d: %h, expected %h", res_last ? "second" : "first", due.entry, res_data, want));
          end
          if (res_last) begin
            void'(expected.pop_front());
            tb_busy[due.entry] = 0;
            results++;
          end
        end
        second_due = !res_last;
      end else if (second_due && !res_valid) begin
        fail("res_valid fell between the beats");
      end
      if (ev_result) begin
        result_events++;
      end
      begin
        int busy;
        busy = 0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          busy += int'(tb_busy[entry]);
        end
        if (busy > busy_max) begin
          busy_max = busy;
        end
        if ((busy != 0) && pair_idle) begin
          fail("pair_idle high with entries held");
        end
      end
    end
  end

  // stream hold rules
  logic        res_valid_d;
  logic        res_ready_d;
  logic        res_last_d;
  logic [63:0] res_data_d;

  always @(posedge clk) begin
    if (!rst_n && res_valid) begin
      fail("res_valid high in reset");
    end
    if (rst_n && res_valid_d && !res_ready_d) begin
      if (!res_valid || (res_last != res_last_d) || (res_data != res_data_d)) begin
        fail("result beat changed while res_ready was low");
      end
    end
    res_valid_d <= res_valid && rst_n;
    res_ready_d <= res_ready;
    res_last_d  <= res_last;
    res_data_d  <= res_data;
  end

  // sink
  always @(posedge clk) begin
    case (test)
      "singles", "burst": res_ready <= 1'b1;
      "stalls":           res_ready <= res_valid && ((cycle % 3000) > 1500) && ($urandom_range(0, 1) == 1);
      default:            res_ready <= $urandom_range(0, 1) == 1;
    endcase
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  // reset moves on the falling edge, away from the checks
  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (((windows_made < windows) || (to_send.size() != 0) || pls_valid || (queued.size() != 0) ||
            xfer_on || (pending.size() != 0) || (expected.size() != 0)) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no progress: %0d to send, %0d queued, %0d in lanes, %0d results due",
                     to_send.size(), queued.size(), pending.size(), expected.size()));
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "mixed";
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("windows=%d", windows)) windows = 300;
    void'($urandom(seed));

    scan_en            = 1'b0;
    running            = 0;
    lanes_blocked      = 0;
    accept_spacing_min = 1000;
    last_accept        = -1;
    case (seed % 3)
      0:       velocity = 15'h7FFF;
      1:       velocity = 15'($urandom);
      default: velocity = 15'h0100;
    endcase
    rst_n = 1'b0;
    apply_reset(5);

    // traffic starts on the first edge after reset
    running = 1;
    if (test == "full") begin
      lanes_blocked = 1;
      repeat (1000) @(posedge clk);
      if (held_max != QUEUE_PULSES) begin
        fail($sformatf("queue filled to %0d pulses, expected %0d", held_max, QUEUE_PULSES));
      end
      if (pls_ready) begin
        fail("pls_ready high with the queue full");
      end
      lanes_blocked = 0;
    end
    if (test == "reset") begin
      // cut a result between its beats
      repeat (2000 + $urandom_range(0, 500)) @(posedge clk);
      while (!(res_valid && !res_last)) @(posedge clk);
      apply_reset(3);
      accepted      = 0;
      fills_done    = 0;
      results       = 0;
      pulse_events  = 0;
      result_events = 0;
      windows_made  = 0;
      velocity      = 15'($urandom);
    end
    drain(200000);
    running = 0;

    // counters and idle
    if (pulse_events != accepted) begin
      fail($sformatf("ev_pulse %0d times for %0d pulses", pulse_events, accepted));
    end
    if (result_events != results) begin
      fail($sformatf("ev_result %0d times for %0d results", result_events, results));
    end
    if (!queue_idle || !pair_idle) begin
      fail($sformatf("not idle at the end: queue %0d, pairing %0d", queue_idle, pair_idle));
    end
    if ((test == "stalls") && (busy_max != ENTRIES)) begin
      fail($sformatf("entries reached %0d, expected all %0d", busy_max, ENTRIES));
    end
    if ((test == "burst") && (accept_spacing_min != 8)) begin
      fail($sformatf("pulses taken %0d cycles apart, expected 8", accept_spacing_min));
    end
    $display("queue %0s seed %0d: %0d pulses, %0d results, %0d cycles, queue peak %0d, entries peak %0d",
             test, seed, accepted, results, cycle, held_max, busy_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
