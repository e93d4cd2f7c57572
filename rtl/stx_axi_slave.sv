// ============================================================================
// stx_axi_slave.sv  AXI4-Lite front end in the axi_clk domain
// ============================================================================

module stx_axi_slave (
  input  logic                                      axi_clk,
  input  logic                                      axi_rst_n,
  input  logic                                      clk_ready_sync,
  input  logic                                      core_hold,
  input  logic                                      busy_s,
  output logic                                      core_ready,
  output logic                                      axi_busy,

  // AXI4-Lite slave
  input  logic                                      s_axi_awvalid,
  output logic                                      s_axi_awready,
  input  logic [15:0]                               s_axi_awaddr,
  input  logic [2:0]                                s_axi_awprot,
  input  logic                                      s_axi_wvalid,
  output logic                                      s_axi_wready,
  input  logic [31:0]                               s_axi_wdata,
  input  logic [3:0]                                s_axi_wstrb,
  output logic                                      s_axi_bvalid,
  input  logic                                      s_axi_bready,
  output logic [1:0]                                s_axi_bresp,
  input  logic                                      s_axi_arvalid,
  output logic                                      s_axi_arready,
  input  logic [15:0]                               s_axi_araddr,
  input  logic [2:0]                                s_axi_arprot,
  output logic                                      s_axi_rvalid,
  input  logic                                      s_axi_rready,
  output logic [31:0]                               s_axi_rdata,
  output logic [1:0]                                s_axi_rresp,

  // request hand-off to the registers
  output logic                                      req,
  output logic                                      req_write,
  output logic [15:0]                               req_addr,
  output logic [31:0]                               req_wdata,
  output logic [3:0]                                req_wstrb,
  input  logic                                      ack,
  input  logic                                      ack_error,
  input  logic [31:0]                               ack_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Channel buffers
  // ==========================================================================

  logic        aw_full;
  logic [15:0] aw_addr;
  logic        aw_ready;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        w_ready;
  logic        ar_full;
  logic [15:0] ar_addr;
  logic        ar_ready;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        read_issue;
  logic        write_issue;
  logic        can_issue;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        write_waiting;
  logic        write_turn;
  logic        write_first;

  // ==========================================================================
  // Core reset state
  // ==========================================================================

  // clk_ready_sync falls asynchronously with the register reset, so it
  // passes two more axi_clk stages before any register of the front end
  // reads it.
  stx_sync u_core_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .data_in  (clk_ready_sync),
    .data_out (core_ready)
  );

  // core_hold rises asynchronously with rst_n
  logic core_run;
  logic link;

  stx_sync u_run_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .data_in  (!core_hold),
    .data_out (core_run)
  );

  // The registers are not reset while this is high: the port may open or a
  // request is with them.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_busy <= 1'b0;
    end else begin
      axi_busy <= core_run | req;
    end
  end

  // busy_s is axi_busy as the clk domain sees it, a clk register of
  // u_core_reset, which resets the registers only while it is low. The
  // readies open only once it is high, so that a rst_n fall at any time
  // finds the front end busy there and the registers wait until the port
  // has closed and no request is with them. clk and axi_clk come from one
  // source with aligned edges, so this is a timed path, like the hand-off.
  // busy_s falls only after core_run has fallen, and core_run rises again
  // only after the register reset that busy_s low lets through has been
  // requested on four clk edges, so busy_seen is low whenever core_run
  // rises.
  logic busy_seen;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= busy_s;
    end
  end

  assign link = core_run & core_ready & busy_seen;

  // ==========================================================================
  // Channel readies
  // ==========================================================================

  // The readies fall at the edge after core_run or core_ready, together with
  // the take logic, so the port and the front end always agree on a transfer.
  assign s_axi_awready = aw_ready & link;
  assign s_axi_wready  = w_ready & link;
  assign s_axi_arready = ar_ready & link;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // A transfer taken while the readies are still open after rst_n falls (at
  // A1 or A2) stays held here through the reset and is issued once the link
  // is back, like one taken after the reset.
  assign aw_full_next = aw_take | (aw_full & !write_issue);
  assign w_full_next  = w_take | (w_full & !write_issue);
  assign ar_full_next = ar_take | (ar_full & !read_issue);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_full  <= 1'b0;
      aw_ready <= 1'b0;
      w_full   <= 1'b0;
      w_ready  <= 1'b0;
      ar_full  <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_full  <= aw_full_next;
      aw_ready <= !aw_full_next;
      w_full   <= w_full_next;
      w_ready  <= !w_full_next;
      ar_full  <= ar_full_next;
      ar_ready <= !ar_full_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // ==========================================================================
  // Request issue
  // ==========================================================================

  // A new request waits until the last answer is taken and ack has fallen.
  // After an axi_clk reset ack can still be high from a request that the
  // registers are finishing, and this keeps that answer from being taken.
  assign can_issue     = !req & !ack & !s_axi_bvalid & !s_axi_rvalid & link;
  assign write_waiting = aw_full & w_full;

  // Read first, but a write that has waited through one read goes next.
  // write_turn counts only with both halves held, so that a stale turn can
  // never hold reads back.
  assign write_first = write_turn & aw_full & w_full;
  assign read_issue  = can_issue & ar_full & !write_first;
  assign write_issue = can_issue & (!ar_full | write_first) & write_waiting;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_turn <= 1'b0;
    end else if (write_issue) begin
      write_turn <= 1'b0;
    end else if (read_issue & write_waiting) begin
      write_turn <= 1'b1;
    end
  end

  // Hand-off registers are cleared synchronously so that an axi_clk reset
  // never moves them in the middle of a clk cycle.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      req       <= 1'b0;
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else if (read_issue) begin
      req       <= 1'b1;
      req_write <= 1'b0;
      req_addr  <= ar_addr;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else if (write_issue) begin
      req       <= 1'b1;
      req_write <= 1'b1;
      req_addr  <= aw_addr;
      req_wdata <= w_data;
      req_wstrb <= w_strb;
    end else if (req & (ack | !core_ready)) begin
      req       <= 1'b0;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  // The registers are never reset while a request is with them, so ack_rdata
  // is stable when ack is seen and the answer is presented at that edge. The
  // core_ready term answers SLVERR in test mode only, where the register
  // reset comes straight from the pin.
  logic       answer;
  logic [1:0] answer_resp;

  assign answer      = req & (ack | !core_ready);
  assign answer_resp = (ack_error | !core_ready) ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
    end else begin
      if (answer & !req_write) begin
        s_axi_rdata <= core_ready ? ack_rdata : '0;
      end

      if (answer & req_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= answer_resp;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (answer & !req_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= answer_resp;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  logic unused_prot;
  assign unused_prot = ^{s_axi_awprot, s_axi_arprot};

endmodule
