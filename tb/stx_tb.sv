// ============================================================================
// stx_tb.sv  Omegna-STX top-level self-checking testbench
// ============================================================================

`timescale 1ns / 1ps

module stx_tb;

  // ==========================================================================
  // Case files and register map
  // ==========================================================================

  localparam int MAX_PHASES   = 8;
  localparam int PHASE_WORDS  = 24;
  localparam int MAX_SETS     = 4;
  localparam int MEMORY_WORDS = 2048 + 256;
  localparam int MAX_OPS      = 8192;
  localparam int MAX_RESULTS  = 2048;

  localparam logic [3:0] OP_TRANSFER = 4'd0;
  localparam logic [3:0] OP_IDLE     = 4'd1;
  localparam logic [3:0] OP_DISABLE  = 4'd2;

  localparam int WORD_SET      = 7;
  localparam int WORD_COUNTERS = 8;
  localparam int WORD_OPS      = 16;
  localparam int WORD_RESULTS  = 18;
  localparam int WORD_PROBES   = 20;

  localparam logic [15:0] CTRL        = 16'h0000;
  localparam logic [15:0] STATUS      = 16'h0004;
  localparam logic [15:0] ID          = 16'h0008;
  localparam logic [15:0] THRESHOLDS  = 16'h0010;
  localparam logic [15:0] NOISE_THR   = 16'h0010;
  localparam logic [15:0] AMP_THR     = 16'h0014;
  localparam logic [15:0] CFD_FRAC    = 16'h0018;
  localparam logic [15:0] CFD_OFFSET  = 16'h001C;
  localparam logic [15:0] CHI_THR     = 16'h0020;
  localparam logic [15:0] VELOCITY    = 16'h0024;
  localparam logic [15:0] RING_PERIOD = 16'h0028;
  localparam logic [15:0] COUNTERS    = 16'h0040;
  localparam logic [15:0] TEMPLATE    = 16'h1000;
  localparam logic [15:0] CALIBRATION = 16'h4000;

  localparam int WINDOWS       = 0;
  localparam int FRAME_ERRORS  = 1;
  localparam int SHORT_WINDOWS = 2;
  localparam int NOISE_DROPS   = 3;
  localparam int PULSES        = 4;
  localparam int RESULTS       = 5;
  localparam int FIT_FAILS     = 6;
  localparam int CHI_FLAGS     = 7;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [2:0] SINK_ALWAYS      = 3'd0;
  localparam logic [2:0] SINK_AFTER_VALID = 3'd1;
  localparam logic [2:0] SINK_ODD         = 3'd2;
  localparam logic [2:0] SINK_RANDOM      = 3'd3;
  localparam logic [2:0] SINK_HOLD        = 3'd4;
  localparam logic [2:0] SINK_CUT         = 3'd5;

  // A window is counted within this many cycles of its 20th cell.
  localparam int COUNT_LATENCY = 16;

  // How soon after each reset pin falls every output is idle, as the
  // specification gives it in section Resets
  localparam real CORE_IDLE_NS = 3.5;
  localparam real AXI_IDLE_NS  = 3.0;

  localparam int ERROR_PRINTS = 30;

  function automatic logic [31:0] threshold_mask(int index);
    case (index)
      0, 1:    return 32'h0000_1FFF;
      2:       return 32'h0000_00FF;
      3:       return 32'h0000_FFFF;
      4:       return 32'hFFFF_FFFF;
      5:       return 32'h0000_7FFF;
      default: return 32'h000F_FFFF;
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk       = 0;
  logic axi_clk   = 0;
  logic rst_n     = 1;
  logic axi_rst_n = 1;

  // Both resets fall before the first clock edge, so the asynchronous
  // clears act on a real edge in every simulator.
  initial begin
    #1;
    rst_n     = 0;
    axi_rst_n = 0;
  end

  real         period_ns = 6.667;
  int unsigned period_ps = 6667;

  // The routed netlist needs a reset pulse of at least the specification's
  // shortest one (section Resets); the shorter pulses of the RTL runs would
  // reach some of its flops under their minimum pulse width.
  real         min_pulse_ns = 0.0;
  int unsigned pulses_left_out = 0;
  bit          delayed = 0;

  // A shortest pulse is given for the routed netlist with its delays.
  initial begin
    void'($value$plusargs("min_reset_pulse_ns=%f", min_pulse_ns));
    delayed = min_pulse_ns > 0.0;
  end

  // axi_clk toggles in the same step as every clk rise, so both rising edges
  // fall in one time step and neither domain sees the other's edge first.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.667;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk     = 1;
      axi_clk = !axi_clk;
      #((period_ps / 2) / 1000.0);
      clk     = 0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        smp_valid = 0;
  logic        smp_ready;
  logic        smp_first = 0;
  logic [7:0]  smp_cell  = 0;
  logic [15:0] smp_tag   = 0;
  logic [95:0] smp_data  = 0;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [63:0] res_data;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic [15:0] scan_out;
  logic        test_mode = 0;

  stx_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_first     (smp_first),
    .smp_cell      (smp_cell),
    .smp_tag       (smp_tag),
    .smp_data      (smp_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Master, sink and error reporting
  // ==========================================================================

  logic judge = 0;
  logic [2:0] sink_mode = SINK_HOLD;

  stx_tb_axi axi (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .judge         (judge),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  stx_tb_sink sink (
    .clk       (clk),
    .res_valid (res_valid),
    .res_last  (res_last),
    .mode      (sink_mode),
    .res_ready (res_ready)
  );

  int unsigned errors = 0;
  string       test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %0t %s: %s", $time, test_name, message);
  endfunction

  // A stuck stream ends the run at once, to keep failing runs short.
  task automatic abort_run(string message);
    fail(message);
    $display("BENCH FAIL %0d errors", errors + axi.errors);
    $finish;
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  phase_words [1 + MAX_PHASES * PHASE_WORDS];
  logic [31:0]  memories    [MAX_SETS * MEMORY_WORDS];
  logic [127:0] ops         [MAX_OPS];
  logic [127:0] expected    [MAX_RESULTS];
  int           phases = 0;

  function automatic logic [31:0] phase_word(int phase, int index);
    return phase_words[1 + phase * PHASE_WORDS + index];
  endfunction

  string case_root = "tests/cases";

  task automatic read_case(string name);
    string directory = {case_root, "/", name, "/"};
    $readmemh({directory, "phases.hex"}, phase_words);
    $readmemh({directory, "memories.hex"}, memories);
    $readmemh({directory, "cells.hex"}, ops);
    $readmemh({directory, "results.hex"}, expected);
    phases = int'(phase_words[0]);
    if (phases < 1 || phases > MAX_PHASES) begin
      fail($sformatf("case %s has %0d phases", name, phases));
      phases = 0;
    end
  endtask

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  int unsigned cycle = 0;
  realtime     core_fell_at = 0;
  bit          core_fell_unseen = 0;

  logic         smp_fire = 0;
  logic         smp_completes = 0;
  int unsigned  window_cycles [$];
  int unsigned  stall_run = 0;
  int unsigned  longest_stall = 0;
  logic         enable_off = 1;

  logic [63:0]  first_beat = 0;
  logic         first_pending = 0;
  logic         res_held = 0;
  logic [64:0]  res_held_beat = 0;
  logic [63:0]  lone_beats [$];

  int unsigned  expect_left [logic [127:0]];
  int           phase_now = 0;
  int unsigned  received = 0;
  int unsigned  unexpected = 0;
  int unsigned  result_cycles [$];

  function automatic string describe(logic [127:0] result);
    logic [63:0] first  = result[127:64];
    logic [63:0] second = result[63:0];
    return $sformatf("tag %h cell %h strip %0d flags %b time %0d position %0d amplitude %0d/%0d",
                     first[63:48], first[47:40], first[39:38], first[37:28],
                     $signed(first[15:0]), $signed(second[63:40]), second[39:20], second[19:0]);
  endfunction

  function automatic void report_unexpected(logic [127:0] result);
    int start = int'(phase_word(phase_now, WORD_RESULTS));
    int count = int'(phase_word(phase_now, WORD_RESULTS + 1));
    fail($sformatf("unexpected result %h (%s)", result, describe(result)));
    for (int i = start; i < start + count; i++)
      if (expected[i][127:100] == result[127:100] && errors <= ERROR_PRINTS)
        $display("      expected %h (%s)", expected[i], describe(expected[i]));
  endfunction

  function automatic void take_result(logic [127:0] result);
    received++;
    result_cycles.push_back(cycle);
    if (expect_left.exists(result) && expect_left[result] > 0) begin
      expect_left[result]--;
    end else begin
      unexpected++;
      report_unexpected(result);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    smp_fire = smp_valid && smp_ready;

    if (judge) begin
      if ($isunknown({smp_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                      s_axi_bvalid, s_axi_rvalid}))
        fail("a control output is unknown");

      // closed from the first edge after the fall, as sampled at that edge
      if (!rst_n || core_fell_unseen) begin
        if (smp_ready) fail("smp_ready high at a clk edge after rst_n fell");
        if (res_valid) fail("res_valid high at a clk edge after rst_n fell");
        if (res_valid && res_ready) fail("result beat transferred after rst_n fell");
      end

      if (!rst_n) begin
        if (first_pending) lone_beats.push_back(first_beat);
        first_pending = 0;
        res_held = 0;
        smp_fire = 0;
      end else begin
        if (enable_off && smp_ready)
          fail("smp_ready high while CTRL.enable is 0");

        // a beat stays until it is taken
        if (res_held && (!res_valid || {res_last, res_data} != res_held_beat))
          fail($sformatf("result beat %h dropped or changed before it was taken",
                         res_held_beat));
        res_held      = res_valid && !res_ready;
        res_held_beat = {res_last, res_data};

        if (res_valid && res_ready) begin
          if (!res_last) begin
            if (first_pending)
              fail("a first beat followed a first beat without a core reset");
            first_beat    = res_data;
            first_pending = 1;
          end else if (!first_pending) begin
            fail($sformatf("second beat %h without a first", res_data));
          end else begin
            take_result({first_beat, res_data});
            first_pending = 0;
          end
        end

        if (smp_valid && !smp_ready) begin
          stall_run++;
          if (stall_run > longest_stall) longest_stall = stall_run;
        end else begin
          stall_run = 0;
        end
        if (smp_fire && smp_completes) window_cycles.push_back(cycle);
      end
    end
    core_fell_unseen = 0;
  end

  // ==========================================================================
  // Outputs after a reset pin falls
  // ==========================================================================

  always @(negedge rst_n) begin
    core_fell_at = $realtime;
    core_fell_unseen = 1;
    if (judge) begin
      #(CORE_IDLE_NS);
      if (!rst_n && (res_valid !== 1'b0 || smp_ready !== 1'b0))
        fail($sformatf("res_valid %b, smp_ready %b %0.1f ns after rst_n fell", res_valid,
                       smp_ready, CORE_IDLE_NS));
    end
  end

  always @(negedge axi_rst_n) begin
    if (judge) begin
      #(AXI_IDLE_NS);
      if (!axi_rst_n && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                         s_axi_rvalid} !== 5'b0)
        fail($sformatf("readies %b, bvalid %b, rvalid %b %0.1f ns after axi_rst_n fell",
                       {s_axi_awready, s_axi_wready, s_axi_arready}, s_axi_bvalid,
                       s_axi_rvalid, AXI_IDLE_NS));
    end
  end

  // ==========================================================================
  // AXI edge record
  // ==========================================================================

  // Sampled halfway between axi_clk edges, so each entry holds the number
  // of the edge (axi.edges) that made the change. The readies keep their
  // first change after being cleared.
  int unsigned r_edge = 0;
  int unsigned b_edge = 0;
  int unsigned b_cycle = 0;
  int unsigned closed_takes = 0;
  int unsigned regs_fell_cycle = 0;

  // internal states, given by the bound probe where it is compiled in
  bit   probe_present     = 0;
  logic probe_regs_rst_n  = 1;
  logic probe_dp_rst_n    = 1;
  logic probe_core_run    = 1;
  logic probe_core_ready  = 1;
  logic probe_clk_ready   = 1;
  logic probe_write_waits = 0;
  logic probe_req         = 0;
  logic probe_front_rst_n = 1;
  int unsigned core_fell_cycle = 0;
  bit          regs_closed = 0;
  bit          regs_low_seen = 0;
  int unsigned r_answers = 0;
  int unsigned b_answers = 0;
  logic [1:0]  r_answer_resp = 0;
  logic [31:0] r_answer_data = 0;
  logic [1:0]  b_answer_resp = 0;
  int unsigned readies_low_edge = 0;
  int unsigned readies_high_edge = 0;
  logic        r_before = 0;
  logic        b_before = 0;
  logic [2:0]  readies_before = 0;

  always @(negedge axi_clk) begin
    logic [2:0] readies;
    readies = {s_axi_awready, s_axi_wready, s_axi_arready};
    if (s_axi_rvalid && (!r_before || axi.r_fire)) begin
      r_edge = axi.edges;
      r_answers++;
      r_answer_resp = s_axi_rresp;
      r_answer_data = s_axi_rdata;
    end
    if (s_axi_bvalid && (!b_before || axi.b_fire)) begin
      b_edge = axi.edges;
      b_cycle = cycle;
      b_answers++;
      b_answer_resp = s_axi_bresp;
    end
    if (readies == 3'b000 && readies_before != 3'b000 && readies_low_edge == 0)
      readies_low_edge = axi.edges;
    if (readies == 3'b111 && readies_before != 3'b111 && readies_high_edge == 0)
      readies_high_edge = axi.edges;
    r_before = s_axi_rvalid;
    b_before = s_axi_bvalid;
    readies_before = readies;
  end

  // ==========================================================================
  // AXI access
  // ==========================================================================

  bit          axi_lock = 0;
  int unsigned lanes = 0;
  logic [31:0] id_value = 0;

  task automatic claim_axi();
    while (axi_lock) @(negedge clk);
    axi_lock = 1;
    axi.sync();
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp);
    bit ok;
    claim_axi();
    axi.write(addr, data, strb, resp, ok);
    axi_lock = 0;
    if (!ok) fail($sformatf("write to %h got no response", addr));
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    bit ok;
    claim_axi();
    axi.read(addr, data, resp, ok);
    axi_lock = 0;
    if (!ok) fail($sformatf("read of %h got no response", addr));
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data,
                          input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== OKAY)
      fail($sformatf("write of %h to %h answered %b, not OKAY", data, addr, resp));
  endtask

  task automatic write_refused(input logic [15:0] addr, input logic [31:0] data,
                               input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== SLVERR)
      fail($sformatf("write of %h to %h (strobes %b) answered %b, not SLVERR",
                     data, addr, strb, resp));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %h answered %b, not OKAY", addr, resp));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_value(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  task automatic read_refused(input logic [15:0] addr);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== SLVERR)
      fail($sformatf("read of %h answered %b, not SLVERR", addr, resp));
  endtask

  task automatic read_id();
    read_value(ID, id_value);
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] !== 24'h5354_00 || lanes < 2 || lanes > 5)
      fail($sformatf("ID reads %h", id_value));
  endtask

  // CTRL.enable, with smp_ready checked low from a few cycles after the write.
  task automatic set_enable(bit on);
    if (on) begin
      enable_off = 0;
      write_ok(CTRL, 32'h1);
    end else begin
      write_ok(CTRL, 32'h0);
      repeat (4) @(negedge clk);
      enable_off = 1;
    end
  endtask

  task automatic wait_not_busy(int unsigned limit);
    logic [31:0] status = 32'h1;
    int unsigned start = cycle;
    while (status[0] && cycle - start < limit) begin
      read_value(STATUS, status);
      if (status[31:2] !== 0) fail($sformatf("STATUS reads %h", status));
    end
    if (status[0]) fail($sformatf("still busy after %0d cycles", limit));
  endtask

  // ==========================================================================
  // Sample source
  // ==========================================================================

  int unsigned gap_percent = 0;
  int unsigned gap_longest = 8;
  bit          source_stop = 0;
  bit          source_running = 0;
  int unsigned source_done_cycle = 0;
  int unsigned stall_limit = 40000;

  task automatic scramble_bus();
    smp_first = 1'($urandom_range(0, 1));
    smp_cell  = 8'($urandom);
    smp_tag   = 16'($urandom);
    smp_data  = {$urandom, $urandom, $urandom};
  endtask

  // Called on a falling clk edge. The cell is offered from this edge on and
  // held until it is taken.
  task automatic send_cell(logic [127:0] op, int op_index);
    int unsigned waited = 0;
    smp_valid     = 1;
    smp_first     = op[120];
    smp_cell      = op[119:112];
    smp_tag       = op[111:96];
    smp_data      = op[95:0];
    smp_completes = op[121];
    do begin
      @(negedge clk);
      waited++;
    end while (!smp_fire && !source_stop && waited < stall_limit);
    if (waited >= stall_limit)
      abort_run($sformatf("cell %h (operation %0d) not taken in %0d cycles, %0d results so far",
                          op[119:112], op_index, stall_limit, received));
    smp_valid     = 0;
    smp_completes = 0;
    scramble_bus();
    if (gap_percent != 0 && $urandom_range(1, 100) <= gap_percent)
      repeat ($urandom_range(1, gap_longest)) @(negedge clk);
  endtask

  task automatic idle_cycles(logic [127:0] op);
    repeat (op[31:0]) @(negedge clk);
    if (op[32] && received != op[95:64])
      fail($sformatf("%0d results after the gap, expected %0d", received, op[95:64]));
  endtask

  // Clearing CTRL.enable drops an open window, and once the datapath has
  // drained, configuration writes are taken again. Each memory word is
  // rewritten with its own value. The framer discards once enable is set.
  task automatic pause_enable(int phase);
    int base = int'(phase_word(phase, WORD_SET)) * MEMORY_WORDS;
    int unsigned probe_cal = phase_word(phase, WORD_PROBES);
    int unsigned probe_tpl = phase_word(phase, WORD_PROBES + 1);
    set_enable(0);
    wait_not_busy(200000);
    expect_read(STATUS, 32'h0);
    write_ok(NOISE_THR, phase_word(phase, 0));
    write_ok(CALIBRATION + 16'(4 * probe_cal), memories[base + probe_cal]);
    write_ok(TEMPLATE + 16'(4 * probe_tpl), memories[base + 2048 + probe_tpl]);
    set_enable(1);
  endtask

  task automatic send_ops(int phase);
    int first = int'(phase_word(phase, WORD_OPS));
    int count = int'(phase_word(phase, WORD_OPS + 1));
    source_running = 1;
    for (int i = first; i < first + count && !source_stop; i++) begin
      case (ops[i][127:124])
        OP_TRANSFER: send_cell(ops[i], i);
        OP_IDLE:     idle_cycles(ops[i]);
        OP_DISABLE:  pause_enable(phase);
        default:     fail($sformatf("operation %0d is %h", i, ops[i]));
      endcase
    end
    smp_valid = 0;
    source_done_cycle = cycle;
    source_running = 0;
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  int loaded_set = -1;

  task automatic load_memories(int set);
    int base = set * MEMORY_WORDS;
    for (int i = 0; i < 2048; i++)
      write_ok(CALIBRATION + 16'(4 * i), memories[base + i]);
    for (int g = 0; g < 256; g++)
      write_ok(TEMPLATE + 16'(4 * g), memories[base + 2048 + g]);
    loaded_set = set;
  endtask

  task automatic configure(int phase);
    int set = int'(phase_word(phase, WORD_SET));
    for (int i = 0; i < 7; i++)
      write_ok(THRESHOLDS + 16'(4 * i), phase_word(phase, i));
    if (set != loaded_set) load_memories(set);
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 8; i++)
      write_ok(COUNTERS + 16'(4 * i), 32'h0);
  endtask

  task automatic expect_phase(int phase);
    int start = int'(phase_word(phase, WORD_RESULTS));
    int count = int'(phase_word(phase, WORD_RESULTS + 1));
    expect_left.delete();
    for (int i = start; i < start + count; i++) begin
      if (expect_left.exists(expected[i])) expect_left[expected[i]]++;
      else expect_left[expected[i]] = 1;
    end
    phase_now  = phase;
    received   = 0;
    unexpected = 0;
    result_cycles.delete();
    window_cycles.delete();
  endtask

  task automatic start_phase(int phase);
    configure(phase);
    clear_counters();
    expect_phase(phase);
    set_enable(1);
  endtask

  task automatic wait_results(int unsigned count, int unsigned limit);
    int unsigned start = cycle;
    while (received < count && cycle - start < limit) @(negedge clk);
  endtask

  task automatic check_counters(int phase);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      read_value(COUNTERS + 16'(4 * i), value);
      if (value !== phase_word(phase, WORD_COUNTERS + i))
        fail($sformatf("counter %h reads %0d, expected %0d", COUNTERS + 16'(4 * i), value,
                       phase_word(phase, WORD_COUNTERS + i)));
    end
  endtask

  // Drains the phase, clears CTRL.enable and compares every result.
  task automatic finish_phase(int phase, bit counters = 1);
    int unsigned count = int'(phase_word(phase, WORD_RESULTS + 1));
    wait_results(count, 30000 + 200 * count);
    set_enable(0);
    wait_not_busy(100000);
    repeat (200) @(negedge clk);
    if (received != count || unexpected != 0)
      fail($sformatf("phase %0d: %0d results, %0d unexpected, %0d expected", phase, received,
                     unexpected, count));
    foreach (expect_left[result])
      if (expect_left[result] != 0)
        fail($sformatf("missing result %h (%s)", result, describe(result)));
    if (counters) check_counters(phase);
    $display("phase %0d: %0d results compared by cycle %0d, %0d errors so far", phase, received,
             cycle, errors);
  endtask

  task automatic run_phase(int phase);
    start_phase(phase);
    send_ops(phase);
    finish_phase(phase);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets are asserted and released on a falling clk edge that is also an
  // AXI drive point, so the first cycle after release can carry new requests.
  task automatic core_reset_on();
    rst_n = 0;
    enable_off = 1;
    loaded_set = -1;
  endtask

  task automatic hold_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    string sink_name = "after_valid";
    int    first;
    int    last;
    real   interval;

    void'($value$plusargs("sink=%s", sink_name));
    case (sink_name)
      "after_valid": sink_mode = SINK_AFTER_VALID;
      "odd":         sink_mode = SINK_ODD;
      "random":      sink_mode = SINK_RANDOM;
      default:       fail($sformatf("unknown sink %s", sink_name));
    endcase

    read_case("workload");
    start_phase(0);
    send_ops(0);
    finish_phase(0);

    // Rate over the part where the lanes were full and the source still waiting.
    first = result_cycles.size() / 4;
    last  = result_cycles.size() - result_cycles.size() / 8 - 1;
    while (last > first && result_cycles[last] > source_done_cycle) last--;
    if (last - first < 32) begin
      fail($sformatf("only %0d results in the saturated part", last - first));
    end else begin
      interval = real'(result_cycles[last] - result_cycles[first]) / real'(last - first);
      $display("saturated part: results %0d to %0d, longest smp_ready stall %0d cycles",
               first, last, longest_stall);
      $display("FIGURE hit_interval %0.2f", interval);
      $display("FIGURE lanes %0d", lanes);
    end
  endtask

  // Phase 0 fits every pulse in full and is judged against the requirement
  // of one strip hit every 96/LANES cycles. The later phases fit one round
  // a pulse, so that the window time at the sample port shows the drain
  // with 8, 4, 2 and 1 kept channels.
  localparam int THROUGHPUT_EDGE = 80;

  function automatic real window_time();
    int first = window_cycles.size() / 4;
    int last  = window_cycles.size() - 5;
    if (last - first < 8) begin
      fail($sformatf("only %0d windows to time", window_cycles.size()));
      return 0.0;
    end
    return real'(window_cycles[last] - window_cycles[first]) / real'(last - first);
  endfunction

  task automatic test_throughput();
    int  lane_count = int'(lanes);
    int  first;
    int  last;
    int  kept;
    real interval;
    real limit;

    sink_mode = SINK_ALWAYS;
    read_case("throughput");

    run_phase(0);
    if (lane_count < 1) lane_count = 1;

    // Which lane ends a strip is free, so a hit can land anywhere in its
    // lane's 96-cycle period. The span is allowed that much once, to avoid
    // failing on where its two end hits fall.
    first = THROUGHPUT_EDGE;
    last  = result_cycles.size() - THROUGHPUT_EDGE - 1;
    if (last - first < 4 * lane_count) begin
      fail($sformatf("only %0d results to time", result_cycles.size()));
    end else begin
      interval = real'(result_cycles[last] - result_cycles[first]) / real'(last - first);
      limit    = (96.0 * real'(last - first) / real'(lane_count) + 96.0) / real'(last - first);
      $display("throughput: results %0d to %0d, window time %0.2f cycles, longest smp_ready stall %0d cycles",
               first, last, window_time(), longest_stall);
      $display("throughput: hit interval %0.2f cycles with %0d lanes, limit 96/%0d = %0.2f (%0.2f over this span)",
               interval, lane_count, lane_count, 96.0 / real'(lane_count), limit);
      if (interval > limit)
        fail($sformatf("one strip hit every %0.2f cycles, more than 96/%0d", interval, lane_count));
    end

    for (int phase = 1; phase < phases; phase++) begin
      run_phase(phase);
      kept = int'(phase_word(phase, WORD_COUNTERS + 4) / phase_word(phase, WORD_COUNTERS));
      $display("throughput: window time %0.2f cycles, %0d kept channel%s", window_time(), kept,
               kept == 1 ? "" : "s");
    end
  endtask

  // The request was taken half a cycle before rst_n fell and is still in
  // the front end, so it reaches the registers after hold_s has risen and
  // is refused, once.
  function automatic void check_cut_answer(string what, bit ok, logic [1:0] resp,
                                           realtime reset, realtime answered);
    $display("%s taken half a cycle before rst_n fell at %0.3f ns, answered %b at %0.3f ns",
             what, reset, resp, answered);
    if (!ok)
      fail($sformatf("%s taken before the core reset got no answer", what));
    else if (resp !== SLVERR)
      fail($sformatf("%s taken before the core reset answered %b, not SLVERR", what, resp));
  endfunction

  task automatic axi_reset_part();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    int unsigned mark;
    int unsigned writes;
    bit          done;

    sink_mode = SINK_RANDOM;
    start_phase(0);
    fork
      send_ops(0);
    join_none
    wait_results(12, 100000);
    if (received < 12) fail("no traffic before the AXI reset");

    // A read in flight, then a read in the first cycle after release
    claim_axi();
    mark = axi.ar_count;
    done = 0;
    fork
      begin
        axi.read(ID, data, resp, ok);
        done = 1;
      end
    join_none
    while (axi.ar_count == mark) @(negedge clk);
    axi_rst_n = 0;
    while (!done) @(negedge clk);
    if (ok) fail("a read cut by the AXI reset was answered");
    repeat (3) axi.sync();
    axi_rst_n = 1;
    axi.read(CTRL, data, resp, ok);
    if (!ok || resp !== OKAY || data !== 32'h1)
      fail($sformatf("first read after the AXI reset: %b %h", resp, data));

    // A refused write in flight, then another in the first cycle after release
    axi.sync();
    mark = axi.aw_count;
    writes = axi.w_count;
    done = 0;
    fork
      begin
        axi.write(NOISE_THR, 32'h0AAA, 4'hF, resp, ok);
        done = 1;
      end
    join_none
    while (axi.aw_count == mark || axi.w_count == writes) @(negedge clk);
    axi_rst_n = 0;
    while (!done) @(negedge clk);
    if (ok) fail("a write cut by the AXI reset was answered");
    repeat (2) axi.sync();
    axi_rst_n = 1;
    axi.write(CHI_THR, 32'h1, 4'hF, resp, ok);
    if (!ok || resp !== SLVERR)
      fail($sformatf("first write after the AXI reset answered %b", resp));

    // A reset with nothing in flight
    axi.sync();
    axi_rst_n = 0;
    repeat (4) axi.sync();
    axi_rst_n = 1;
    axi.read(STATUS, data, resp, ok);
    if (!ok || resp !== OKAY || data[1] !== 1'b1)
      fail($sformatf("STATUS after the AXI reset: %b %h", resp, data));
    axi_lock = 0;

    for (int i = 0; i < 7; i++)
      expect_read(THRESHOLDS + 16'(4 * i), phase_word(0, i), threshold_mask(i));

    while (source_running) @(negedge clk);
    finish_phase(0);
  endtask

  task automatic core_reset_part();
    logic [31:0] data;
    logic [31:0] cut_data;
    logic [1:0]  resp;
    logic [1:0]  cut_resp;
    bit          ok;
    bit          cut_ok;
    bit          cut_done;
    bit          data_ok;
    int unsigned mark;
    int unsigned writes;
    int unsigned lone_before;
    bit          known = 0;
    realtime     taken;
    realtime     answered;

    stall_limit = 400000;

    // Traffic, then a reset with a result half sent and a read in flight (R7)
    sink_mode = SINK_RANDOM;
    gap_percent = 10;
    start_phase(1);
    fork
      send_ops(1);
    join_none
    wait_results(10, 100000);
    if (received < 10) fail("no traffic before the core reset");

    sink_mode = SINK_CUT;
    mark = cycle;
    while (!(first_pending && !res_ready) && cycle - mark < 20000) @(negedge clk);
    if (!first_pending) fail("no first beat to cut");
    lone_before = lone_beats.size();

    claim_axi();
    mark = axi.ar_count;
    cut_done = 0;
    fork
      begin
        axi.read(ID, cut_data, cut_resp, cut_ok);
        answered = $realtime;
        cut_done = 1;
      end
    join_none
    while (axi.ar_count == mark) @(negedge clk);
    taken = $realtime;
    core_reset_on();
    source_stop = 1;
    hold_cycles(10);
    while (source_running) @(negedge clk);

    if (unexpected != 0) fail("a result before the reset was not an expected one");
    if (lone_beats.size() != lone_before + 1) begin
      fail($sformatf("%0d first beats cut by the reset, expected one",
                     lone_beats.size() - lone_before));
    end else begin
      for (int i = int'(phase_word(1, WORD_RESULTS));
           i < int'(phase_word(1, WORD_RESULTS) + phase_word(1, WORD_RESULTS + 1)); i++)
        if (expected[i][127:64] == lone_beats[lone_before]) known = 1;
      if (!known) fail($sformatf("cut first beat %h is no expected one", lone_beats[lone_before]));
    end
    $display("before the reset: %0d results and one first beat cut by it", received);

    // Release with a write and a sample offered in the first cycle
    sink_mode = SINK_RANDOM;
    source_stop = 0;
    axi.sync();
    rst_n = 1;
    fork
      send_ops(2);
    join_none
    axi.write(AMP_THR, 32'h0456, 4'hF, resp, ok);
    if (!ok || resp !== OKAY) fail($sformatf("first write after the core reset: %b", resp));
    while (!cut_done) @(negedge clk);
    check_cut_answer("read of ID", cut_ok, cut_resp, taken, answered);
    axi.sync();
    axi.read(AMP_THR, data, resp, ok);
    if (!ok || resp !== OKAY || data !== 32'h0456)
      fail($sformatf("AMP_THR reads %b %h after the first write", resp, data));

    // A write in flight, then a read in the first cycle after release
    axi.sync();
    mark = axi.aw_count;
    writes = axi.w_count;
    cut_done = 0;
    fork
      begin
        axi.write(NOISE_THR, 32'h0123, 4'hF, cut_resp, cut_ok);
        answered = $realtime;
        cut_done = 1;
      end
    join_none
    while (axi.aw_count == mark || axi.w_count == writes) @(negedge clk);
    taken = $realtime;
    core_reset_on();
    hold_cycles(10);
    axi.sync();
    rst_n = 1;
    axi.read(ID, data, resp, ok);
    if (!ok || resp !== OKAY || data !== id_value)
      fail($sformatf("first read after the core reset: %b %h", resp, data));
    while (!cut_done) @(negedge clk);
    check_cut_answer("write of NOISE_THR", cut_ok, cut_resp, taken, answered);
    axi_lock = 0;
    expect_read(AMP_THR, 32'h0);
    expect_read(NOISE_THR, 32'h0);

    // W offered during the reset, AW after it. The readies stay up for two
    // axi_clk edges after rst_n falls, so W comes after them.
    claim_axi();
    core_reset_on();
    hold_cycles(6);
    cut_done = 0;
    fork
      begin
        axi.data_write(32'h0789, 4'hF, data_ok);
        cut_done = 1;
      end
    join_none
    hold_cycles(10);
    axi.sync();
    rst_n = 1;
    repeat (3) axi.sync();
    axi.address_write(NOISE_THR, ok);
    while (!cut_done) @(negedge clk);
    if (!ok || !data_ok) fail("W before AW across the reset was not taken");
    axi.sync();
    axi.write_response(resp, ok);
    if (!ok || resp !== OKAY) fail($sformatf("W before AW across the reset: %b", resp));
    axi_lock = 0;
    expect_read(NOISE_THR, 32'h0789);

    // W taken before the reset and AW after it: W is held through the reset
    // and the write is run once the link is back
    claim_axi();
    axi.sync();
    axi.data_write(32'h0345, 4'hF, data_ok);
    if (!data_ok) fail("W ahead of its AW was not taken before the reset");
    core_reset_on();
    hold_cycles(10);
    axi.sync();
    rst_n = 1;
    repeat (3) axi.sync();
    axi.address_write(NOISE_THR, ok);
    if (!ok) fail("AW after the reset was not taken");
    axi.sync();
    axi.write_response(resp, ok);
    if (!ok || resp !== OKAY)
      fail($sformatf("write whose W was taken before the reset answered %b, not OKAY", resp));
    axi_lock = 0;
    expect_read(NOISE_THR, 32'h0345);

    // AW taken before the reset and W after it
    claim_axi();
    axi.sync();
    axi.address_write(NOISE_THR, ok);
    if (!ok) fail("AW ahead of its W was not taken before the reset");
    core_reset_on();
    hold_cycles(10);
    axi.sync();
    rst_n = 1;
    repeat (3) axi.sync();
    axi.data_write(32'h0567, 4'hF, data_ok);
    if (!data_ok) fail("W after the reset was not taken");
    axi.sync();
    axi.write_response(resp, ok);
    if (!ok || resp !== OKAY)
      fail($sformatf("write whose AW was taken before the reset answered %b, not OKAY", resp));
    axi_lock = 0;
    expect_read(NOISE_THR, 32'h0567);
    expect_read(CTRL, 32'h0);
    for (int i = 0; i < 8; i++) expect_read(COUNTERS + 16'(4 * i), 32'h0);

    // Reload, then the held cell starts the traffic that is checked bit for bit
    start_phase(2);
    while (source_running) @(negedge clk);
    finish_phase(2);
  endtask

  // ==========================================================================
  // Reset edges
  // ==========================================================================

  // Edge counts at the ports. A1 is the first axi_clk edge after rst_n
  // falls. Resets fall and rise at drive points, a quarter axi_clk period
  // after an edge.
  localparam int ANSWER_EDGES     = 3;
  localparam int READY_FALL_EDGES = 2;
  localparam int CORE_READY_EDGES = 7;
  localparam int AXI_READY_EDGES  = 7;

  int unsigned fall_edge    = 0;
  int unsigned release_edge = 0;
  int unsigned ar_edge      = 0;
  int unsigned aw_edge      = 0;
  int unsigned w_edge       = 0;

  always @(negedge axi_clk) begin
    if (axi.ar_fire) ar_edge = axi.edges;
    if (axi.aw_fire) aw_edge = axi.edges;
    if (axi.w_fire)  w_edge  = axi.edges;
  end

  function automatic int after(int unsigned edge_number, int unsigned origin);
    return int'(edge_number) - int'(origin);
  endfunction

  task automatic core_fall();
    readies_low_edge = 0;
    core_reset_on();
    fall_edge = axi.edges;
  endtask

  // A release before the register reset has been asserted for three clk
  // edges waits for them, and the readies then rise up to READY_LATE_EDGES
  // later.
  localparam int READY_LATE_EDGES = 4;
  bit regs_reset_at_release = 1;

  task automatic core_release(int drive_points);
    repeat (drive_points) axi.sync();
    readies_high_edge = 0;
    // Without the probe, the specification's 13 clk edges to the register
    // reset, and its three edges, stand for the state.
    regs_reset_at_release = probe_present ? probe_regs_rst_n === 1'b0 && cycle - regs_fell_cycle >= 3
                                          : cycle - core_fell_cycle >= 16;
    rst_n = 1;
    release_edge = axi.edges;
  endtask

  task automatic check_readies_fall(string what);
    if (after(readies_low_edge, fall_edge) != READY_FALL_EDGES)
      fail($sformatf("%s: readies fell at A%0d, expected A%0d", what,
                     after(readies_low_edge, fall_edge), READY_FALL_EDGES));
  endtask

  // Offered at the drive point of the release, with the lock held
  task automatic first_access(string what, bit write, int ready_edges);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    int unsigned taken;
    if (write) begin
      axi.write(NOISE_THR, 32'h0246, 4'hF, resp, ok);
      taken = aw_edge;
      if (w_edge != aw_edge) fail($sformatf("%s: AW and W of the first write split", what));
    end else begin
      axi.read(ID, data, resp, ok);
      taken = ar_edge;
    end
    if (regs_reset_at_release ? after(readies_high_edge, release_edge) != ready_edges
        : after(readies_high_edge, release_edge) < ready_edges
          || after(readies_high_edge, release_edge) > ready_edges + READY_LATE_EDGES)
      fail($sformatf("%s: readies rose %0d edges after release, expected %0d%s", what,
                     after(readies_high_edge, release_edge), ready_edges,
                     regs_reset_at_release ? "" : " or a few more"));
    if (after(taken, readies_high_edge) != 1)
      fail($sformatf("%s: first access taken %0d edges after the readies rose", what,
                     after(taken, readies_high_edge)));
    regs_reset_at_release = 1;
    if (!ok || resp !== OKAY || (!write && data !== id_value))
      fail($sformatf("%s: first access after release answered %b %h (ok %0d)", what, resp,
                     data, ok));
    else if (after(write ? b_edge : r_edge, taken) != ANSWER_EDGES)
      fail($sformatf("%s: first access answered %0d edges after it was taken, expected %0d",
                     what, after(write ? b_edge : r_edge, taken), ANSWER_EDGES));
  endtask

  // rst_n falls `phase` edges after the access is taken. At phase 0 the
  // request is still held and is issued at A1, after hold_s has risen, so it
  // is refused. At 1 and 2 it is with the registers and is run, and from 3
  // on its answer is presented.
  task automatic cut_by_phase(bit write, int phase);
    int          answer_edge [5] = '{3, 2, 1, 0, -1};
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    bit          done = 0;
    int unsigned marks;
    int unsigned taken;
    string       what = $sformatf("%s, rst_n %0d edges after it was taken",
                                  write ? "write" : "read", phase);

    claim_axi();
    marks = axi.aw_count + axi.ar_count;
    fork
      begin
        if (write) axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
        else       axi.read(CFD_FRAC, data, resp, ok);
        done = 1;
      end
    join_none
    while (axi.aw_count + axi.ar_count == marks) @(negedge clk);
    taken = axi.edges;
    repeat (phase) axi.sync();
    core_fall();
    while (!done) @(negedge clk);
    while (after(axi.edges, fall_edge) <= READY_FALL_EDGES) axi.sync();
    check_readies_fall(what);

    if (!ok) begin
      fail($sformatf("%s: no answer", what));
    end else begin
      if (after(write ? b_edge : r_edge, fall_edge) != answer_edge[phase])
        fail($sformatf("%s: answered at A%0d, expected A%0d", what,
                       after(write ? b_edge : r_edge, fall_edge), answer_edge[phase]));
      if (resp !== (phase == 0 ? SLVERR : OKAY))
        fail($sformatf("%s: answered %b", what, resp));
      if (!write && data !== (resp === OKAY ? 32'h80 : 32'h0))
        fail($sformatf("%s: read data %h with %b", what, data, resp));
    end

    core_release(2);
    first_access(what, write, CORE_READY_EDGES);
    axi_lock = 0;
    expect_read(NOISE_THR, write ? 32'h0246 : 32'h0);
    write_ok(NOISE_THR, 32'h0);
  endtask

  // rst_n falls while the answer is presented and not taken
  task automatic cut_pending(bit write);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    bit          data_ok;
    string       what = $sformatf("%s answer pending", write ? "write" : "read");

    claim_axi();
    if (write) begin
      fork
        axi.address_write(NOISE_THR, ok);
        axi.data_write(32'h0ABC, 4'hF, data_ok);
      join
    end else begin
      axi.address_read(CFD_FRAC, ok);
    end
    while (!(write ? s_axi_bvalid : s_axi_rvalid)) axi.sync();
    axi.sync();
    core_fall();
    repeat (6) axi.sync();
    if (write) axi.write_response(resp, ok);
    else       axi.read_response(data, resp, ok);
    check_readies_fall(what);
    if (!ok || resp !== OKAY || (!write && data !== 32'h80))
      fail($sformatf("%s: answered %b %h (ok %0d), not the core's own", what, resp, data, ok));
    if (after(write ? b_edge : r_edge, fall_edge) > 0)
      fail($sformatf("%s: presented at A%0d", what, after(write ? b_edge : r_edge, fall_edge)));
    core_release(2);
    first_access(what, !write, CORE_READY_EDGES);
    axi_lock = 0;
    expect_read(NOISE_THR, write ? 32'h0 : 32'h0246);
    write_ok(NOISE_THR, 32'h0);
  endtask

  // Offered at drive point `offset` of the reset: taken at A1 (issued at A2,
  // refused and answered SLVERR at A4), at A2 (held through the reset,
  // issued at the edge after the link is back and answered OKAY two edges
  // later), or after release.
  localparam int HELD_ANSWER_EDGES = 2;

  task automatic offered_in_reset(bit write, int offset);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    bit          done = 0;
    int unsigned taken;
    string       what = $sformatf("%s offered at drive point %0d of the reset",
                                  write ? "write" : "read", offset);

    claim_axi();
    core_fall();
    repeat (offset) axi.sync();
    fork
      begin
        if (write) axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
        else       axi.read(ID, data, resp, ok);
        done = 1;
      end
    join_none
    if (offset == 0) begin
      while (!done) @(negedge clk);
      core_release(2);
    end else begin
      repeat (8) axi.sync();
      core_release(0);
      while (!done) @(negedge clk);
    end
    check_readies_fall(what);
    taken = write ? aw_edge : ar_edge;
    if (write && w_edge != aw_edge) fail($sformatf("%s: AW and W split", what));

    if (offset == 0) begin
      if (after(taken, fall_edge) != 1)
        fail($sformatf("%s: taken at A%0d", what, after(taken, fall_edge)));
      if (!ok || resp !== SLVERR || (!write && data !== 32'h0))
        fail($sformatf("%s: answered %b %h (ok %0d)", what, resp, data, ok));
      else if (after(write ? b_edge : r_edge, fall_edge) != 4)
        fail($sformatf("%s: answered at A%0d, expected A4", what,
                       after(write ? b_edge : r_edge, fall_edge)));
      axi_lock = 0;
      expect_read(NOISE_THR, 32'h0);
    end else if (offset == 1) begin
      if (after(taken, fall_edge) != 2)
        fail($sformatf("%s: taken at A%0d", what, after(taken, fall_edge)));
      if (after(readies_high_edge, release_edge) != CORE_READY_EDGES + 1)
        fail($sformatf("%s: readies all high %0d edges after release, expected %0d", what,
                       after(readies_high_edge, release_edge), CORE_READY_EDGES + 1));
      if (!ok || resp !== OKAY || (!write && data !== id_value))
        fail($sformatf("%s: held over the reset, answered %b %h (ok %0d)", what, resp, data, ok));
      else if (after(write ? b_edge : r_edge, readies_high_edge) != HELD_ANSWER_EDGES)
        fail($sformatf("%s: held over the reset, answered %0d edges after the readies rose", what,
                       after(write ? b_edge : r_edge, readies_high_edge)));
      axi_lock = 0;
      expect_read(NOISE_THR, write ? 32'h0ABC : 32'h0);
    end else begin
      if (after(taken, release_edge) != CORE_READY_EDGES + 1)
        fail($sformatf("%s: taken %0d edges after release", what, after(taken, release_edge)));
      if (!ok || resp !== OKAY || (!write && data !== id_value))
        fail($sformatf("%s: answered %b %h (ok %0d)", what, resp, data, ok));
      else if (after(write ? b_edge : r_edge, taken) != ANSWER_EDGES)
        fail($sformatf("%s: answered %0d edges after it was taken", what,
                       after(write ? b_edge : r_edge, taken)));
      axi_lock = 0;
      expect_read(NOISE_THR, write ? 32'h0ABC : 32'h0);
    end
    write_ok(NOISE_THR, 32'h0);
  endtask

  // One half of a write held over the reset, the other offered at release:
  // the write is run once both halves are held and the link is back
  task automatic half_held(bit address_first);
    logic [1:0]  resp;
    bit          ok;
    int unsigned answers;
    string       what = address_first ? "AW alone" : "W alone";

    claim_axi();
    if (address_first) axi.address_write(NOISE_THR, ok);
    else               axi.data_write(32'h0ABC, 4'hF, ok);
    if (!ok) fail($sformatf("%s: not taken", what));
    core_fall();
    answers = b_answers;
    core_release(8);
    if (address_first) axi.data_write(32'h0ABC, 4'hF, ok);
    else               axi.address_write(NOISE_THR, ok);
    axi.write_response(resp, ok);
    if (b_answers != answers + 1)
      fail($sformatf("%s: %0d answers", what, b_answers - answers));
    if (after(address_first ? w_edge : aw_edge, release_edge) != CORE_READY_EDGES + 1)
      fail($sformatf("%s: other half taken %0d edges after release", what,
                     after(address_first ? w_edge : aw_edge, release_edge)));
    if (!ok || resp !== OKAY)
      fail($sformatf("%s: answered %b (ok %0d), not OKAY", what, resp, ok));
    else if (after(b_edge, address_first ? w_edge : aw_edge) != ANSWER_EDGES)
      fail($sformatf("%s: answered %0d edges after the other half, expected %0d", what,
                     after(b_edge, address_first ? w_edge : aw_edge), ANSWER_EDGES));
    axi_lock = 0;
    expect_read(NOISE_THR, 32'h0ABC);
    write_ok(NOISE_THR, 32'h0);
  endtask

  // A short rst_n pulse, then a write. SLVERR must leave NOISE_THR at its
  // reset value, and OKAY must set it for good, since the register reset
  // that every pulse brings may undo only writes taken before the fall.
  // With `exact`, the write is offered right after a pulse that starts at a
  // drive point, so it is taken at A1, issued at A2 and refused at A4.
  int unsigned pulse_cycle = 0;

  // An AXI input changes only inside the port's input window: the
  // constraints count input delays from the clock's mean arrival inside the
  // block, so in the routed netlist a change in the first part of an
  // axi_clk period (before the clock reaches the block's registers) is
  // taken at the edge before the one that the master counts. A task that
  // starts a transfer at an arbitrary time waits for the clk fall after an
  // axi_clk edge when it stands in that part; the drive points of the
  // master are always inside the window.
  task automatic axi_input_window();
    if (axi_clk === 1'b1 && clk === 1'b1) @(negedge clk);
  endtask

  task automatic pulse_write(real offset_ns, real width_ns, bit write_before, bit exact);
    logic [1:0]  resp;
    logic [1:0]  before_resp;
    logic [31:0] value;
    bit          ok;
    bit          before_ok;
    bit          done = 0;
    int unsigned answers;
    int unsigned marks;
    string       what = $sformatf("rst_n pulse of %0.1f ns at %0.1f ns", width_ns, offset_ns);

    if (write_before) what = {what, " across a write"};
    if (width_ns < min_pulse_ns) begin
      pulses_left_out++;
      return;
    end
    write_ok(NOISE_THR, 32'h0111);
    claim_axi();
    answers = b_answers;
    if (write_before) begin
      marks = axi.aw_count;
      fork
        begin
          axi.write(NOISE_THR, 32'h0222, 4'hF, before_resp, before_ok);
          done = 1;
        end
      join_none
      while (axi.aw_count == marks) @(negedge clk);
    end
    #(offset_ns);
    rst_n = 0;
    fall_edge = axi.edges;
    pulse_cycle = cycle;
    #(width_ns);
    rst_n = 1;
    enable_off = 1;
    loaded_set = -1;
    if (write_before) begin
      while (!done) @(negedge clk);
      if (!before_ok || (before_resp !== OKAY && before_resp !== SLVERR))
        fail($sformatf("%s: write in flight answered %b (ok %0d)", what, before_resp, before_ok));
    end
    axi_input_window();
    axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
    axi_lock = 0;
    if (b_answers != answers + 1 + write_before)
      fail($sformatf("%s: %0d write answers for %0d writes", what, b_answers - answers,
                     1 + write_before));
    read_value(NOISE_THR, value);
    if (probe_present && regs_fell_cycle < pulse_cycle)
      fail($sformatf("%s: the registers were not reset", what));
    if (!ok || (resp !== OKAY && resp !== SLVERR))
      fail($sformatf("%s: write after it answered %b (ok %0d)", what, resp, ok));
    else if (resp === SLVERR && value !== 32'h0)
      fail($sformatf("%s: write answered SLVERR left NOISE_THR at %h", what, value));
    else if (resp === OKAY && value !== 32'h0ABC)
      fail($sformatf("%s: write answered OKAY after the fall was undone, NOISE_THR %h", what,
                     value));
    if (exact && (resp !== SLVERR || after(b_edge, fall_edge) != 4))
      fail($sformatf("%s: write after it answered %b at A%0d, expected SLVERR at A4", what,
                     resp, after(b_edge, fall_edge)));
  endtask

  // Reads and writes back to back on both channels, rst_n across them.
  // Answers come in order: OKAY, then SLVERR with data 0 for a request that
  // reached the registers after hold_s rose, if there was one, then OKAY.
  task automatic back_to_back(int delay);
    localparam int COUNT = 12;
    logic [15:0] read_addresses [4] = '{ID, CFD_FRAC, VELOCITY, CHI_THR};
    logic [31:0] read_values [4];
    logic [31:0] data [COUNT];
    logic [1:0]  read_resp [COUNT];
    logic [1:0]  write_resp [COUNT];
    bit          read_ok [COUNT];
    bit          write_ok_flag [COUNT];
    int          stage;
    int          last_okay;
    logic [31:0] value;
    string       what = $sformatf("back to back, rst_n %0d drive points in", delay);

    read_values = '{id_value, 32'h80, 32'h100, 32'hFFFF_FFFF};
    claim_axi();
    fork
      for (int i = 0; i < COUNT; i++) begin
        bit ok;
        axi.address_read(read_addresses[i % 4], ok);
      end
      for (int i = 0; i < COUNT; i++)
        axi.read_response(data[i], read_resp[i], read_ok[i]);
      for (int i = 0; i < COUNT; i++) begin
        bit address_ok;
        bit data_ok;
        fork
          axi.address_write(NOISE_THR, address_ok);
          axi.data_write(32'h0100 + 32'(i), 4'hF, data_ok);
        join
      end
      for (int i = 0; i < COUNT; i++)
        axi.write_response(write_resp[i], write_ok_flag[i]);
      begin
        repeat (delay) axi.sync();
        core_fall();
        core_release(4);
      end
    join
    axi_lock = 0;

    stage = 0;
    for (int i = 0; i < COUNT; i++) begin
      if (!read_ok[i]) begin
        fail($sformatf("%s: read %0d got no answer", what, i));
      end else if (read_resp[i] === SLVERR) begin
        if (data[i] !== 0) fail($sformatf("%s: read %0d SLVERR with %h", what, i, data[i]));
        if (stage == 2) fail($sformatf("%s: read %0d SLVERR after OKAY", what, i));
        stage = 1;
      end else if (read_resp[i] === OKAY && data[i] === read_values[i % 4]) begin
        if (stage == 1) stage = 2;
      end else begin
        fail($sformatf("%s: read %0d answered %b %h, expected %h", what, i, read_resp[i],
                       data[i], read_values[i % 4]));
      end
    end
    if (stage == 1) fail($sformatf("%s: reads end in SLVERR", what));

    stage = 0;
    last_okay = -1;
    for (int i = 0; i < COUNT; i++) begin
      if (!write_ok_flag[i]) begin
        fail($sformatf("%s: write %0d got no answer", what, i));
      end else if (write_resp[i] === SLVERR) begin
        if (stage == 2) fail($sformatf("%s: write %0d SLVERR after OKAY", what, i));
        stage = 1;
        last_okay = -1;
      end else if (write_resp[i] === OKAY) begin
        if (stage == 1) stage = 2;
        last_okay = i;
      end else begin
        fail($sformatf("%s: write %0d answered %b", what, i, write_resp[i]));
      end
    end
    if (stage == 1) fail($sformatf("%s: writes end in SLVERR", what));
    read_value(NOISE_THR, value);
    if (value !== (last_okay < 0 ? 32'h0 : 32'h0100 + 32'(last_okay)))
      fail($sformatf("%s: NOISE_THR reads %h after the writes", what, value));
  endtask

  // axi_rst_n alone while the request is with the registers (`cycle` 1) or
  // its answer is presented and not yet taken (2)
  task automatic axi_cut_waiting(bit write, int cycle_number);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    bit          done = 0;
    int unsigned marks;
    int unsigned answers;
    string       what = $sformatf("axi_rst_n in cycle %0d of a %s after its issue", cycle_number,
                                  write ? "write" : "read");

    write_ok(NOISE_THR, 32'h0111);
    claim_axi();
    marks = axi.aw_count + axi.ar_count;
    fork
      begin
        if (write) axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
        else       axi.read(CFD_FRAC, data, resp, ok);
        done = 1;
      end
    join_none
    while (axi.aw_count + axi.ar_count == marks) @(negedge clk);
    repeat (1 + cycle_number) axi.sync();
    answers = r_answers + b_answers;
    axi_rst_n = 0;
    while (!done) @(negedge clk);
    if (ok) fail($sformatf("%s: answered %b", what, resp));
    repeat (3) axi.sync();
    readies_high_edge = 0;
    axi_rst_n = 1;
    release_edge = axi.edges;
    repeat (12) axi.sync();
    if (r_answers + b_answers != answers)
      fail($sformatf("%s: an answer appeared after the reset", what));
    if (after(readies_high_edge, release_edge) != AXI_READY_EDGES)
      fail($sformatf("%s: readies rose %0d edges after release, expected %0d", what,
                     after(readies_high_edge, release_edge), AXI_READY_EDGES));
    axi_lock = 0;
    expect_read(NOISE_THR, write ? 32'h0ABC : 32'h0111);

    claim_axi();
    readies_high_edge = 0;
    axi_rst_n = 0;
    repeat (3) axi.sync();
    axi_rst_n = 1;
    release_edge = axi.edges;
    first_access(what, write, AXI_READY_EDGES);
    axi_lock = 0;
    write_ok(NOISE_THR, 32'h0);
  endtask

  // Both resets, `apart_ns` from rst_n to axi_rst_n, falling and rising
  task automatic both_resets(real apart_ns, int ready_edges);
    string what = $sformatf("both resets %0.1f ns apart", apart_ns);
    claim_axi();
    if (apart_ns >= 0) begin
      rst_n = 0;
      if (apart_ns > 0) #(apart_ns);
      axi_rst_n = 0;
    end else begin
      axi_rst_n = 0;
      #(-apart_ns);
      rst_n = 0;
    end
    enable_off = 1;
    loaded_set = -1;
    repeat (5) axi.sync();
    readies_high_edge = 0;
    release_edge = axi.edges;
    if (apart_ns >= 0) begin
      rst_n = 1;
      #(apart_ns);
      axi_rst_n = 1;
    end else begin
      axi_rst_n = 1;
      #(-apart_ns);
      rst_n = 1;
    end
    first_access(what, 0, ready_edges);
    axi_lock = 0;
  endtask

  // rst_n low for one clk period, falling 1 ns after a clk edge that is
  // (`on_axi_edge`) or is not an axi_clk edge, with a write of NOISE_THR
  // offered at the fall, or at the start of the port's input window after
  // it, so that A1 takes it. The write reaches the
  // registers after hold_s has risen and must be refused whole.
  task automatic pulse_one_period(bit on_axi_edge);
    logic [1:0]  resp;
    logic [31:0] value;
    bit          ok;
    string       what = $sformatf("rst_n low one clk period from 1 ns after a clk edge %s",
                                  on_axi_edge ? "at A0" : "between axi_clk edges");

    if (period_ns < min_pulse_ns) begin
      pulses_left_out++;
      return;
    end
    write_ok(NOISE_THR, 32'h0111);
    claim_axi();
    @(posedge axi_clk);
    if (!on_axi_edge) @(posedge clk);
    #1.0;
    core_fall();
    fork
      begin
        #(period_ns);
        readies_high_edge = 0;
        rst_n = 1;
        release_edge = axi.edges;
      end
      begin
        axi_input_window();
        axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
      end
    join
    wait_readies(what);
    axi_lock = 0;
    read_value(NOISE_THR, value);
    // With the routed netlist's delays the fall can reach the front end
    // before the clock's first edge after it, which then counts as A1 there:
    // the write is then still held after A2 and is run after the reset.
    if (after(aw_edge, fall_edge) != 1 || w_edge != aw_edge)
      fail($sformatf("%s: write taken at A%0d", what, after(aw_edge, fall_edge)));
    if (!ok || (resp !== SLVERR && !(delayed && resp === OKAY)))
      fail($sformatf("%s: write taken at A1 answered %b (ok %0d), expected SLVERR", what, resp,
                     ok));
    if (value !== (resp === OKAY ? 32'h0ABC : 32'h0))
      fail($sformatf("%s: NOISE_THR %h after reopening with the write answered %b", what, value,
                     resp));
    $display("reset case: %s: write taken at A%0d, answered %s at A%0d, readies high %0d edges after release",
             what, after(aw_edge, fall_edge), resp === OKAY ? "OKAY" : "SLVERR",
             after(b_edge, fall_edge), after(readies_high_edge, release_edge));
  endtask

  // rst_n low for one clk period, falling `fall_ns` after the axi_clk edge
  // A0 and rising before A1, then a read of ID or a write of NOISE_THR
  // offered at the master's drive point after A1: the first axi_clk cycle
  // after the reset. The readies are still open at A2, so the access is
  // taken there, held through the register reset, issued at the edge after
  // the link is back and answered OKAY two edges after the readies rise.
  task automatic first_cycle_after_pulse(bit write, real fall_ns);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          ok;
    int unsigned answer_edge;
    int unsigned taken;
    bit          held;
    string       what = $sformatf("%s offered in the first axi_clk cycle after rst_n low one clk period from %0.1f ns after A0",
                                  write ? "write" : "read", fall_ns);

    if (period_ns < min_pulse_ns) begin
      pulses_left_out++;
      return;
    end
    write_ok(NOISE_THR, 32'h0111);
    claim_axi();
    @(posedge axi_clk);
    #(fall_ns);
    core_fall();
    #(period_ns);
    readies_high_edge = 0;
    rst_n = 1;
    release_edge = axi.edges;
    if (release_edge != fall_edge)
      fail($sformatf("%s: rst_n rose after A1", what));
    axi.sync();
    if (write) axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
    else       axi.read(ID, data, resp, ok);
    answer_edge = write ? b_edge : r_edge;
    taken       = write ? aw_edge : ar_edge;
    wait_readies(what);
    axi_lock = 0;
    read_value(NOISE_THR, value);
    // With the routed netlist's delays a fall just after A0 can reach the
    // front end before the clock's edge A0 there, so that its readies close
    // an edge earlier and the access waits for them instead.
    held = after(taken, fall_edge) == 2;
    if (!(held || delayed && after(taken, readies_high_edge) == 1) || (write && w_edge != aw_edge))
      fail($sformatf("%s: taken at A%0d", what, after(taken, fall_edge)));
    if (!ok || resp !== OKAY || (!write && data !== id_value))
      fail($sformatf("%s: answered %b %h (ok %0d), expected OKAY%s", what, resp, data, ok,
                     write ? "" : $sformatf(" with %h", id_value)));
    else if (held && after(answer_edge, readies_high_edge) != HELD_ANSWER_EDGES)
      fail($sformatf("%s: answered %0d edges after the readies rose, expected %0d", what,
                     after(answer_edge, readies_high_edge), HELD_ANSWER_EDGES));
    else if (!held && after(answer_edge, taken) != ANSWER_EDGES)
      fail($sformatf("%s: answered %0d edges after it was taken, expected %0d", what,
                     after(answer_edge, taken), ANSWER_EDGES));
    if (value !== (write ? 32'h0ABC : 32'h0))
      fail($sformatf("%s: NOISE_THR %h after it", what, value));
    $display("reset case: %s: taken at A%0d, answered %s at A%0d, readies high %0d edges after release",
             what, after(taken, fall_edge),
             resp === OKAY ? "OKAY" : resp === SLVERR ? "SLVERR" : "none",
             after(answer_edge, fall_edge), after(readies_high_edge, release_edge));
    write_ok(NOISE_THR, 32'h0);
  endtask

  // A complete write waits with its turn when axi_rst_n comes. After
  // release, reads alone must all be answered, and a read offered with a
  // complete write must still go first.
  task automatic turn_over_axi_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  write_resp;
    bit          ok;
    bit          write_ok_flag;
    int unsigned waited = 0;
    int unsigned answered = 0;
    int unsigned write_answer_edge;
    int unsigned read_answer_edge;

    claim_axi();
    axi.random_ready = 0;
    fork
      begin
        bit taken;
        axi.address_read(STATUS, taken);
        axi.address_read(STATUS, taken);
      end
      begin
        bit taken;
        axi.read_response(data, resp, taken);
        axi.read_response(data, resp, taken);
      end
      begin
        bit taken;
        axi.sync();
        fork
          axi.address_write(NOISE_THR, taken);
          axi.data_write(32'h0321, 4'hF, taken);
        join
      end
      begin
        while (!(probe_present ? probe_write_waits : waited >= 6) && waited < 40) begin
          axi.sync();
          waited++;
        end
        axi_rst_n = 0;
        repeat (2) axi.sync();
        axi_rst_n = 1;
      end
    join
    if (waited >= 40) fail("turn over an axi_clk reset: no write waited with its turn");

    // reads alone
    for (int n = 0; n < 4; n++) begin
      axi.read(ID, data, resp, ok);
      if (ok && resp === OKAY && data === id_value) answered++;
    end
    if (answered != 4)
      fail($sformatf("turn over an axi_clk reset: %0d of 4 reads answered", answered));

    // read first
    fork
      axi.write(NOISE_THR, 32'h0, 4'hF, write_resp, write_ok_flag);
      axi.read(ID, data, resp, ok);
    join
    write_answer_edge = b_edge;
    read_answer_edge  = r_edge;
    if (!ok || !write_ok_flag || read_answer_edge >= write_answer_edge)
      fail($sformatf("turn over an axi_clk reset: read answered at edge %0d, write at %0d",
                     read_answer_edge, write_answer_edge));
    axi.random_ready = 1;
    axi_lock = 0;
  endtask

  // Short rst_n pulses with test_mode high, where the register reset is the
  // pin itself, at phases over one axi_clk period, with the port idle or a
  // write offered at the pulse.
  task automatic test_mode_pulses();
    logic [1:0]  resp;
    logic [31:0] value;
    bit          ok;
    string       what;
    // In test mode the pin is the reset of the registers, through the reset
    // tree. The pulses are 0.5 ns, or the shortest pulse that the run
    // allows (+min_reset_pulse_ns) where that is longer: a shorter pulse
    // is filtered by the tree's buffers in the routed netlist, below the
    // cells' minimum reset width.
    real         test_pulse_ns = min_pulse_ns > 0.5 ? min_pulse_ns : 0.5;

    claim_axi();
    axi.sync();
    test_mode = 1;
    axi_lock = 0;
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < 14; offset++) begin
        what = $sformatf("test_mode pulse at %0d ns%s", offset, write ? " with a write" : "");
        write_ok(NOISE_THR, 32'h0111);
        claim_axi();
        @(posedge axi_clk);
        #(real'(offset) + 0.3);
        core_fall();
        fork
          begin
            #(test_pulse_ns);
            rst_n = 1;
          end
          if (write) begin
            axi_input_window();
            axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
          end
        join
        wait_readies(what);
        repeat (2) axi.sync();
        axi_lock = 0;
        read_value(NOISE_THR, value);
        if (write) begin
          if (!ok || (resp !== OKAY && resp !== SLVERR))
            fail($sformatf("%s: answered %b (ok %0d)", what, resp, ok));
          else if (value !== (resp === OKAY ? 32'h0ABC : 32'h0))
            fail($sformatf("%s: answered %b left NOISE_THR at %h", what, resp, value));
        end else if (value !== 32'h0) begin
          fail($sformatf("%s: NOISE_THR %h, the pin did not reset the registers", what, value));
        end
      end
    claim_axi();
    axi.sync();
    test_mode = 0;
    axi_lock = 0;
    write_ok(NOISE_THR, 32'h0);
  endtask

  task automatic edge_reset_part();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    int unsigned taken;

    axi.random_ready = 0;
    sink_mode = SINK_RANDOM;

    // Normal latency from a clean core reset
    claim_axi();
    core_fall();
    core_release(6);
    first_access("clean core reset", 0, CORE_READY_EDGES);
    axi_lock = 0;

    // rst_n at each phase of a read and a write
    for (int phase = 0; phase < 5; phase++) begin
      cut_by_phase(0, phase);
      cut_by_phase(1, phase);
    end
    cut_pending(0);
    cut_pending(1);
    for (int offset = 0; offset < 3; offset++) begin
      offered_in_reset(0, offset);
      offered_in_reset(1, offset);
    end
    half_held(1);
    half_held(0);

    // Short pulses
    pulse_write(0.0, 1.0, 0, 1);
    pulse_write(0.0, 0.3, 0, 1);
    pulse_one_period(1);
    pulse_one_period(0);
    for (int fall = 0; fall < 4; fall++) begin
      first_cycle_after_pulse(0, 0.7 + 1.8 * fall);
      first_cycle_after_pulse(1, 0.7 + 1.8 * fall);
    end
    for (int offset = 0; offset < 14; offset++) begin
      pulse_write(real'(offset), 0.5, 0, 0);
      pulse_write(real'(offset), 2.5, 0, 0);
      pulse_write(real'(offset), 2.5, 1, 0);
    end
    for (int cycles = 1; cycles < 6; cycles++) begin
      pulse_write(0.0, cycles * period_ns, 0, 0);
      pulse_write(0.0, cycles * period_ns, 1, 0);
    end

    for (int delay = 1; delay < 8; delay++)
      back_to_back(delay);

    for (int cycle_number = 1; cycle_number <= 2; cycle_number++) begin
      axi_cut_waiting(0, cycle_number);
      axi_cut_waiting(1, cycle_number);
    end

    both_resets(0.0, CORE_READY_EDGES);
    both_resets(3.0, CORE_READY_EDGES);
    both_resets(-3.0, CORE_READY_EDGES);

    if (pulses_left_out != 0)
      $display("resets: %0d rst_n pulses under %0.3f ns left out", pulses_left_out, min_pulse_ns);

    axi.random_ready = 1;
  endtask

  // ==========================================================================
  // Transfers against the register reset
  // ==========================================================================

  // The register reset is taken from inside the design. No transfer may be
  // accepted at an edge at which it is asserted, nor from its assertion
  // until the readies have been low after its release and rise again.
  // In test mode the register reset is the rst_n pin, which the port can't
  // close ahead of, so this is not judged there.

  always @(negedge rst_n) core_fell_cycle = cycle;

  int unsigned dp_fell_cycle = 0;

  always @(negedge probe_dp_rst_n) dp_fell_cycle = cycle;

  always @(negedge probe_regs_rst_n) begin
    regs_fell_cycle = cycle;
    regs_closed     = 1;
    regs_low_seen   = 0;
  end

  always @(posedge axi_clk) begin
    logic take;
    logic [2:0] readies;
    take    = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)
              || (s_axi_arvalid && s_axi_arready);
    readies = {s_axi_awready, s_axi_wready, s_axi_arready};
    if (judge && regs_closed && probe_regs_rst_n === 1'b1) begin
      if (readies == 3'b000) regs_low_seen = 1;
      else if (regs_low_seen) regs_closed = 0;
    end
    if (judge && !test_mode && take && (probe_regs_rst_n !== 1'b1 || regs_closed)) begin
      closed_takes++;
      fail($sformatf("transfer accepted at axi_clk edge %0d with the register reset %s",
                     axi.edges, probe_regs_rst_n !== 1'b1 ? "asserted" : "not yet reopened"));
    end
  end

  // Specification 5.2: stx_regs is reset only once the front end has closed
  // its readies and no request is with stx_regs, or while the front end is
  // itself in reset. Judged 1 ns after the register reset falls, when the
  // front end has settled from the edge that made it.
  int unsigned open_resets = 0;

  always @(negedge probe_regs_rst_n) begin
    if (judge && !test_mode && probe_present) begin
      #1.0;
      if (probe_front_rst_n === 1'b1
          && (probe_req !== 1'b0 || {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)) begin
        open_resets++;
        fail($sformatf("stx_regs reset with readies %b and req %b, %0d clk edges after rst_n fell",
                       {s_axi_awready, s_axi_wready, s_axi_arready}, probe_req,
                       int'(cycle) - int'(core_fell_cycle)));
      end
    end
  end

  // Clock edges from the fall of rst_n to the register reset, or -1
  function automatic int regs_reset_delay();
    return regs_fell_cycle >= core_fell_cycle ? int'(regs_fell_cycle - core_fell_cycle) : -1;
  endfunction

  task automatic wait_readies(string what);
    int unsigned waited = 0;
    while (!(rst_n && s_axi_arready && s_axi_awready && s_axi_wready) && waited < 200) begin
      axi.sync();
      waited++;
    end
    if (waited >= 200) fail($sformatf("%s: readies still low 200 edges after release", what));
  endtask

  // rst_n falls 3 ns after the axi_clk edge A0 and stays low `width` clk
  // periods. The access is offered at the drive point after A0 (`late` 0)
  // or after A1 (`late` 1). Answers are counted on the ports.
  task automatic offered_at_fall(bit write, bit late, int width, output int taken_at,
                                 output logic [1:0] resp, output int answered_at);
    logic [31:0] data;
    bit          ok = 0;
    int unsigned answers;
    int unsigned closed_before = closed_takes;
    string       what = $sformatf("%s offered after A%0d, rst_n low %0d clk periods",
                                  write ? "write" : "read", late, width);

    claim_axi();
    answers = write ? b_answers : r_answers;
    @(posedge axi_clk);
    #3.0;
    core_fall();
    fork
      begin
        #(width * period_ns);
        readies_high_edge = 0;
        rst_n = 1;
        release_edge = axi.edges;
      end
      begin
        @(negedge clk);
        if (late) axi.sync();
        if (write) axi.write(COUNTERS, 32'h0000_0ACE, 4'hF, resp, ok);
        else       axi.read(ID, data, resp, ok);
      end
    join
    wait_readies(what);
    repeat (4) axi.sync();
    taken_at    = after(write ? aw_edge : ar_edge, fall_edge);
    answered_at = after(write ? b_edge : r_edge, fall_edge);
    if (!ok)
      fail($sformatf("%s: no answer", what));
    else if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("%s: answered %b", what, resp));
    else if (!write && data !== (resp === OKAY ? id_value : 32'h0))
      fail($sformatf("%s: read %h with %b", what, data, resp));
    if ((write ? b_answers : r_answers) != answers + 1)
      fail($sformatf("%s: %0d answers", what, (write ? b_answers : r_answers) - answers));
    // the internal resets are seen only through the bound probe
    $display("reset case: %s: taken at A%0d, answered %s at A%0d, readies low at A%0d, %s, readies high %0d edges after release%s",
             what, taken_at, resp === OKAY ? "OKAY" : resp === SLVERR ? "SLVERR" : "none",
             answered_at, after(readies_low_edge, fall_edge),
             probe_present ? $sformatf("datapath reset %0d and register reset %0d clk edges after the fall",
                                       int'(dp_fell_cycle) - int'(core_fell_cycle), regs_reset_delay())
                           : "internal resets not probed",
             after(readies_high_edge, release_edge),
             closed_takes != closed_before ? ", ACCEPTED IN RESET" : "");
    axi_lock = 0;
  endtask

  // The access is offered at the drive point before edge E, where it is
  // taken when the readies are up, and rst_n falls `lead_ps` before E.
  task automatic fall_before_take(bit write, int unsigned lead_ps, output bit closed);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok = 0;
    int unsigned answers;
    int unsigned closed_before = closed_takes;
    realtime     take_time;
    string       what = $sformatf("%s, rst_n %0.3f ns before the edge that takes it",
                                  write ? "write" : "read", lead_ps / 1000.0);

    claim_axi();
    answers = write ? b_answers : r_answers;
    @(posedge axi_clk);
    take_time = $realtime + 4 * 2 * period_ns;
    fork
      begin
        #(take_time - $realtime - lead_ps / 1000.0);
        core_fall();
        #(4 * period_ns);
        readies_high_edge = 0;
        rst_n = 1;
        release_edge = axi.edges;
      end
      begin
        repeat (3) axi.sync();
        if (write) axi.write(COUNTERS, 32'h0000_0BEE, 4'hF, resp, ok);
        else       axi.read(ID, data, resp, ok);
      end
    join
    wait_readies(what);
    repeat (4) axi.sync();
    closed = closed_takes != closed_before;
    if (!ok)
      fail($sformatf("%s: no answer", what));
    else if (!write && data !== (resp === OKAY ? id_value : 32'h0))
      fail($sformatf("%s: read %h with %b", what, data, resp));
    if ((write ? b_answers : r_answers) != answers + 1)
      fail($sformatf("%s: %0d answers", what, (write ? b_answers : r_answers) - answers));
    $display("sweep case: %s: taken at A%0d, answered %s at A%0d%s", what,
             after(write ? aw_edge : ar_edge, fall_edge),
             resp === OKAY ? "OKAY" : resp === SLVERR ? "SLVERR" : "none",
             after(write ? b_edge : r_edge, fall_edge), closed ? ", ACCEPTED IN RESET" : "");
    axi_lock = 0;
  endtask

  // axi_rst_n is low for two axi_clk periods and rises 3.8 ns after an
  // axi_clk edge, so that B1 is the next edge. A read of CHI_FLAGS (`kind`
  // 0), a write of CHI_THR (1) or a write of the counter CHI_FLAGS (2) is
  // offered at the drive point after B1 and held until it is taken. rst_n
  // falls one clk period and 1.2 ns after edge B`fall_after`, in the clk
  // period before the next axi_clk edge, which is A1, and stays low
  // `width` clk periods. The answer must be as section 5.4 of the
  // specification gives for the edge that took the access, and the register
  // reset must wait for the port to close (checked at its fall).
  localparam int REOPEN_FALLS = 12;

  task automatic fall_at_reopen(int kind, int fall_after, int width, output int taken_at);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok = 0;
    int unsigned answers;
    int unsigned taken;
    int unsigned answered;
    int unsigned opens_before = open_resets;
    int unsigned closed_before = closed_takes;
    bit          after_release;
    int unsigned axi_release;
    int unsigned axi_ready = 0;
    string       what = $sformatf("%s, axi_rst_n released, rst_n falls before B%0d for %0d clk periods",
                                  kind == 0 ? "read of CHI_FLAGS"
                                  : kind == 1 ? "write of CHI_THR" : "write of counter CHI_FLAGS",
                                  fall_after + 1, width);

    claim_axi();
    answers = kind == 0 ? r_answers : b_answers;
    axi_rst_n = 0;
    repeat (2) @(posedge axi_clk);
    #3.8;
    readies_high_edge = 0;
    axi_rst_n = 1;
    axi_release = axi.edges;
    fork
      begin
        repeat (fall_after) @(posedge axi_clk);
        #(period_ns + 1.2);
        core_fall();
        #(width * period_ns);
        axi_ready = readies_high_edge;
        readies_high_edge = 0;
        rst_n = 1;
        release_edge = axi.edges;
      end
      begin
        @(posedge axi_clk);
        @(negedge clk);
        if (kind == 0)      axi.read(COUNTERS + 16'(4 * CHI_FLAGS), data, resp, ok);
        else if (kind == 1) axi.write(CHI_THR, 32'h0000_0123, 4'hF, resp, ok);
        else                axi.write(COUNTERS + 16'(4 * CHI_FLAGS), 32'h0000_0456, 4'hF, resp, ok);
      end
    join
    wait_readies(what);
    repeat (4) axi.sync();

    taken         = kind == 0 ? ar_edge : aw_edge;
    answered      = kind == 0 ? r_edge : b_edge;
    taken_at      = after(taken, fall_edge);
    after_release = after(taken, release_edge) > 0;
    if (!ok)
      fail($sformatf("%s: no answer", what));
    else if ((kind == 0 ? r_answers : b_answers) != answers + 1)
      fail($sformatf("%s: %0d answers", what, (kind == 0 ? r_answers : b_answers) - answers));
    else if (kind != 0 && w_edge != aw_edge)
      fail($sformatf("%s: AW and W taken apart", what));
    else if (taken_at == 0 || taken_at == 1) begin
      // issued at A1 or A2: refused, answered two edges after the issue
      if (resp !== SLVERR || (kind == 0 && data !== 32'h0))
        fail($sformatf("%s: taken at A%0d, answered %b %h, expected SLVERR and 0", what,
                       taken_at, resp, data));
      if (after(answered, fall_edge) != taken_at + 3)
        fail($sformatf("%s: taken at A%0d, answered at A%0d, expected A%0d", what, taken_at,
                       after(answered, fall_edge), taken_at + 3));
    end else if (taken_at < 0 || taken_at == 2 || after_release) begin
      // issued before A1, held after A2, or taken after the reset: served
      if (resp !== OKAY)
        fail($sformatf("%s: taken at A%0d, answered %b, expected OKAY", what, taken_at, resp));
    end else begin
      fail($sformatf("%s: taken at A%0d, before the reset ended", what, taken_at));
    end
    $display("reopen case: %s: readies high after %s, taken at A%0d (B%0d), answered %s at A%0d%s%s",
             what, axi_ready != 0 ? $sformatf("B%0d", after(axi_ready, axi_release))
                                  : "the rst_n reset", taken_at, after(taken, axi_release),
             resp === OKAY ? "OKAY" : resp === SLVERR ? "SLVERR" : "none",
             after(answered, fall_edge),
             open_resets != opens_before ? ", REGISTERS RESET WITH THE PORT OPEN" : "",
             closed_takes != closed_before ? ", ACCEPTED IN RESET" : "");
    axi_lock = 0;
  endtask

  task automatic reopen_reset_part();
    int taken_at;
    int at_a1 = 0;

    axi.random_ready = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int width = 1; width <= 3; width += 2)
        for (int fall_after = 1; fall_after <= REOPEN_FALLS; fall_after++) begin
          fall_at_reopen(kind, fall_after, width, taken_at);
          if (taken_at == 1) at_a1++;
        end
    // The sweep must reach the case of the fault: an access taken at A1.
    if (at_a1 == 0) fail("reopen sweep: no access was taken at A1");
    $display("reopen sweep: %0d cases, %0d taken at A1", 3 * 2 * REOPEN_FALLS, at_a1);
    axi.random_ready = 1;
    write_ok(COUNTERS + 16'(4 * CHI_FLAGS), 32'h0);
  endtask

  task automatic regs_reset_part();
    int          taken_at;
    int          answered_at;
    logic [1:0]  resp;
    bit          closed;
    int unsigned in_reset = 0;

    axi.random_ready = 0;
    for (int write = 0; write < 2; write++)
      for (int late = 0; late < 2; late++)
        for (int width = 1; width <= 10; width++)
          offered_at_fall(write[0], late[0], width, taken_at, resp, answered_at);

    // Twelve points, half a clk period apart, over the six clk periods
    // before the edge that takes the access
    for (int write = 0; write < 2; write++)
      for (int point = 0; point < 12; point++) begin
        fall_before_take(write[0], (point * period_ps) / 2 + 1000, closed);
        if (closed) in_reset++;
      end
    $display("sweep: %0d of 24 accesses accepted with the register reset asserted", in_reset);
    axi.random_ready = 1;
    write_ok(COUNTERS, 32'h0);
  endtask

  // ==========================================================================
  // A write beside a stream of reads
  // ==========================================================================

  // From issue to the next issue a request occupies the front end for four
  // axi_clk edges: ack is seen two edges after issue, the answer is taken at
  // the next edge and the one after can issue. A write that completes as a
  // read issues waits for that read and the read held behind it, so it is
  // issued at most eight edges after its handshake and answered two later.
  localparam int WRITE_WAIT_EDGES = 10;
  localparam int STREAM_EDGES     = 400;

  task automatic read_stream_write();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    bit          stop = 0;
    bit          reads_done = 0;
    bit          write_done = 0;
    int unsigned start;
    int unsigned reads_after = 0;
    int unsigned write_taken = 0;
    int unsigned write_answered = 0;
    logic [1:0]  write_resp;
    bit          write_ok_flag;

    claim_axi();
    axi.random_ready = 0;
    start = axi.edges;
    fork
      begin
        logic [15:0] addr = STATUS;
        while (!stop) begin
          bit taken;
          axi.address_read(addr, taken);
          if (!taken) fail("a read of the stream was not taken");
          addr = $urandom_range(0, 1) ? STATUS : ID;
        end
        reads_done = 1;
      end
      while (!reads_done || axi.r_count < axi.ar_count) begin
        bit answered;
        axi.read_response(data, resp, answered);
        if (!answered || resp !== OKAY || (data !== 32'h0 && data !== id_value))
          fail($sformatf("a read of the stream answered %b %h (ok %0d)", resp, data, answered));
        if (write_done) reads_after++;
      end
      begin
        repeat (20) axi.sync();
        fork
          begin
            bit address_ok;
            bit data_ok;
            fork
              axi.address_write(COUNTERS, address_ok);
              axi.data_write(32'h0000_5A5A, 4'hF, data_ok);
            join
            axi.write_response(write_resp, write_ok_flag);
            write_taken    = aw_edge;
            write_answered = b_edge;
            if (!address_ok || !data_ok || aw_edge != w_edge)
              fail("AW and W beside the reads were not taken together");
            write_done = 1;
          end
          begin
            while (!write_done && axi.edges - start < STREAM_EDGES) axi.sync();
            repeat (24) axi.sync();
            stop = 1;
          end
        join
      end
    join
    axi.random_ready = 1;
    axi_lock = 0;

    if (!write_ok_flag || write_resp !== OKAY)
      fail($sformatf("write beside the reads answered %b (ok %0d)", write_resp, write_ok_flag));
    else if (after(write_answered, write_taken) > WRITE_WAIT_EDGES)
      fail($sformatf("write beside the reads answered %0d edges after its handshake, at most %0d expected",
                     after(write_answered, write_taken), WRITE_WAIT_EDGES));
    if (reads_after < 3)
      fail($sformatf("only %0d reads answered after the write", reads_after));
    $display("read stream: write taken at edge %0d, answered at edge %0d, %0d reads after it, %0d reads in all",
             write_taken - start, write_answered - start, reads_after, axi.r_count);
    expect_read(COUNTERS, 32'h0000_5A5A);
    write_ok(COUNTERS, 32'h0);
  endtask

  task automatic test_resets();
    read_case("resets");
    read_stream_write();
    turn_over_axi_reset();
    axi_reset_part();
    core_reset_part();
    edge_reset_part();
    regs_reset_part();
    reopen_reset_part();
    test_mode_pulses();
  endtask

  // The short rst_n pulses of the reset test alone, for a quick run of the
  // routed netlist with its delays.
  task automatic test_pulses();
    read_case("resets");
    axi.random_ready = 0;
    sink_mode = SINK_RANDOM;
    pulse_write(0.0, 1.0, 0, 1);
    pulse_write(0.0, 0.3, 0, 1);
    pulse_one_period(1);
    pulse_one_period(0);
    for (int fall = 0; fall < 4; fall++) begin
      first_cycle_after_pulse(0, 0.7 + 1.8 * fall);
      first_cycle_after_pulse(1, 0.7 + 1.8 * fall);
    end
    for (int cycles = 1; cycles < 6; cycles++) begin
      pulse_write(0.0, cycles * period_ns, 0, 0);
      pulse_write(0.0, cycles * period_ns, 1, 0);
    end
    axi.random_ready = 1;
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    int unsigned start;
    int unsigned probe_cal;
    int unsigned probe_tpl;

    read_case("backpressure");
    sink_mode = SINK_HOLD;
    gap_percent = 20;
    gap_longest = 40;
    stall_limit = 60000;
    start_phase(0);
    start = cycle;
    fork
      send_ops(0);
    join_none

    // Nothing leaves, so entries, queue and banks fill and smp_ready falls.
    while (longest_stall < 1000 && cycle - start < 60000) @(negedge clk);
    if (longest_stall < 1000)
      fail($sformatf("smp_ready never stalled for long (longest %0d cycles)", longest_stall));
    if (received != 0) fail("results taken while res_ready was low");
    read_value(STATUS, status);
    if (status !== 32'h3) fail($sformatf("STATUS reads %h with results held", status));
    while (cycle - start < 9000) @(negedge clk);

    sink_mode = SINK_RANDOM;
    hold_cycles(3000);
    sink_mode = SINK_HOLD;
    hold_cycles(5000);
    sink_mode = SINK_AFTER_VALID;
    while (source_running) @(negedge clk);

    // Disabled but busy: every configuration write is refused.
    sink_mode = SINK_HOLD;
    set_enable(0);
    read_value(STATUS, status);
    if (status !== 32'h1) fail($sformatf("STATUS reads %h, disabled with results held", status));
    probe_cal = phase_word(0, WORD_PROBES);
    probe_tpl = phase_word(0, WORD_PROBES + 1);
    write_refused(NOISE_THR, 32'h0ABC);
    write_refused(CFD_FRAC, 32'h11);
    write_refused(RING_PERIOD, 32'h1234);
    write_refused(CALIBRATION + 16'(4 * probe_cal), 32'hFFFF_FFFF);
    write_refused(TEMPLATE + 16'(4 * probe_tpl), 32'h7FFF_7FFF);
    expect_read(NOISE_THR, phase_word(0, 0));
    expect_read(CFD_FRAC, phase_word(0, 2));
    expect_read(RING_PERIOD, phase_word(0, 6));
    sink_mode = SINK_ALWAYS;
    finish_phase(0);

    // Same memories, not reloaded
    sink_mode = SINK_ODD;
    gap_percent = 0;
    run_phase(1);
  endtask

  task automatic test_framing();
    read_case("framing");
    sink_mode = SINK_RANDOM;
    gap_percent = 15;
    run_phase(0);
  endtask

  task automatic test_channels();
    read_case("channels");
    gap_percent = 5;
    for (int phase = 0; phase < phases; phase++) begin
      sink_mode = phase == 0 ? SINK_AFTER_VALID : SINK_RANDOM;
      run_phase(phase);
    end
  endtask

  // Counter bounds: a window adds to WINDOWS within COUNT_LATENCY cycles of
  // its 20th cell, so a read or write between two cycles is bracketed.
  function automatic int unsigned windows_between(int unsigned from, int unsigned to);
    int unsigned count = 0;
    foreach (window_cycles[i])
      if (window_cycles[i] > from && window_cycles[i] < to) count++;
    return count;
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    logic [31:0] preload [8];
    logic [31:0] expected_value;
    logic [31:0] loaded;
    int unsigned probe_cal;
    int unsigned probe_tpl;
    int unsigned request;
    int unsigned written_from = 0;
    int unsigned written_by = 0;
    int unsigned reads = 0;
    bit          written = 0;
    bit          data_ok;
    longint unsigned sum;
    logic [15:0] holes [8] = '{16'h0100, 16'h0FFC, 16'h1400, 16'h2000, 16'h3FFC, 16'h6000,
                               16'h8000, 16'hFFFC};

    read_case("registers");
    sink_mode = SINK_RANDOM;

    // Reset values
    expect_read(CTRL, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(NOISE_THR, 32'h0);
    expect_read(AMP_THR, 32'h0);
    expect_read(CFD_FRAC, 32'h80);
    expect_read(CFD_OFFSET, 32'h0);
    expect_read(CHI_THR, 32'hFFFF_FFFF);
    expect_read(VELOCITY, 32'h100);
    expect_read(RING_PERIOD, 32'h1_0000);
    for (int i = 0; i < 8; i++) expect_read(COUNTERS + 16'(4 * i), 32'h0);

    // Field widths, unused bits and byte strobes
    for (int i = 0; i < 7; i++) begin
      write_ok(THRESHOLDS + 16'(4 * i), 32'hFFFF_FFFF);
      expect_read(THRESHOLDS + 16'(4 * i), threshold_mask(i));
    end
    write_ok(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 32'h0);
    write_ok(CHI_THR, 32'h0);
    write_ok(CHI_THR, 32'hA1B2_C3D4, 4'b0100);
    expect_read(CHI_THR, 32'h00B2_0000);
    write_ok(CHI_THR, 32'h1122_3344, 4'b1001);
    expect_read(CHI_THR, 32'h11B2_0044);
    write_ok(RING_PERIOD, 32'h0);
    write_ok(RING_PERIOD, 32'hFFFF_FFFF, 4'b0100);
    expect_read(RING_PERIOD, 32'h000F_0000);
    write_ok(COUNTERS + 16'(4 * PULSES), 32'h1234_5678, 4'b0011);
    expect_read(COUNTERS + 16'(4 * PULSES), 32'h0000_5678);
    write_ok(COUNTERS + 16'(4 * PULSES), 32'hFFFF_FFFF, 4'b0000);
    expect_read(COUNTERS + 16'(4 * PULSES), 32'h0000_5678);

    // Read-only registers, write-only memories, holes
    write_refused(STATUS, 32'hFFFF_FFFF);
    write_refused(ID, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(ID, id_value);
    read_refused(TEMPLATE);
    read_refused(TEMPLATE + 16'h3FC);
    read_refused(CALIBRATION);
    read_refused(CALIBRATION + 16'h1FFC);
    foreach (holes[i]) begin
      read_refused(holes[i]);
      write_refused(holes[i], 32'h5A5A_5A5A);
    end

    // A read and a write waiting together: the read goes first.
    write_ok(CHI_THR, 32'h0BAD_F00D);
    claim_axi();
    fork
      axi.read(CHI_THR, data, resp, ok);
      begin
        bit write_ok_flag;
        logic [1:0] write_resp;
        axi.write(CHI_THR, 32'h00C0_FFEE, 4'hF, write_resp, write_ok_flag);
        if (!write_ok_flag || write_resp !== OKAY)
          fail($sformatf("write beside a read answered %b", write_resp));
      end
    join
    axi_lock = 0;
    if (!ok || resp !== OKAY || data !== 32'h0BAD_F00D)
      fail($sformatf("read beside a write gave %b %h, expected the old value", resp, data));
    expect_read(CHI_THR, 32'h00C0_FFEE);

    // W ahead of AW, then AW ahead of W
    claim_axi();
    fork
      axi.data_write(32'h0000_0321, 4'hF, data_ok);
      begin
        repeat (5) axi.sync();
        axi.address_write(AMP_THR, ok);
      end
    join
    if (!ok || !data_ok) fail("W ahead of AW not taken");
    axi.write_response(resp, ok);
    if (!ok || resp !== OKAY) fail($sformatf("W ahead of AW answered %b", resp));
    fork
      axi.address_write(VELOCITY, ok);
      begin
        repeat (7) axi.sync();
        axi.data_write(32'h0000_0654, 4'hF, data_ok);
      end
    join
    if (!ok || !data_ok) fail("AW ahead of W not taken");
    axi.write_response(resp, ok);
    if (!ok || resp !== OKAY) fail($sformatf("AW ahead of W answered %b", resp));
    axi_lock = 0;
    expect_read(AMP_THR, 32'h0321);
    expect_read(VELOCITY, 32'h0654);

    // Configuration, then memory writes without every strobe
    configure(0);
    probe_cal = phase_word(0, WORD_PROBES);
    probe_tpl = phase_word(0, WORD_PROBES + 1);
    write_refused(CALIBRATION + 16'(4 * probe_cal), 32'h0000_0000, 4'b0111);
    write_refused(TEMPLATE + 16'(4 * probe_tpl), 32'h0000_0000, 4'b1110);
    write_refused(CALIBRATION + 16'(4 * probe_cal), 32'hFFFF_FFFF, 4'b0000);

    // Counters near and at their limit
    preload = '{32'h0, 32'hFFFF_FFFF, 32'h1234_5678, 32'hFFFF_FFFE, 32'hFFFF_FFFE,
                32'hFFFF_FFFE, 32'h7FFF_FFFF, 32'hFFFF_FFF0};
    for (int i = 0; i < 8; i++) begin
      write_ok(COUNTERS + 16'(4 * i), preload[i]);
      expect_read(COUNTERS + 16'(4 * i), preload[i]);
    end
    expect_phase(0);
    set_enable(1);
    expect_read(STATUS, 32'h2);

    // Writes refused while running
    for (int i = 0; i < 7; i++) begin
      write_refused(THRESHOLDS + 16'(4 * i), ~phase_word(0, i));
      expect_read(THRESHOLDS + 16'(4 * i), phase_word(0, i), threshold_mask(i));
    end
    write_refused(CALIBRATION + 16'(4 * probe_cal), ~memories[probe_cal]);
    write_refused(TEMPLATE + 16'(4 * probe_tpl), ~memories[2048 + probe_tpl]);

    // Counter reads and one write against the increments
    fork
      send_ops(0);
    join_none
    hold_cycles(2);
    while (source_running) begin
      logic [31:0] low;
      logic [31:0] high;
      if (!written && window_cycles.size() >= 6) begin
        written_from = cycle;
        write_ok(COUNTERS + 16'(4 * WINDOWS), 32'h0001_0000);
        written_by = cycle;
        written = 1;
      end
      request = cycle;
      read_value(COUNTERS + 16'(4 * WINDOWS), data);
      reads++;
      if (!written) begin
        low  = windows_between(0, request > COUNT_LATENCY ? request - COUNT_LATENCY : 0);
        high = windows_between(0, cycle);
      end else begin
        low  = 32'h0001_0000 + windows_between(written_by, request - COUNT_LATENCY);
        high = 32'h0001_0000 + windows_between(written_from - COUNT_LATENCY, cycle);
      end
      if (data < low || data > high)
        fail($sformatf("WINDOWS read %h outside %h to %h", data, low, high));
      read_value(STATUS, data);
      if (data[1] !== 1'b1) fail($sformatf("STATUS reads %h while running", data));
    end
    $display("%0d counter reads during traffic", reads);
    if (!written) fail("the traffic ended before the counter write");

    finish_phase(0, 0);
    for (int i = 0; i < 8; i++) begin
      read_value(COUNTERS + 16'(4 * i), loaded);
      if (i == WINDOWS) begin
        if (loaded < 32'h0001_0000 + windows_between(written_by, cycle)
            || loaded > 32'h0001_0000 + windows_between(written_from - COUNT_LATENCY, cycle))
          fail($sformatf("WINDOWS ends at %h", loaded));
      end else begin
        sum = longint'(preload[i]) + longint'(phase_word(0, WORD_COUNTERS + i));
        expected_value = sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : sum[31:0];
        if (loaded !== expected_value)
          fail($sformatf("counter %h ends at %h, expected %h", COUNTERS + 16'(4 * i), loaded,
                         expected_value));
      end
    end
    expect_read(STATUS, 32'h0);
    read_stream_write();
  endtask

  // ==========================================================================
  // Core reset handshakes
  // ==========================================================================

  // core_run may rise no sooner than two axi_clk edges after core_ready
  // fell, which leaves one axi_clk period of margin for the skew between
  // the two synchronizers in the layout.
  int unsigned run_fell_edge   = 0;
  int unsigned ready_fell_edge = 0;
  logic        run_before      = 0;
  logic        ready_before    = 0;

  always @(negedge axi_clk) begin
    if (run_before && !probe_core_run) run_fell_edge = axi.edges;
    if (ready_before && !probe_core_ready) ready_fell_edge = axi.edges;
    if (judge && !run_before && probe_core_run && axi_rst_n
        && !(ready_fell_edge >= run_fell_edge && ready_fell_edge + 2 <= axi.edges))
      fail($sformatf("core_run rose at axi_clk edge %0d, core_ready fell at %0d", axi.edges,
                     ready_fell_edge));
    run_before   = probe_core_run;
    ready_before = probe_core_ready;
  end

  // Every fall of clk_ready must be seen by the front end as core_ready low
  // before clk_ready rises again.
  bit clk_ready_unseen = 0;

  always @(negedge probe_clk_ready) clk_ready_unseen = 1;

  always @(posedge clk)
    if (probe_core_ready === 1'b0) clk_ready_unseen = 0;

  always @(posedge probe_clk_ready)
    if (judge && clk_ready_unseen)
      fail("clk_ready rose before the front end saw it low");

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int unsigned watchdog_cycles = 600000;

  always @(posedge clk)
    if (judge && cycle == watchdog_cycles)
      abort_run($sformatf("watchdog after %0d cycles", cycle));

  // ==========================================================================
  // Main
  // ==========================================================================

  int unsigned seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("cases=%s", case_root));
    scramble_bus();

    // Reset from the first edge, outputs judged once it has acted
    repeat (4) @(negedge clk);
    judge = 1;
    repeat (12) @(negedge clk);
    axi.sync();
    rst_n = 1;
    axi_rst_n = 1;
    read_id();

    case (test_name)
      "workload":     test_workload();
      "resets":       test_resets();
      "pulses":       test_pulses();
      "backpressure": test_backpressure();
      "framing":      test_framing();
      "channels":     test_channels();
      "registers":    test_registers();
      "throughput":   test_throughput();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    hold_cycles(20);
    if (!axi.idle()) fail("an AXI request is still unanswered");
    errors += axi.errors;
    $display("%s: %0d cycles, lanes %0d, %0d errors", test_name, cycle, lanes, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
