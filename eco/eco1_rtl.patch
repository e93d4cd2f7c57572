--- a/rtl/stx_axi_slave.sv
+++ b/rtl/stx_axi_slave.sv
@@ -6,6 +6,7 @@
   input  logic                                      axi_clk,
   input  logic                                      axi_rst_n,
   input  logic                                      clk_ready_sync,
+  output logic                                      core_ready,
 
   // AXI4-Lite slave
   input  logic                                      s_axi_awvalid,
@@ -72,11 +73,31 @@
   logic        read_cancel;
   logic        write_cancel;
 
-  // The readies drop asynchronously with the clk-domain reset, so nothing
-  // is accepted while the registers are in reset.
-  assign s_axi_awready = aw_ready & clk_ready_sync;
-  assign s_axi_wready  = w_ready & clk_ready_sync;
-  assign s_axi_arready = ar_ready & clk_ready_sync;
+  // ==========================================================================
+  // Core reset state
+  // ==========================================================================
+
+  // clk_ready_sync falls asynchronously with the clk-domain reset, so it
+  // passes two more axi_clk stages before any register of the front end
+  // reads it.
+  stx_sync u_core_sync (
+    .clk      (axi_clk),
+    .rst_n    (axi_rst_n),
+    .data_in  (clk_ready_sync),
+    .data_out (core_ready)
+  );
+
+  // ==========================================================================
+  // Channel readies
+  // ==========================================================================
+
+  // The readies fall at the edge after core_ready, together with the take
+  // logic, so the port and the front end always agree on a transfer.
+  logic answer_waiting;
+
+  assign s_axi_awready = aw_ready & core_ready;
+  assign s_axi_wready  = w_ready & core_ready;
+  assign s_axi_arready = ar_ready & core_ready;
 
   assign aw_take = s_axi_awvalid & s_axi_awready;
   assign w_take  = s_axi_wvalid & s_axi_wready;
@@ -124,15 +145,16 @@
   // A new request waits until the last answer is taken and ack has fallen.
   // After an axi_clk reset ack can still be high from a request that the
   // registers are finishing, and this keeps that answer from being taken.
-  assign can_issue   = !req & !ack & !s_axi_bvalid & !s_axi_rvalid & clk_ready_sync;
+  assign can_issue   = !req & !ack & !s_axi_bvalid & !s_axi_rvalid & !answer_waiting & core_ready;
   assign read_issue  = can_issue & ar_full & !ar_cancel;
   assign write_issue = can_issue & !ar_full & aw_full & w_full & !aw_cancel & !w_cancel;
 
   // Cancelled requests
   // A request held here when the clk domain falls into reset is outstanding
   // too, so it is answered SLVERR and never passed on, even after release.
-  assign read_cancel  = ar_full & (ar_cancel | !clk_ready_sync) & !req & !s_axi_rvalid;
-  assign write_cancel = aw_full & w_full & (aw_cancel | w_cancel | !clk_ready_sync) & !req & !s_axi_bvalid & !read_cancel;
+  assign read_cancel  = ar_full & (ar_cancel | !core_ready) & !req & !s_axi_rvalid & !answer_waiting;
+  assign write_cancel = aw_full & w_full & (aw_cancel | w_cancel | !core_ready) & !req & !s_axi_bvalid &
+                        !answer_waiting & !read_cancel;
 
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
@@ -144,16 +166,16 @@
         aw_cancel <= 1'b0;
         w_cancel  <= 1'b0;
       end else begin
-        if (aw_full & !clk_ready_sync) begin
+        if (aw_full & !core_ready) begin
           aw_cancel <= 1'b1;
         end
-        if (w_full & !clk_ready_sync) begin
+        if (w_full & !core_ready) begin
           w_cancel <= 1'b1;
         end
       end
       if (read_cancel) begin
         ar_cancel <= 1'b0;
-      end else if (ar_full & !clk_ready_sync) begin
+      end else if (ar_full & !core_ready) begin
         ar_cancel <= 1'b1;
       end
     end
@@ -180,7 +202,7 @@
       req_addr  <= aw_addr;
       req_wdata <= w_data;
       req_wstrb <= w_strb;
-    end else if (req & (ack | !clk_ready_sync)) begin
+    end else if (req & (ack | !core_ready)) begin
       req       <= 1'b0;
     end
   end
@@ -189,23 +211,49 @@
   // Responses
   // ==========================================================================
 
+  // ack_rdata can be caught half cleared at the clk edge where the core's
+  // reset arrives, and core_ready shows that reset up to three edges later.
+  // Every answer therefore waits three cycles in the response registers,
+  // and turns into SLVERR with zero data if core_ready falls meanwhile.
   logic       answer;
+  logic [2:0] answer_wait;
+  logic       answer_write;
+  logic       answer_error;
+  logic       answer_ready;
   logic [1:0] answer_resp;
 
-  // A request cut off by a clk-domain reset is answered SLVERR, even where
-  // its ack arrives in the same cycle.
-  assign answer      = req & (ack | !clk_ready_sync);
-  assign answer_resp = (ack_error | !clk_ready_sync) ? RESP_SLVERR : RESP_OKAY;
+  assign answer         = req & (ack | !core_ready);
+  assign answer_waiting = |answer_wait;
+  assign answer_ready   = answer_wait[2];
+  assign answer_resp    = (answer_error | !core_ready) ? RESP_SLVERR : RESP_OKAY;
 
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
+      answer_wait  <= '0;
+      answer_write <= 1'b0;
+      answer_error <= 1'b0;
       s_axi_bvalid <= 1'b0;
       s_axi_bresp  <= RESP_OKAY;
       s_axi_rvalid <= 1'b0;
       s_axi_rresp  <= RESP_OKAY;
       s_axi_rdata  <= '0;
     end else begin
-      if (answer & req_write) begin
+      answer_wait <= {answer_wait[1:0], answer};
+
+      if (answer) begin
+        answer_write <= req_write;
+        answer_error <= ack_error | !core_ready;
+      end else if (answer_waiting & !core_ready) begin
+        answer_error <= 1'b1;
+      end
+
+      if (answer & !req_write) begin
+        s_axi_rdata <= core_ready ? ack_rdata : '0;
+      end else if ((answer_waiting & !answer_write & !core_ready) | read_cancel) begin
+        s_axi_rdata <= '0;
+      end
+
+      if (answer_ready & answer_write) begin
         s_axi_bvalid <= 1'b1;
         s_axi_bresp  <= answer_resp;
       end else if (write_cancel) begin
@@ -215,14 +263,12 @@
         s_axi_bvalid <= 1'b0;
       end
 
-      if (answer & !req_write) begin
+      if (answer_ready & !answer_write) begin
         s_axi_rvalid <= 1'b1;
         s_axi_rresp  <= answer_resp;
-        s_axi_rdata  <= clk_ready_sync ? ack_rdata : '0;
       end else if (read_cancel) begin
         s_axi_rvalid <= 1'b1;
         s_axi_rresp  <= RESP_SLVERR;
-        s_axi_rdata  <= '0;
       end else if (s_axi_rready) begin
         s_axi_rvalid <= 1'b0;
       end
--- a/rtl/stx_regs.sv
+++ b/rtl/stx_regs.sv
@@ -19,6 +19,7 @@
   output logic                                      ack_error,
   output logic [31:0]                               ack_rdata,
   output logic                                      clk_ready,
+  input  logic                                      core_ready,
 
   // configuration
   output logic                                      cfg_enable,
@@ -116,11 +117,14 @@
     end
   end
 
-  // a request left high from before the reset is never executed
+  // A request left high from before the reset is never executed. The
+  // front end must also have seen the reset (core_ready low), or a request
+  // that it issues after a short reset could be executed here and then
+  // answered SLVERR there.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clk_ready <= 1'b0;
-    end else if (!req) begin
+    end else if (!req & !core_ready) begin
       clk_ready <= 1'b1;
     end
   end
--- /dev/null
+++ b/rtl/stx_sync.sv
@@ -0,0 +1,27 @@
+// ============================================================================
+// stx_sync.sv  Two-stage synchronizer for a level
+// ============================================================================
+
+module stx_sync (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic data_in,
+  output logic data_out
+);
+
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= data_in;
+      stage2 <= stage1;
+    end
+  end
+
+  assign data_out = stage2;
+
+endmodule
--- a/rtl/stx_top.sv
+++ b/rtl/stx_top.sv
@@ -59,6 +59,7 @@
   logic rst_axi_n;
   logic clk_ready;
   logic clk_ready_sync;
+  logic core_ready;
   logic axi_rst_sync_n;
 
   stx_reset_sync u_rst_sync_clk (
@@ -108,6 +109,7 @@
     .axi_clk        (axi_clk),
     .axi_rst_n      (rst_axi_n),
     .clk_ready_sync (clk_ready_sync),
+    .core_ready     (core_ready),
     .s_axi_awvalid  (s_axi_awvalid),
     .s_axi_awready  (s_axi_awready),
     .s_axi_awaddr   (s_axi_awaddr),
@@ -181,6 +183,7 @@
     .ack_error       (ack_error),
     .ack_rdata       (ack_rdata),
     .clk_ready       (clk_ready),
+    .core_ready      (core_ready),
     .cfg_enable      (cfg_enable),
     .cfg_noise_thr   (cfg_noise_thr),
     .cfg_amp_thr     (cfg_amp_thr),
