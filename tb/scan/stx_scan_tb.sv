// ============================================================================
// stx_scan_tb.sv  Shift test of the stitched stx_top netlist
// ============================================================================

`timescale 1ns/1ps

module stx_scan_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 40.0;
  localparam int  EXTRA  = 64;
  localparam int  MAX_CYCLES = 4096;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic axi_clk = 1'b0;
  always #(PERIOD / 2) clk     = ~clk;
  always #(PERIOD / 2) axi_clk = ~axi_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  stx_top dut (
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_first     (1'b0),
    .smp_cell      (8'd0),
    .smp_tag       (16'd0),
    .smp_data      (96'd0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_last      (),
    .res_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  // from the chain file of the stitching, one line a flop: chain, position
  // and instance, after one title line
  int unsigned lengths [CHAINS];
  int unsigned longest;
  int unsigned cycles;

  initial begin
    string chains_file;
    string title;
    string cell_name;
    int    stream;
    int    chain;
    int    position;

    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "scan: no +chains=FILE");
    stream = $fopen(chains_file, "r");
    if (stream == 0)
      $fatal(1, "scan: can't read %s", chains_file);
    foreach (lengths[index])
      lengths[index] = 0;
    void'($fgets(title, stream));
    while ($fscanf(stream, "%d %d %s", chain, position, cell_name) == 3) begin
      if (chain < 0 || chain >= CHAINS || position != lengths[chain])
        $fatal(1, "scan: %s is out of order at chain %0d position %0d", chains_file, chain, position);
      lengths[chain] = position + 1;
    end
    $fclose(stream);

    longest = 0;
    foreach (lengths[index]) begin
      if (lengths[index] == 0)
        $fatal(1, "scan: no flops for chain %0d in %s", index, chains_file);
      if (lengths[index] > longest)
        longest = lengths[index];
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan: %0d cycles needed, bench holds %0d", cycles, MAX_CYCLES);
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Inputs change and outputs are read on the falling edge, half a period
  // away from the shifting edge, as the netlist runs without delays.
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  int unsigned compared   [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned first_bad  [CHAINS];
  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (compared[chain]) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = 0;
    end
    wait (cycles != 0);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[cycle - lengths[chain]][chain]) begin
            if (mismatches[chain] == 0)
              first_bad[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
      sent[cycle] = CHAINS'($urandom());
      scan_in     = sent[cycle];
    end

    // report
    $display("scan: %0d cycles at %0.1f ns, seed %0d", cycles, PERIOD, seed);
    $display("scan: chain  length  compared  mismatches  first");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: %5d  %6d  %8d  %10d  %5d", chain, lengths[chain], compared[chain],
               mismatches[chain], first_bad[chain]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (mismatches[chain] != 0 || compared[chain] < EXTRA)
        $error("scan: chain %0d fails, %0d of %0d bits differ from the input %0d cycles earlier",
               chain, mismatches[chain], compared[chain], lengths[chain]);
    $display("scan: %s", mismatches.sum() == 0 ? "pass" : "FAIL");
    $finish;
  end

endmodule
