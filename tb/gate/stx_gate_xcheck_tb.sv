// ============================================================================
// stx_gate_xcheck_tb.sv  Unknown control outputs after reset, netlist
// ============================================================================

`timescale 1ns/1ps

module stx_gate_xcheck_tb;

  localparam int PERIOD_PS      = 6666;
  localparam int SKEW_PS        = 1000;
  localparam int RESET_CYCLES   = 10;
  localparam int RELEASE_CYCLES = 2;
  localparam int JUDGED_CYCLES  = 64;

  localparam int CONTROLS = 7;
  localparam logic [15:0] ID = 16'h0008;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The bench samples and drives on its own clocks, which lead the block's
  // by SKEW_PS. The netlist runs without delays, so a port sampled on the
  // block's own edge could already show the value that edge loads.
  logic bench_clk     = 0;
  logic bench_axi_clk = 0;
  logic clk           = 0;
  logic axi_clk       = 0;

  initial forever begin
    #((PERIOD_PS - PERIOD_PS / 2) / 1000.0);
    bench_clk     = 1;
    bench_axi_clk = !bench_axi_clk;
    #((PERIOD_PS / 2) / 1000.0);
    bench_clk     = 0;
  end

  // both rising edges in one step, as the specification's clocks are aligned
  initial begin
    #(SKEW_PS / 1000.0);
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) / 1000.0);
      clk     = 1;
      axi_clk = !axi_clk;
      #((PERIOD_PS / 2) / 1000.0);
      clk     = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic rst_n     = 1;
  logic axi_rst_n = 1;
  logic judge     = 0;

  logic        smp_ready;
  logic        res_valid;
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
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_first     (1'b0),
    .smp_cell      (8'd0),
    .smp_tag       (16'd0),
    .smp_data      (96'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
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
    .s_axi_rresp   (s_axi_rresp),
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  stx_tb_axi axi (
    .clk           (bench_clk),
    .axi_clk       (bench_axi_clk),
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

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // the first two leave on clk, the others on axi_clk
  string control_names [CONTROLS] = '{"smp_ready", "res_valid", "s_axi_awready",
                                      "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                      "s_axi_rvalid"};
  logic [CONTROLS-1:0] controls;
  assign controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                     s_axi_awready, res_valid, smp_ready};

  bit                  in_reset   = 0;
  bit                  clk_judged = 0;
  bit                  axi_judged = 0;
  int unsigned         unknown_edges [CONTROLS];
  int unsigned         high_in_reset [CONTROLS];
  realtime             first_unknown [CONTROLS];
  int unsigned         judged_edges = 0;

  function automatic bit judged(int index);
    return index < 2 ? clk_judged : axi_judged;
  endfunction

  // every bench edge, half a cycle apart and 1 ns ahead of the block's
  always @(bench_clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (in_reset && controls[index] !== 1'b0)
        high_in_reset[index]++;
      if (judged(index) && $isunknown(controls[index])) begin
        if (unknown_edges[index] == 0)
          first_unknown[index] = $realtime;
        unknown_edges[index]++;
      end
    end
    if (clk_judged)
      judged_edges++;
  end

  // --------------------------------------------------------------------------
  // Reset and judgement
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    int unsigned failures;

    failures = 0;
    axi.random_ready = 0;
    foreach (unknown_edges[index]) begin
      unknown_edges[index] = 0;
      high_in_reset[index] = 0;
    end

    // asserted before the first edge, so the clears act from the start
    #0.5;
    rst_n     = 0;
    axi_rst_n = 0;
    in_reset = 1;

    // released on a falling clk edge that is also an AXI drive point
    repeat (RESET_CYCLES / 2) @(posedge bench_axi_clk);
    @(negedge bench_clk);
    in_reset  = 0;
    rst_n     = 1;
    axi_rst_n = 1;

    fork
      begin
        repeat (RELEASE_CYCLES) @(posedge clk);
        clk_judged = 1;
      end
      begin
        repeat (RELEASE_CYCLES) @(posedge axi_clk);
        axi_judged = 1;
      end
    join
    judge = 1;

    repeat (JUDGED_CYCLES) @(negedge bench_clk);

    // one access, so the outputs are also judged through a transfer
    axi.read(ID, data, resp, ok);
    repeat (8) @(negedge bench_clk);

    $display("xcheck: clk %0.3f ns, axi_clk %0.3f ns, reset %0d cycles, judged from %0d cycles after release",
             PERIOD_PS / 1000.0, 2 * PERIOD_PS / 1000.0, RESET_CYCLES, RELEASE_CYCLES);
    $display("xcheck: %0d clk edges judged", judged_edges);
    $display("xcheck:        output  unknown  high in reset");
    for (int index = 0; index < CONTROLS; index++)
      $display("xcheck: %13s  %7d  %13d", control_names[index], unknown_edges[index],
               high_in_reset[index]);
    $display("xcheck: unknown bits after reset: res_last %0d, res_data %0d, s_axi_bresp %0d, s_axi_rresp %0d, s_axi_rdata %0d, scan_out %0d",
             $countbits(res_last, 'x, 'z), $countbits(res_data, 'x, 'z),
             $countbits(s_axi_bresp, 'x, 'z), $countbits(s_axi_rresp, 'x, 'z),
             $countbits(s_axi_rdata, 'x, 'z), $countbits(scan_out, 'x, 'z));

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_edges[index] != 0) begin
        failures++;
        $error("xcheck: %s is unknown at %0d judged edges, first at %0.3f ns", control_names[index],
               unknown_edges[index], first_unknown[index]);
      end
      if (high_in_reset[index] != 0) begin
        failures++;
        $error("xcheck: %s is not low at %0d edges during the reset", control_names[index],
               high_in_reset[index]);
      end
    end
    if (!ok || resp !== 2'b00 || data[31:16] !== 16'h5354) begin
      failures++;
      $error("xcheck: ID read after reset gave %b %h (ok %0d)", resp, data, ok);
    end
    if (axi.errors != 0) begin
      failures++;
      $error("xcheck: %0d AXI protocol errors", axi.errors);
    end
    $display("xcheck: %s", failures == 0 ? "pass" : "FAIL");
    $finish;
  end

endmodule
