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

  stx_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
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

      if (!rst_n) begin
        if (smp_ready) fail("smp_ready high during the core reset");
        if (res_valid) fail("res_valid high during the core reset");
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

  // The reset falls before the registers can have seen the request, so it
  // is outstanding and must be answered SLVERR, once.
  function automatic void check_cut_answer(string what, bit ok, logic [1:0] resp,
                                           realtime reset, realtime answered);
    $display("%s taken half a cycle before rst_n fell at %0.3f ns, answered %b at %0.3f ns",
             what, reset, resp, answered);
    if (!ok)
      fail($sformatf("%s cut by the core reset got no answer", what));
    else if (resp !== SLVERR)
      fail($sformatf("%s cut by the core reset answered %b, not SLVERR", what, resp));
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

    // W offered during the reset, AW after it
    claim_axi();
    core_reset_on();
    hold_cycles(3);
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

    // W taken before the reset and AW after it: the write was outstanding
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
    if (!ok || resp !== SLVERR)
      fail($sformatf("write whose W was taken before the reset answered %b, not SLVERR", resp));
    axi_lock = 0;
    expect_read(NOISE_THR, 32'h0);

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
    if (!ok || resp !== SLVERR)
      fail($sformatf("write whose AW was taken before the reset answered %b, not SLVERR", resp));
    axi_lock = 0;
    expect_read(NOISE_THR, 32'h0);
    expect_read(CTRL, 32'h0);
    for (int i = 0; i < 8; i++) expect_read(COUNTERS + 16'(4 * i), 32'h0);

    // Reload, then the held cell starts the traffic that is checked bit for bit
    start_phase(2);
    while (source_running) @(negedge clk);
    finish_phase(2);
  endtask

  task automatic test_resets();
    read_case("resets");
    axi_reset_part();
    core_reset_part();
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
  endtask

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
      "backpressure": test_backpressure();
      "framing":      test_framing();
      "channels":     test_channels();
      "registers":    test_registers();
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
