--- a/tb/gate/stx_gate_sweep_tb.sv
+++ b/tb/gate/stx_gate_sweep_tb.sv
@@ -14,6 +14,7 @@
 
   localparam int REGISTERS = 18;
   localparam int REG_CTRL    = 0;
+  localparam int REG_STATUS  = 1;
   localparam int REG_ID      = 2;
   localparam int REG_CHI_THR = 7;
 
@@ -230,7 +231,8 @@
     end
   endtask
 
-  task automatic read_back(input bit core_reset, input logic [31:0] id_value);
+  task automatic read_back(input bit core_reset, input logic [31:0] id_value,
+                           input logic [31:0] ctrl_value);
     logic [31:0] data;
     logic [31:0] expected;
     logic [1:0]  resp;
@@ -239,6 +241,10 @@
       expected = core_reset ? reset_values[index] : programmed[index];
       if (index == REG_ID)
         expected = id_value;
+      if (index == REG_CTRL)
+        expected = ctrl_value;
+      if (index == REG_STATUS)
+        expected = {30'd0, ctrl_value[0], 1'b0};
       axi.read(addresses[index], data, resp, ok);
       if (!ok || resp !== OKAY)
         miss($sformatf("%s read answered %b (ok %0d)", names[index], resp, ok));
@@ -254,16 +260,25 @@
   // The access starts at a drive point. Its address is taken on the next
   // rising axi_clk edge of the block, and the request passes to the clk
   // domain on the edge after that. The reset falls offset_ps after that
-  // second edge, at the end of its time step when the offset is 0.
+  // second edge, at the end of its time step when the offset is 0. With
+  // pulse_ps it rises again pulse_ps later, and a read is followed by a CTRL
+  // write offered at the next drive point.
+  int pulse_ps = 0;
+
   task automatic sweep_case(input bit core_reset, input bit is_read, input int offset_ps,
                             input logic [31:0] id_value);
     logic [31:0] data;
     logic [1:0]  resp;
+    logic [1:0]  ctrl_resp;
+    logic [31:0] ctrl_value;
     bit          ok;
+    bit          ctrl_ok;
+    bit          ctrl_written;
 
     case_name = $sformatf("%s %s %5.1f ns", core_reset ? "rst_n    " : "axi_rst_n",
                           is_read ? "read " : "write", offset_ps / 1000.0);
     case_errors = 0;
+    ctrl_written = 0;
     full_reset();
     program_registers();
 
@@ -282,7 +297,18 @@
           rst_n <= 0;
         else
           axi_rst_n <= 0;
-        repeat (HOLD_CYCLES) @(posedge bench_axi_clk);
+        if (pulse_ps > 0) begin
+          #(pulse_ps / 1000.0);
+          rst_n     <= 1;
+          axi_rst_n <= 1;
+          if (is_read) begin
+            drive_point();
+            axi.write(addresses[REG_CTRL], programmed[REG_CTRL], 4'hF, ctrl_resp, ctrl_ok);
+            ctrl_written = 1;
+          end
+        end else begin
+          repeat (HOLD_CYCLES) @(posedge bench_axi_clk);
+        end
       end
     join
     drive_point();
@@ -290,6 +316,19 @@
     axi_rst_n = 1;
     repeat (RESET_CYCLES) drive_point();
 
+    // A write answered OKAY has set CTRL, one answered SLVERR has left it.
+    ctrl_value = core_reset ? reset_values[REG_CTRL] : programmed[REG_CTRL];
+    if (!is_read && ok && resp === OKAY)
+      ctrl_value = programmed[REG_CTRL];
+    if (ctrl_written) begin
+      if (!ctrl_ok)
+        miss("the CTRL write after the pulse got no answer");
+      else if (ctrl_resp !== OKAY && ctrl_resp !== SLVERR)
+        miss($sformatf("the CTRL write after the pulse answered %b", ctrl_resp));
+      else if (ctrl_resp === OKAY)
+        ctrl_value = programmed[REG_CTRL];
+    end
+
     // The clk reset cuts an outstanding request with SLVERR and data 0. The
     // axi_clk reset discards the answer.
     if (core_reset) begin
@@ -303,7 +342,7 @@
       miss($sformatf("the access answered %b across the AXI reset", resp));
     end
 
-    read_back(core_reset, id_value);
+    read_back(core_reset, id_value, ctrl_value);
 
     cases++;
     case_count[core_reset][is_read]++;
@@ -317,6 +356,55 @@
   // Sweep
   // --------------------------------------------------------------------------
 
+  // One case a line: reset (rst_n or axi_rst_n), access (read or write) and
+  // the offset in ns. Text after '#' is a comment.
+  int    list_reset  [$];
+  int    list_read   [$];
+  int    list_offset [$];
+  string cases_file = "";
+  int    list_errors = 0;
+
+  task automatic read_cases(string path);
+    int    file;
+    int    line_number = 0;
+    string line;
+    string reset_name;
+    string access_name;
+    real   offset_ns;
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      $display("sweep: cannot open case list %s", path);
+      list_errors++;
+      return;
+    end
+    while ($fgets(line, file) > 0) begin
+      line_number++;
+      for (int i = 0; i < line.len(); i++)
+        if (line[i] == "#") begin
+          line = line.substr(0, i - 1);
+          break;
+        end
+      if ($sscanf(line, "%s", reset_name) < 1)
+        continue;
+      if ($sscanf(line, "%s %s %f", reset_name, access_name, offset_ns) != 3
+          || !(reset_name inside {"rst_n", "axi_rst_n"})
+          || !(access_name inside {"read", "write"})
+          || offset_ns < 0.0) begin
+        $display("sweep: %s line %0d is no case: %s", path, line_number, line);
+        list_errors++;
+        continue;
+      end
+      list_reset.push_back(reset_name == "rst_n");
+      list_read.push_back(access_name == "read");
+      list_offset.push_back($rtoi(offset_ns * 1000.0 + 0.5));
+    end
+    $fclose(file);
+    if (list_reset.size() == 0) begin
+      $display("sweep: no case in %s", path);
+      list_errors++;
+    end
+  endtask
+
   initial begin
     logic [31:0] id_value;
     logic [1:0]  resp;
@@ -327,6 +415,9 @@
     if (!$value$plusargs("step_ps=%d", step_ps))
       step_ps = 100;
     offsets = (AXI_PERIOD_PS + step_ps - 1) / step_ps;
+    void'($value$plusargs("pulse_ps=%d", pulse_ps));
+    if ($value$plusargs("cases=%s", cases_file))
+      read_cases(cases_file);
     axi.random_ready = 0;
     foreach (case_count[reset, operation]) begin
       case_count[reset][operation] = 0;
@@ -350,14 +441,26 @@
     end
 
     // axi_rst_n first, then rst_n, each during a write and then a read
-    for (int reset = 0; reset < 2; reset++)
-      for (int operation = 0; operation < 2; operation++)
-        for (int offset = 0; offset < offsets; offset++)
-          sweep_case(reset[0], operation[0], offset * step_ps, id_value);
+    if (cases_file != "") begin
+      foreach (list_reset[i])
+        sweep_case(list_reset[i][0], list_read[i][0], list_offset[i], id_value);
+    end else begin
+      for (int reset = 0; reset < 2; reset++)
+        for (int operation = 0; operation < 2; operation++)
+          for (int offset = 0; offset < offsets; offset++)
+            sweep_case(reset[0], operation[0], offset * step_ps, id_value);
+    end
 
-    $display("sweep: clk %0.3f ns, axi_clk %0.3f ns, offsets 0 to %0.1f ns in %0d ps steps, ID %h",
-             PERIOD_PS / 1000.0, AXI_PERIOD_PS / 1000.0, (offsets - 1) * step_ps / 1000.0,
-             step_ps, id_value);
+    if (cases_file != "")
+      $display("sweep: clk %0.3f ns, axi_clk %0.3f ns, %0d cases from %s, ID %h",
+               PERIOD_PS / 1000.0, AXI_PERIOD_PS / 1000.0, list_reset.size(), cases_file,
+               id_value);
+    else
+      $display("sweep: clk %0.3f ns, axi_clk %0.3f ns, offsets 0 to %0.1f ns in %0d ps steps, ID %h",
+               PERIOD_PS / 1000.0, AXI_PERIOD_PS / 1000.0, (offsets - 1) * step_ps / 1000.0,
+               step_ps, id_value);
+    if (pulse_ps > 0)
+      $display("sweep: reset pulses of %0d ps", pulse_ps);
     $display("sweep: reset      access  cases  misses");
     for (int reset = 0; reset < 2; reset++)
       for (int operation = 0; operation < 2; operation++)
@@ -365,10 +468,11 @@
                  operation ? "read" : "write", case_count[reset][operation],
                  miss_count[reset][operation]);
     $display("sweep: %0d cases, %0d misses, %0d setup errors, %0d protocol errors", cases,
-             misses, setup_errors, axi.errors);
-    if (misses != 0 || setup_errors != 0 || axi.errors != 0)
+             misses, setup_errors + list_errors, axi.errors);
+    if (misses != 0 || setup_errors != 0 || list_errors != 0 || axi.errors != 0 || cases == 0)
       $error("sweep: %0d of %0d cases missed", misses, cases);
-    $display("sweep: %s", misses == 0 && setup_errors == 0 && axi.errors == 0 ? "pass" : "FAIL");
+    $display("sweep: %s", misses == 0 && setup_errors == 0 && list_errors == 0 && axi.errors == 0
+             && cases != 0 ? "pass" : "FAIL");
     $finish;
   end
 
--- a/tb/stx_tb.sv
+++ b/tb/stx_tb.sv
@@ -64,6 +64,11 @@
   // A window is counted within this many cycles of its 20th cell.
   localparam int COUNT_LATENCY = 16;
 
+  // How soon after each reset pin falls every output is idle, as the
+  // specification gives it in section Resets
+  localparam real CORE_IDLE_NS = 8.0;
+  localparam real AXI_IDLE_NS  = 2.5;
+
   localparam int ERROR_PRINTS = 30;
 
   function automatic logic [31:0] threshold_mask(int index);
@@ -97,6 +102,14 @@
   real         period_ns = 6.667;
   int unsigned period_ps = 6667;
 
+  // The routed netlist needs a reset pulse of at least the specification's
+  // shortest one (section Resets); the shorter pulses of the RTL runs would
+  // reach some of its flops under their minimum pulse width.
+  real         min_pulse_ns = 0.0;
+  int unsigned pulses_left_out = 0;
+
+  initial void'($value$plusargs("min_reset_pulse_ns=%f", min_pulse_ns));
+
   // axi_clk toggles in the same step as every clk rise, so both rising edges
   // fall in one time step and neither domain sees the other's edge first.
   initial begin
@@ -281,6 +294,7 @@
   // ==========================================================================
 
   int unsigned cycle = 0;
+  realtime     core_fell_at = 0;
 
   logic         smp_fire = 0;
   logic         smp_completes = 0;
@@ -339,8 +353,10 @@
         fail("a control output is unknown");
 
       if (!rst_n) begin
-        if (smp_ready) fail("smp_ready high during the core reset");
-        if (res_valid) fail("res_valid high during the core reset");
+        if ($realtime - core_fell_at >= CORE_IDLE_NS) begin
+          if (smp_ready) fail("smp_ready high during the core reset");
+          if (res_valid) fail("res_valid high during the core reset");
+        end
         if (first_pending) lone_beats.push_back(first_beat);
         first_pending = 0;
         res_held = 0;
@@ -382,6 +398,74 @@
   end
 
   // ==========================================================================
+  // Outputs after a reset pin falls
+  // ==========================================================================
+
+  always @(negedge rst_n) begin
+    core_fell_at = $realtime;
+    if (judge) begin
+      #(CORE_IDLE_NS);
+      if (!rst_n && (res_valid !== 1'b0 || smp_ready !== 1'b0))
+        fail($sformatf("res_valid %b, smp_ready %b %0.1f ns after rst_n fell", res_valid,
+                       smp_ready, CORE_IDLE_NS));
+    end
+  end
+
+  always @(negedge axi_rst_n) begin
+    if (judge) begin
+      #(AXI_IDLE_NS);
+      if (!axi_rst_n && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
+                         s_axi_rvalid} !== 5'b0)
+        fail($sformatf("readies %b, bvalid %b, rvalid %b %0.1f ns after axi_rst_n fell",
+                       {s_axi_awready, s_axi_wready, s_axi_arready}, s_axi_bvalid,
+                       s_axi_rvalid, AXI_IDLE_NS));
+    end
+  end
+
+  // ==========================================================================
+  // AXI edge record
+  // ==========================================================================
+
+  // Sampled halfway between axi_clk edges, so each entry holds the number
+  // of the edge (axi.edges) that made the change. The readies keep their
+  // first change after being cleared.
+  int unsigned r_edge = 0;
+  int unsigned b_edge = 0;
+  int unsigned r_answers = 0;
+  int unsigned b_answers = 0;
+  logic [1:0]  r_answer_resp = 0;
+  logic [31:0] r_answer_data = 0;
+  logic [1:0]  b_answer_resp = 0;
+  int unsigned readies_low_edge = 0;
+  int unsigned readies_high_edge = 0;
+  logic        r_before = 0;
+  logic        b_before = 0;
+  logic [2:0]  readies_before = 0;
+
+  always @(negedge axi_clk) begin
+    logic [2:0] readies;
+    readies = {s_axi_awready, s_axi_wready, s_axi_arready};
+    if (s_axi_rvalid && (!r_before || axi.r_fire)) begin
+      r_edge = axi.edges;
+      r_answers++;
+      r_answer_resp = s_axi_rresp;
+      r_answer_data = s_axi_rdata;
+    end
+    if (s_axi_bvalid && (!b_before || axi.b_fire)) begin
+      b_edge = axi.edges;
+      b_answers++;
+      b_answer_resp = s_axi_bresp;
+    end
+    if (readies == 3'b000 && readies_before != 3'b000 && readies_low_edge == 0)
+      readies_low_edge = axi.edges;
+    if (readies == 3'b111 && readies_before != 3'b111 && readies_high_edge == 0)
+      readies_high_edge = axi.edges;
+    r_before = s_axi_rvalid;
+    b_before = s_axi_bvalid;
+    readies_before = readies;
+  end
+
+  // ==========================================================================
   // AXI access
   // ==========================================================================
 
@@ -898,10 +982,11 @@
     expect_read(AMP_THR, 32'h0);
     expect_read(NOISE_THR, 32'h0);
 
-    // W offered during the reset, AW after it
+    // W offered during the reset, AW after it. The readies stay up for two
+    // axi_clk edges after rst_n falls, so W comes after them.
     claim_axi();
     core_reset_on();
-    hold_cycles(3);
+    hold_cycles(6);
     cut_done = 0;
     fork
       begin
@@ -968,10 +1053,546 @@
     finish_phase(2);
   endtask
 
+  // ==========================================================================
+  // Reset edges
+  // ==========================================================================
+
+  // Edge counts at the ports. A1 is the first axi_clk edge after rst_n
+  // falls. Resets fall and rise at drive points, a quarter axi_clk period
+  // after an edge.
+  localparam int ANSWER_EDGES     = 6;
+  localparam int READY_FALL_EDGES = 2;
+  localparam int CORE_READY_EDGES = 5;
+  localparam int AXI_READY_EDGES  = 4;
+
+  int unsigned fall_edge    = 0;
+  int unsigned release_edge = 0;
+  int unsigned ar_edge      = 0;
+  int unsigned aw_edge      = 0;
+  int unsigned w_edge       = 0;
+
+  always @(negedge axi_clk) begin
+    if (axi.ar_fire) ar_edge = axi.edges;
+    if (axi.aw_fire) aw_edge = axi.edges;
+    if (axi.w_fire)  w_edge  = axi.edges;
+  end
+
+  function automatic int after(int unsigned edge_number, int unsigned origin);
+    return int'(edge_number) - int'(origin);
+  endfunction
+
+  task automatic core_fall();
+    readies_low_edge = 0;
+    core_reset_on();
+    fall_edge = axi.edges;
+  endtask
+
+  task automatic core_release(int drive_points);
+    repeat (drive_points) axi.sync();
+    readies_high_edge = 0;
+    rst_n = 1;
+    release_edge = axi.edges;
+  endtask
+
+  task automatic check_readies_fall(string what);
+    if (after(readies_low_edge, fall_edge) != READY_FALL_EDGES)
+      fail($sformatf("%s: readies fell at A%0d, expected A%0d", what,
+                     after(readies_low_edge, fall_edge), READY_FALL_EDGES));
+  endtask
+
+  // Offered at the drive point of the release, with the lock held
+  task automatic first_access(string what, bit write, int ready_edges);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          ok;
+    int unsigned taken;
+    if (write) begin
+      axi.write(NOISE_THR, 32'h0246, 4'hF, resp, ok);
+      taken = aw_edge;
+      if (w_edge != aw_edge) fail($sformatf("%s: AW and W of the first write split", what));
+    end else begin
+      axi.read(ID, data, resp, ok);
+      taken = ar_edge;
+    end
+    if (after(readies_high_edge, release_edge) != ready_edges)
+      fail($sformatf("%s: readies rose %0d edges after release, expected %0d", what,
+                     after(readies_high_edge, release_edge), ready_edges));
+    if (after(taken, release_edge) != ready_edges + 1)
+      fail($sformatf("%s: first access taken %0d edges after release, expected %0d", what,
+                     after(taken, release_edge), ready_edges + 1));
+    if (!ok || resp !== OKAY || (!write && data !== id_value))
+      fail($sformatf("%s: first access after release answered %b %h (ok %0d)", what, resp,
+                     data, ok));
+    else if (after(write ? b_edge : r_edge, taken) != ANSWER_EDGES)
+      fail($sformatf("%s: first access answered %0d edges after it was taken, expected %0d",
+                     what, after(write ? b_edge : r_edge, taken), ANSWER_EDGES));
+  endtask
+
+  // rst_n falls `phase` edges after the access is taken. Phases 0 to 2
+  // find the request with the core, 3 finds its answer waiting, and at 4
+  // the answer is presented at A2.
+  task automatic cut_by_phase(bit write, int phase);
+    int          answer_edge [5] = '{6, 6, 6, 3, 2};
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          ok;
+    bit          done = 0;
+    int unsigned marks;
+    int unsigned taken;
+    string       what = $sformatf("%s, rst_n %0d edges after it was taken",
+                                  write ? "write" : "read", phase);
+
+    claim_axi();
+    marks = axi.aw_count + axi.ar_count;
+    fork
+      begin
+        if (write) axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
+        else       axi.read(CFD_FRAC, data, resp, ok);
+        done = 1;
+      end
+    join_none
+    while (axi.aw_count + axi.ar_count == marks) @(negedge clk);
+    taken = axi.edges;
+    repeat (phase) axi.sync();
+    core_fall();
+    while (!done) @(negedge clk);
+    check_readies_fall(what);
+
+    if (!ok) begin
+      fail($sformatf("%s: no answer", what));
+    end else begin
+      if (after(write ? b_edge : r_edge, fall_edge) != answer_edge[phase])
+        fail($sformatf("%s: answered at A%0d, expected A%0d", what,
+                       after(write ? b_edge : r_edge, fall_edge), answer_edge[phase]));
+      if (resp !== (phase == 4 ? OKAY : SLVERR))
+        fail($sformatf("%s: answered %b", what, resp));
+      if (!write && data !== (resp === OKAY ? 32'h80 : 32'h0))
+        fail($sformatf("%s: read data %h with %b", what, data, resp));
+    end
+
+    core_release(2);
+    first_access(what, write, CORE_READY_EDGES);
+    axi_lock = 0;
+    expect_read(NOISE_THR, write ? 32'h0246 : 32'h0);
+    write_ok(NOISE_THR, 32'h0);
+  endtask
+
+  // rst_n falls while the answer is presented and not taken
+  task automatic cut_pending(bit write);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          ok;
+    bit          data_ok;
+    string       what = $sformatf("%s answer pending", write ? "write" : "read");
+
+    claim_axi();
+    if (write) begin
+      fork
+        axi.address_write(NOISE_THR, ok);
+        axi.data_write(32'h0ABC, 4'hF, data_ok);
+      join
+    end else begin
+      axi.address_read(CFD_FRAC, ok);
+    end
+    while (!(write ? s_axi_bvalid : s_axi_rvalid)) axi.sync();
+    axi.sync();
+    core_fall();
+    repeat (6) axi.sync();
+    if (write) axi.write_response(resp, ok);
+    else       axi.read_response(data, resp, ok);
+    check_readies_fall(what);
+    if (!ok || resp !== OKAY || (!write && data !== 32'h80))
+      fail($sformatf("%s: answered %b %h (ok %0d), not the core's own", what, resp, data, ok));
+    if (after(write ? b_edge : r_edge, fall_edge) > 0)
+      fail($sformatf("%s: presented at A%0d", what, after(write ? b_edge : r_edge, fall_edge)));
+    core_release(2);
+    first_access(what, !write, CORE_READY_EDGES);
+    axi_lock = 0;
+    expect_read(NOISE_THR, write ? 32'h0 : 32'h0246);
+    write_ok(NOISE_THR, 32'h0);
+  endtask
+
+  // Offered at drive point `offset` of the reset: taken at A1 (answered at
+  // A6), at A2 (held, answered at A3), or after release.
+  task automatic offered_in_reset(bit write, int offset);
+    int          answer_edge [2] = '{6, 3};
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          ok;
+    bit          done = 0;
+    int unsigned taken;
+    string       what = $sformatf("%s offered at drive point %0d of the reset",
+                                  write ? "write" : "read", offset);
+
+    claim_axi();
+    core_fall();
+    repeat (offset) axi.sync();
+    fork
+      begin
+        if (write) axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
+        else       axi.read(ID, data, resp, ok);
+        done = 1;
+      end
+    join_none
+    if (offset < 2) begin
+      while (!done) @(negedge clk);
+      core_release(2);
+    end else begin
+      repeat (8) axi.sync();
+      core_release(0);
+      while (!done) @(negedge clk);
+    end
+    check_readies_fall(what);
+    taken = write ? aw_edge : ar_edge;
+    if (write && w_edge != aw_edge) fail($sformatf("%s: AW and W split", what));
+
+    if (offset < 2) begin
+      if (after(taken, fall_edge) != offset + 1)
+        fail($sformatf("%s: taken at A%0d", what, after(taken, fall_edge)));
+      if (!ok || resp !== SLVERR || (!write && data !== 0))
+        fail($sformatf("%s: answered %b %h (ok %0d), not SLVERR", what, resp, data, ok));
+      else if (after(write ? b_edge : r_edge, fall_edge) != answer_edge[offset])
+        fail($sformatf("%s: answered at A%0d, expected A%0d", what,
+                       after(write ? b_edge : r_edge, fall_edge), answer_edge[offset]));
+      axi_lock = 0;
+      expect_read(NOISE_THR, 32'h0);
+    end else begin
+      if (after(taken, release_edge) != CORE_READY_EDGES + 1)
+        fail($sformatf("%s: taken %0d edges after release", what, after(taken, release_edge)));
+      if (!ok || resp !== OKAY || (!write && data !== id_value))
+        fail($sformatf("%s: answered %b %h (ok %0d)", what, resp, data, ok));
+      else if (after(write ? b_edge : r_edge, taken) != ANSWER_EDGES)
+        fail($sformatf("%s: answered %0d edges after it was taken", what,
+                       after(write ? b_edge : r_edge, taken)));
+      axi_lock = 0;
+      expect_read(NOISE_THR, write ? 32'h0ABC : 32'h0);
+    end
+    write_ok(NOISE_THR, 32'h0);
+  endtask
+
+  // One half of a write held over the reset, the other offered at release
+  task automatic half_held(bit address_first);
+    logic [1:0]  resp;
+    bit          ok;
+    int unsigned answers;
+    string       what = address_first ? "AW alone" : "W alone";
+
+    claim_axi();
+    if (address_first) axi.address_write(NOISE_THR, ok);
+    else               axi.data_write(32'h0ABC, 4'hF, ok);
+    if (!ok) fail($sformatf("%s: not taken", what));
+    core_fall();
+    answers = b_answers;
+    core_release(8);
+    if (address_first) axi.data_write(32'h0ABC, 4'hF, ok);
+    else               axi.address_write(NOISE_THR, ok);
+    axi.write_response(resp, ok);
+    if (b_answers != answers + 1)
+      fail($sformatf("%s: %0d answers", what, b_answers - answers));
+    if (after(address_first ? w_edge : aw_edge, release_edge) != CORE_READY_EDGES + 1)
+      fail($sformatf("%s: other half taken %0d edges after release", what,
+                     after(address_first ? w_edge : aw_edge, release_edge)));
+    if (!ok || resp !== SLVERR)
+      fail($sformatf("%s: answered %b (ok %0d), not SLVERR", what, resp, ok));
+    else if (after(b_edge, address_first ? w_edge : aw_edge) != 1)
+      fail($sformatf("%s: answered %0d edges after the other half", what,
+                     after(b_edge, address_first ? w_edge : aw_edge)));
+    axi_lock = 0;
+    expect_read(NOISE_THR, 32'h0);
+  endtask
+
+  // A short rst_n pulse, then a write. SLVERR must leave NOISE_THR at its
+  // reset value and OKAY must set it. With `exact`, the write is offered
+  // right after a pulse that starts at a drive point, so it is taken at A1,
+  // issued at A2 and answered SLVERR at A6.
+  task automatic pulse_write(real offset_ns, real width_ns, bit write_before, bit exact);
+    logic [1:0]  resp;
+    logic [1:0]  before_resp;
+    logic [31:0] value;
+    bit          ok;
+    bit          before_ok;
+    bit          done = 0;
+    int unsigned answers;
+    int unsigned marks;
+    string       what = $sformatf("rst_n pulse of %0.1f ns at %0.1f ns", width_ns, offset_ns);
+
+    if (write_before) what = {what, " across a write"};
+    if (width_ns < min_pulse_ns) begin
+      pulses_left_out++;
+      return;
+    end
+    write_ok(NOISE_THR, 32'h0111);
+    claim_axi();
+    answers = b_answers;
+    if (write_before) begin
+      marks = axi.aw_count;
+      fork
+        begin
+          axi.write(NOISE_THR, 32'h0222, 4'hF, before_resp, before_ok);
+          done = 1;
+        end
+      join_none
+      while (axi.aw_count == marks) @(negedge clk);
+    end
+    #(offset_ns);
+    rst_n = 0;
+    fall_edge = axi.edges;
+    #(width_ns);
+    rst_n = 1;
+    enable_off = 1;
+    loaded_set = -1;
+    if (write_before) begin
+      while (!done) @(negedge clk);
+      if (!before_ok || before_resp !== SLVERR)
+        fail($sformatf("%s: write in flight answered %b (ok %0d)", what, before_resp, before_ok));
+    end
+    axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
+    axi_lock = 0;
+    if (b_answers != answers + 1 + write_before)
+      fail($sformatf("%s: %0d write answers for %0d writes", what, b_answers - answers,
+                     1 + write_before));
+    read_value(NOISE_THR, value);
+    if (!ok || (resp !== OKAY && resp !== SLVERR))
+      fail($sformatf("%s: write after it answered %b (ok %0d)", what, resp, ok));
+    else if (resp === SLVERR && value !== 32'h0)
+      fail($sformatf("%s: write answered SLVERR left NOISE_THR at %h", what, value));
+    else if (resp === OKAY && value !== 32'h0ABC)
+      fail($sformatf("%s: write answered OKAY left NOISE_THR at %h", what, value));
+    if (exact && (resp !== SLVERR || after(b_edge, fall_edge) != 6))
+      fail($sformatf("%s: write after it answered %b at A%0d, expected SLVERR at A6", what,
+                     resp, after(b_edge, fall_edge)));
+  endtask
+
+  // Reads and writes back to back on both channels, rst_n across them.
+  // Answers come in order: OKAY, then SLVERR with data 0, then OKAY.
+  task automatic back_to_back(int delay);
+    localparam int COUNT = 12;
+    logic [15:0] read_addresses [4] = '{ID, CFD_FRAC, VELOCITY, CHI_THR};
+    logic [31:0] read_values [4];
+    logic [31:0] data [COUNT];
+    logic [1:0]  read_resp [COUNT];
+    logic [1:0]  write_resp [COUNT];
+    bit          read_ok [COUNT];
+    bit          write_ok_flag [COUNT];
+    int          stage;
+    int          last_okay;
+    logic [31:0] value;
+    string       what = $sformatf("back to back, rst_n %0d drive points in", delay);
+
+    read_values = '{id_value, 32'h80, 32'h100, 32'hFFFF_FFFF};
+    claim_axi();
+    fork
+      for (int i = 0; i < COUNT; i++) begin
+        bit ok;
+        axi.address_read(read_addresses[i % 4], ok);
+      end
+      for (int i = 0; i < COUNT; i++)
+        axi.read_response(data[i], read_resp[i], read_ok[i]);
+      for (int i = 0; i < COUNT; i++) begin
+        bit address_ok;
+        bit data_ok;
+        fork
+          axi.address_write(NOISE_THR, address_ok);
+          axi.data_write(32'h0100 + 32'(i), 4'hF, data_ok);
+        join
+      end
+      for (int i = 0; i < COUNT; i++)
+        axi.write_response(write_resp[i], write_ok_flag[i]);
+      begin
+        repeat (delay) axi.sync();
+        core_fall();
+        core_release(4);
+      end
+    join
+    axi_lock = 0;
+
+    stage = 0;
+    for (int i = 0; i < COUNT; i++) begin
+      if (!read_ok[i]) begin
+        fail($sformatf("%s: read %0d got no answer", what, i));
+      end else if (read_resp[i] === SLVERR) begin
+        if (data[i] !== 0) fail($sformatf("%s: read %0d SLVERR with %h", what, i, data[i]));
+        if (stage == 2) fail($sformatf("%s: read %0d SLVERR after OKAY", what, i));
+        stage = 1;
+      end else if (read_resp[i] === OKAY && data[i] === read_values[i % 4]) begin
+        if (stage == 1) stage = 2;
+      end else begin
+        fail($sformatf("%s: read %0d answered %b %h, expected %h", what, i, read_resp[i],
+                       data[i], read_values[i % 4]));
+      end
+    end
+    if (stage != 2) fail($sformatf("%s: reads not OKAY, SLVERR, OKAY", what));
+
+    stage = 0;
+    last_okay = -1;
+    for (int i = 0; i < COUNT; i++) begin
+      if (!write_ok_flag[i]) begin
+        fail($sformatf("%s: write %0d got no answer", what, i));
+      end else if (write_resp[i] === SLVERR) begin
+        if (stage == 2) fail($sformatf("%s: write %0d SLVERR after OKAY", what, i));
+        stage = 1;
+        last_okay = -1;
+      end else if (write_resp[i] === OKAY) begin
+        if (stage == 1) stage = 2;
+        last_okay = i;
+      end else begin
+        fail($sformatf("%s: write %0d answered %b", what, i, write_resp[i]));
+      end
+    end
+    if (stage != 2) fail($sformatf("%s: writes not OKAY, SLVERR, OKAY", what));
+    read_value(NOISE_THR, value);
+    if (value !== (last_okay < 0 ? 32'h0 : 32'h0100 + 32'(last_okay)))
+      fail($sformatf("%s: NOISE_THR reads %h after the writes", what, value));
+  endtask
+
+  // axi_rst_n alone while the answer waits its `cycle`th cycle (1 to 3)
+  task automatic axi_cut_waiting(bit write, int cycle_number);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          ok;
+    bit          done = 0;
+    int unsigned marks;
+    int unsigned answers;
+    string       what = $sformatf("axi_rst_n in wait cycle %0d of a %s", cycle_number,
+                                  write ? "write" : "read");
+
+    write_ok(NOISE_THR, 32'h0111);
+    claim_axi();
+    marks = axi.aw_count + axi.ar_count;
+    fork
+      begin
+        if (write) axi.write(NOISE_THR, 32'h0ABC, 4'hF, resp, ok);
+        else       axi.read(CFD_FRAC, data, resp, ok);
+        done = 1;
+      end
+    join_none
+    while (axi.aw_count + axi.ar_count == marks) @(negedge clk);
+    repeat (2 + cycle_number) axi.sync();
+    answers = r_answers + b_answers;
+    axi_rst_n = 0;
+    while (!done) @(negedge clk);
+    if (ok) fail($sformatf("%s: answered %b", what, resp));
+    repeat (3) axi.sync();
+    readies_high_edge = 0;
+    axi_rst_n = 1;
+    release_edge = axi.edges;
+    repeat (12) axi.sync();
+    if (r_answers + b_answers != answers)
+      fail($sformatf("%s: an answer appeared after the reset", what));
+    if (after(readies_high_edge, release_edge) != AXI_READY_EDGES)
+      fail($sformatf("%s: readies rose %0d edges after release, expected %0d", what,
+                     after(readies_high_edge, release_edge), AXI_READY_EDGES));
+    axi_lock = 0;
+    expect_read(NOISE_THR, write ? 32'h0ABC : 32'h0111);
+
+    claim_axi();
+    readies_high_edge = 0;
+    axi_rst_n = 0;
+    repeat (3) axi.sync();
+    axi_rst_n = 1;
+    release_edge = axi.edges;
+    first_access(what, write, AXI_READY_EDGES);
+    axi_lock = 0;
+    write_ok(NOISE_THR, 32'h0);
+  endtask
+
+  // Both resets, `apart_ns` from rst_n to axi_rst_n, falling and rising
+  task automatic both_resets(real apart_ns, int ready_edges);
+    string what = $sformatf("both resets %0.1f ns apart", apart_ns);
+    claim_axi();
+    if (apart_ns >= 0) begin
+      rst_n = 0;
+      #(apart_ns);
+      axi_rst_n = 0;
+    end else begin
+      axi_rst_n = 0;
+      #(-apart_ns);
+      rst_n = 0;
+    end
+    enable_off = 1;
+    loaded_set = -1;
+    repeat (5) axi.sync();
+    readies_high_edge = 0;
+    release_edge = axi.edges;
+    if (apart_ns >= 0) begin
+      rst_n = 1;
+      #(apart_ns);
+      axi_rst_n = 1;
+    end else begin
+      axi_rst_n = 1;
+      #(-apart_ns);
+      rst_n = 1;
+    end
+    first_access(what, 0, ready_edges);
+    axi_lock = 0;
+  endtask
+
+  task automatic edge_reset_part();
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          ok;
+    int unsigned taken;
+
+    axi.random_ready = 0;
+    sink_mode = SINK_RANDOM;
+
+    // Normal latency from a clean core reset
+    claim_axi();
+    core_fall();
+    core_release(6);
+    first_access("clean core reset", 0, CORE_READY_EDGES);
+    axi_lock = 0;
+
+    // rst_n at each phase of a read and a write
+    for (int phase = 0; phase < 5; phase++) begin
+      cut_by_phase(0, phase);
+      cut_by_phase(1, phase);
+    end
+    cut_pending(0);
+    cut_pending(1);
+    for (int offset = 0; offset < 3; offset++) begin
+      offered_in_reset(0, offset);
+      offered_in_reset(1, offset);
+    end
+    half_held(1);
+    half_held(0);
+
+    // Short pulses
+    pulse_write(0.0, 1.0, 0, 1);
+    pulse_write(0.0, 0.3, 0, 1);
+    for (int offset = 0; offset < 14; offset++) begin
+      pulse_write(real'(offset), 0.5, 0, 0);
+      pulse_write(real'(offset), 2.5, 0, 0);
+      pulse_write(real'(offset), 2.5, 1, 0);
+    end
+    for (int cycles = 1; cycles < 6; cycles++) begin
+      pulse_write(0.0, cycles * period_ns, 0, 0);
+      pulse_write(0.0, cycles * period_ns, 1, 0);
+    end
+
+    for (int delay = 1; delay < 8; delay++)
+      back_to_back(delay);
+
+    for (int cycle_number = 1; cycle_number <= 3; cycle_number++) begin
+      axi_cut_waiting(0, cycle_number);
+      axi_cut_waiting(1, cycle_number);
+    end
+
+    both_resets(0.0, 5);
+    both_resets(3.0, 5);
+    both_resets(-3.0, 5);
+
+    if (pulses_left_out != 0)
+      $display("resets: %0d rst_n pulses under %0.3f ns left out", pulses_left_out, min_pulse_ns);
+
+    axi.random_ready = 1;
+  endtask
+
   task automatic test_resets();
     read_case("resets");
     axi_reset_part();
     core_reset_part();
+    edge_reset_part();
   endtask
 
   task automatic test_backpressure();
--- a/tb/stx_tb_axi.sv
+++ b/tb/stx_tb_axi.sv
@@ -44,6 +44,7 @@
   int unsigned aborts = 0;
   int unsigned errors = 0;
   int unsigned edges = 0;
+  int unsigned core_reset_edges = 0;
 
   logic        b_held = 0, r_held = 0;
   logic [1:0]  b_held_resp = 0, r_held_resp = 0;
@@ -72,6 +73,7 @@
 
   always @(posedge axi_clk) begin
     edges++;
+    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
     aw_fire = s_axi_awvalid && s_axi_awready;
     w_fire  = s_axi_wvalid && s_axi_wready;
     ar_fire = s_axi_arvalid && s_axi_arready;
@@ -93,7 +95,9 @@
         b_held   = 0;
         r_held   = 0;
       end else begin
-        if (!rst_n && (s_axi_awready || s_axi_wready || s_axi_arready))
+        // The readies fall at the second axi_clk edge of a core reset, and
+        // this edge sees the values that edge left.
+        if (core_reset_edges >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready))
           fail("a ready is high during the core reset");
 
         // responses stay put until taken
--- a/tb/unit/stx_regs_tb.sv
+++ b/tb/unit/stx_regs_tb.sv
@@ -70,6 +70,7 @@
   logic             rst_axi_n;
   logic             clk_ready;
   logic             clk_ready_sync;
+  logic             core_ready;
   logic             axi_rst_sync_n;
 
   logic             s_axi_awvalid;
@@ -159,6 +160,7 @@
     .axi_clk        (axi_clk),
     .axi_rst_n      (rst_axi_n),
     .clk_ready_sync (clk_ready_sync),
+    .core_ready     (core_ready),
     .s_axi_awvalid  (s_axi_awvalid),
     .s_axi_awready  (s_axi_awready),
     .s_axi_awaddr   (s_axi_awaddr),
@@ -201,6 +203,7 @@
     .ack_error       (ack_error),
     .ack_rdata       (ack_rdata),
     .clk_ready       (clk_ready),
+    .core_ready      (core_ready),
     .cfg_enable      (cfg_enable),
     .cfg_noise_thr   (cfg_noise_thr),
     .cfg_amp_thr     (cfg_amp_thr),
@@ -573,17 +576,31 @@
     end
   end
 
-  // no transfer is accepted while the registers are in reset
-  always @(posedge axi_clk) begin
-    if ((!rst_n || !clk_ready_sync) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
-      fail("ready high while the clk domain is in reset");
+  // No transfer is accepted while the registers are in reset. The readies
+  // follow clk_ready_sync through two axi_clk stages, modelled here.
+  logic core_stage1 = 1'b0;
+  logic core_stage2 = 1'b0;
+
+  always @(posedge axi_clk or negedge rst_axi_n) begin
+    if (!rst_axi_n) begin
+      core_stage1 = 1'b0;
+      core_stage2 = 1'b0;
+    end else begin
+      if (!core_stage2 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
+        fail("ready high while the clk domain is in reset");
+      end
+      if (core_ready !== core_stage2) begin
+        fail("core_ready is not clk_ready_sync two axi_clk edges later");
+      end
+      core_stage2 = core_stage1;
+      core_stage1 = clk_ready_sync;
     end
   end
 
   always @(negedge rst_n) begin
     #0.001;
-    if (s_axi_awready || s_axi_wready || s_axi_arready) begin
-      fail("ready still high 1 ps after rst_n fell");
+    if (clk_ready_sync) begin
+      fail("clk_ready_sync still high 1 ps after rst_n fell");
     end
   end
 
@@ -780,9 +797,12 @@
     end
   endtask
 
+  // core_ready shows a clk reset two axi_clk edges late, and a request
+  // offered before then is held and refused, so those edges pass first.
   task automatic wait_link_up();
     int cycles = 0;
-    while (!clk_ready_sync || !rst_axi_n) begin
+    axi_cycles(2);
+    while (!core_ready || !rst_axi_n) begin
       axi_cycles(1);
       cycles++;
       if (cycles > 100) begin
@@ -1141,9 +1161,12 @@
       fail("a request cut by a clk reset was run after the release");
     end
 
-    // write data before its address, both during the reset
-    accepted_before = aw_count + w_count;
+    // Write data before its address, both during the reset. The readies
+    // stay up for two axi_clk edges after rst_n falls, so the write is
+    // offered once they are down.
     rst_n = 1'b0;
+    axi_cycles(2);
+    accepted_before = aw_count + w_count;
     fork
       write_timed(A_AMP_THR, 32'h0321, 4'hF, 6, 1, 0, resp);
       begin
