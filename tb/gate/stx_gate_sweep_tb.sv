// ============================================================================
// stx_gate_sweep_tb.sv  Reset sweep across an AXI access, netlist
// ============================================================================

`timescale 1ns/1ps

module stx_gate_sweep_tb;

  localparam int PERIOD_PS     = 6666;
  localparam int AXI_PERIOD_PS = 2 * PERIOD_PS;
  localparam int SKEW_PS       = 1000;
  localparam int RESET_CYCLES  = 4;
  localparam int HOLD_CYCLES   = 3;

  localparam int REGISTERS = 18;
  localparam int REG_CTRL    = 0;
  localparam int REG_STATUS  = 1;
  localparam int REG_ID      = 2;
  localparam int REG_CHI_THR = 7;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Every register is owned by the clk domain. A clk reset must leave the
  // reset value, an axi_clk reset the programmed one. STATUS and ID are
  // read-only and only compared.
  string       names      [REGISTERS] = '{"CTRL", "STATUS", "ID", "NOISE_THR", "AMP_THR",
                                          "CFD_FRAC", "CFD_OFFSET", "CHI_THR", "VELOCITY",
                                          "RING_PERIOD", "WINDOWS", "FRAME_ERRORS",
                                          "SHORT_WINDOWS", "NOISE_DROPS", "PULSES", "RESULTS",
                                          "FIT_FAILS", "CHI_FLAGS"};
  logic [15:0] addresses  [REGISTERS] = '{16'h000, 16'h004, 16'h008, 16'h010, 16'h014,
                                          16'h018, 16'h01C, 16'h020, 16'h024, 16'h028,
                                          16'h040, 16'h044, 16'h048, 16'h04C, 16'h050,
                                          16'h054, 16'h058, 16'h05C};
  logic [31:0] programmed [REGISTERS] = '{32'h0000_0001, 32'h0000_0002, 32'h0000_0000,
                                          32'h0000_0A53, 32'h0000_15AC, 32'h0000_005B,
                                          32'h0000_A5C3, 32'h1234_5678, 32'h0000_2B1D,
                                          32'h0009_3A5F, 32'h9E00_0001, 32'h9F01_0111,
                                          32'hA002_0221, 32'hA103_0331, 32'hA204_0441,
                                          32'hA305_0551, 32'hA406_0661, 32'hA507_0771};
  logic [31:0] reset_values [REGISTERS] = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                                            32'h0000_0000, 32'h0000_0000, 32'h0000_0080,
                                            32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0100,
                                            32'h0001_0000, 32'h0000_0000, 32'h0000_0000,
                                            32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                                            32'h0000_0000, 32'h0000_0000, 32'h0000_0000};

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
  // Steps
  // --------------------------------------------------------------------------

  int unsigned setup_errors = 0;
  int unsigned case_errors  = 0;
  int unsigned misses       = 0;
  int unsigned cases        = 0;
  int unsigned miss_count [2][2];
  int unsigned case_count [2][2];
  string       case_name;

  task automatic drive_point();
    @(posedge bench_axi_clk);
    @(negedge bench_clk);
  endtask

  function automatic void miss(string message);
    case_errors++;
    $display("sweep: MISS %s: %s", case_name, message);
  endfunction

  task automatic full_reset();
    drive_point();
    rst_n     = 0;
    axi_rst_n = 0;
    repeat (RESET_CYCLES) drive_point();
    rst_n     = 1;
    axi_rst_n = 1;
    repeat (RESET_CYCLES) drive_point();
  endtask

  // thresholds while CTRL.enable is 0, then the counters, then enable
  task automatic program_registers();
    logic [1:0] resp;
    bit         ok;
    for (int index = 3; index < REGISTERS; index++) begin
      axi.write(addresses[index], programmed[index], 4'hF, resp, ok);
      if (!ok || resp !== OKAY) begin
        setup_errors++;
        $display("sweep: SETUP %s: writing %s answered %b (ok %0d)", case_name, names[index], resp, ok);
      end
    end
    axi.write(addresses[REG_CTRL], programmed[REG_CTRL], 4'hF, resp, ok);
    if (!ok || resp !== OKAY) begin
      setup_errors++;
      $display("sweep: SETUP %s: writing CTRL answered %b (ok %0d)", case_name, resp, ok);
    end
  endtask

  // With ctrl_either, CTRL may hold its programmed value or its reset value,
  // and STATUS follows the one read.
  task automatic read_back(input bit core_reset, input logic [31:0] id_value,
                           input logic [31:0] ctrl_value, input bit ctrl_either = 0);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  resp;
    bit          ok;
    for (int index = 0; index < REGISTERS; index++) begin
      expected = core_reset ? reset_values[index] : programmed[index];
      if (index == REG_ID)
        expected = id_value;
      if (index == REG_CTRL)
        expected = ctrl_value;
      if (index == REG_STATUS)
        expected = {30'd0, ctrl_value[0], 1'b0};
      axi.read(addresses[index], data, resp, ok);
      if (index == REG_CTRL && ctrl_either && data === programmed[REG_CTRL]) begin
        expected   = data;
        ctrl_value = data;
      end
      if (!ok || resp !== OKAY)
        miss($sformatf("%s read answered %b (ok %0d)", names[index], resp, ok));
      else if (data !== expected)
        miss($sformatf("%s reads %h, expected %h", names[index], data, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  // The access starts at a drive point. Its address is taken on the next
  // rising axi_clk edge of the block, and the request passes to the clk
  // domain on the edge after that. The reset falls offset_ps after that
  // second edge, at the end of its time step when the offset is 0. With
  // pulse_ps it rises again pulse_ps later, and a read is followed by a CTRL
  // write offered at the next drive point.
  int pulse_ps = 0;

  // With the routed netlist's delays, the clock reaches the registers
  // clock_arrival_ps after its edge at the ports (the earliest arrival, which
  // the SDF step writes beside the SDF). rst_n falling less than that after
  // the port edge that hands the request over is inside the block before
  // that edge, so the reset sequence may close the registers to the request
  // first, and they refuse it whole: SLVERR, with read data 0. Such answers
  // are counted apart; without the figure (0) every cut access must be
  // answered OKAY.
  int          clock_arrival_ps = 0;
  int unsigned refused_early    = 0;

  task automatic sweep_case(input bit core_reset, input bit is_read, input int offset_ps,
                            input logic [31:0] id_value);
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  ctrl_resp;
    logic [31:0] ctrl_value;
    bit          ok;
    bit          ctrl_ok;
    bit          ctrl_written;
    bit          ctrl_either;

    case_name = $sformatf("%s %s %5.1f ns", core_reset ? "rst_n    " : "axi_rst_n",
                          is_read ? "read " : "write", offset_ps / 1000.0);
    case_errors = 0;
    ctrl_written = 0;
    full_reset();
    program_registers();

    drive_point();
    fork
      begin
        if (is_read)
          axi.read(addresses[REG_CHI_THR], data, resp, ok);
        else
          axi.write(addresses[REG_CTRL], programmed[REG_CTRL], 4'hF, resp, ok);
      end
      begin
        repeat (2) @(posedge axi_clk);
        #(offset_ps / 1000.0);
        if (core_reset)
          rst_n <= 0;
        else
          axi_rst_n <= 0;
        if (pulse_ps > 0) begin
          #(pulse_ps / 1000.0);
          rst_n     <= 1;
          axi_rst_n <= 1;
          if (is_read) begin
            drive_point();
            axi.write(addresses[REG_CTRL], programmed[REG_CTRL], 4'hF, ctrl_resp, ctrl_ok);
            ctrl_written = 1;
          end
        end else begin
          repeat (HOLD_CYCLES) @(posedge bench_axi_clk);
        end
      end
    join
    drive_point();
    rst_n     = 1;
    axi_rst_n = 1;
    repeat (RESET_CYCLES) drive_point();

    // A write answered OKAY has set CTRL, one answered SLVERR has left it.
    // The register reset of rst_n comes after every access that the port
    // took before it closed, so a CTRL write then may be undone by it.
    ctrl_value  = core_reset ? reset_values[REG_CTRL] : programmed[REG_CTRL];
    ctrl_either = 0;
    if (!is_read && ok && resp === OKAY && !core_reset)
      ctrl_value = programmed[REG_CTRL];
    if (ctrl_written) begin
      if (!ctrl_ok)
        miss("the CTRL write after the pulse got no answer");
      else if (ctrl_resp !== OKAY && ctrl_resp !== SLVERR)
        miss($sformatf("the CTRL write after the pulse answered %b", ctrl_resp));
      else if (ctrl_resp === OKAY && core_reset)
        ctrl_either = 1;
      else if (ctrl_resp === OKAY)
        ctrl_value = programmed[REG_CTRL];
    end

    // The request is with the registers when rst_n falls, so it is run and
    // answered OKAY before their reset. The axi_clk reset discards the answer.
    if (core_reset) begin
      if (!ok)
        miss("the cut access got no answer");
      else if (resp === SLVERR && offset_ps < clock_arrival_ps && (!is_read || data === 32'h0))
        refused_early++;
      else if (resp !== OKAY)
        miss($sformatf("the cut access answered %b, not OKAY", resp));
      else if (is_read && data !== programmed[REG_CHI_THR])
        miss($sformatf("the cut read returned %h, not %h", data, programmed[REG_CHI_THR]));
    end else if (ok) begin
      miss($sformatf("the access answered %b across the AXI reset", resp));
    end

    read_back(core_reset, id_value, ctrl_value, ctrl_either);

    cases++;
    case_count[core_reset][is_read]++;
    if (case_errors != 0) begin
      misses++;
      miss_count[core_reset][is_read]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  // One case a line: reset (rst_n or axi_rst_n), access (read or write) and
  // the offset in ns. Text after '#' is a comment.
  int    list_reset  [$];
  int    list_read   [$];
  int    list_offset [$];
  string cases_file = "";
  int    list_errors = 0;

  task automatic read_cases(string path);
    int    file;
    int    line_number = 0;
    string line;
    string reset_name;
    string access_name;
    real   offset_ns;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("sweep: cannot open case list %s", path);
      list_errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      if ($sscanf(line, "%s", reset_name) < 1)
        continue;
      if ($sscanf(line, "%s %s %f", reset_name, access_name, offset_ns) != 3
          || !(reset_name inside {"rst_n", "axi_rst_n"})
          || !(access_name inside {"read", "write"})
          || offset_ns < 0.0) begin
        $display("sweep: %s line %0d is no case: %s", path, line_number, line);
        list_errors++;
        continue;
      end
      list_reset.push_back(reset_name == "rst_n");
      list_read.push_back(access_name == "read");
      list_offset.push_back($rtoi(offset_ns * 1000.0 + 0.5));
    end
    $fclose(file);
    if (list_reset.size() == 0) begin
      $display("sweep: no case in %s", path);
      list_errors++;
    end
  endtask

  initial begin
    logic [31:0] id_value;
    logic [1:0]  resp;
    bit          ok;
    int          step_ps;
    int          offsets;

    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 100;
    offsets = (AXI_PERIOD_PS + step_ps - 1) / step_ps;
    void'($value$plusargs("pulse_ps=%d", pulse_ps));
    void'($value$plusargs("clock_arrival_ps=%d", clock_arrival_ps));
    if ($value$plusargs("cases=%s", cases_file))
      read_cases(cases_file);
    axi.random_ready = 0;
    foreach (case_count[reset, operation]) begin
      case_count[reset][operation] = 0;
      miss_count[reset][operation] = 0;
    end

    #0.5;
    rst_n     = 0;
    axi_rst_n = 0;
    repeat (RESET_CYCLES) drive_point();
    rst_n     = 1;
    axi_rst_n = 1;
    repeat (RESET_CYCLES) drive_point();
    judge = 1;

    case_name = "start";
    axi.read(addresses[REG_ID], id_value, resp, ok);
    if (!ok || resp !== OKAY || id_value[31:16] !== 16'h5354) begin
      $error("sweep: ID reads %b %h (ok %0d) after the first reset", resp, id_value, ok);
      $finish;
    end

    // axi_rst_n first, then rst_n, each during a write and then a read
    if (cases_file != "") begin
      foreach (list_reset[i])
        sweep_case(list_reset[i][0], list_read[i][0], list_offset[i], id_value);
    end else begin
      for (int reset = 0; reset < 2; reset++)
        for (int operation = 0; operation < 2; operation++)
          for (int offset = 0; offset < offsets; offset++)
            sweep_case(reset[0], operation[0], offset * step_ps, id_value);
    end

    if (cases_file != "")
      $display("sweep: clk %0.3f ns, axi_clk %0.3f ns, %0d cases from %s, ID %h",
               PERIOD_PS / 1000.0, AXI_PERIOD_PS / 1000.0, list_reset.size(), cases_file,
               id_value);
    else
      $display("sweep: clk %0.3f ns, axi_clk %0.3f ns, offsets 0 to %0.1f ns in %0d ps steps, ID %h",
               PERIOD_PS / 1000.0, AXI_PERIOD_PS / 1000.0, (offsets - 1) * step_ps / 1000.0,
               step_ps, id_value);
    if (pulse_ps > 0)
      $display("sweep: reset pulses of %0d ps", pulse_ps);
    if (clock_arrival_ps > 0)
      $display("sweep: %0d cut accesses refused SLVERR with rst_n inside the clock's arrival (%0d ps)",
               refused_early, clock_arrival_ps);
    $display("sweep: reset      access  cases  misses");
    for (int reset = 0; reset < 2; reset++)
      for (int operation = 0; operation < 2; operation++)
        $display("sweep: %9s  %6s  %5d  %6d", reset ? "rst_n" : "axi_rst_n",
                 operation ? "read" : "write", case_count[reset][operation],
                 miss_count[reset][operation]);
    $display("sweep: %0d cases, %0d misses, %0d setup errors, %0d protocol errors", cases,
             misses, setup_errors + list_errors, axi.errors);
    if (misses != 0 || setup_errors != 0 || list_errors != 0 || axi.errors != 0 || cases == 0)
      $error("sweep: %0d of %0d cases missed", misses, cases);
    $display("sweep: %s", misses == 0 && setup_errors == 0 && list_errors == 0 && axi.errors == 0
             && cases != 0 ? "pass" : "FAIL");
    $finish;
  end

endmodule
