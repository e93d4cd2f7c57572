// ============================================================================
// stx_regs_tb.sv  Unit testbench of the AXI front end and registers
// ============================================================================

`timescale 1ns/1ps

module stx_regs_tb;
  import stx_pkg::*;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] A_CTRL          = 16'h0000;
  localparam logic [15:0] A_STATUS        = 16'h0004;
  localparam logic [15:0] A_ID            = 16'h0008;
  localparam logic [15:0] A_NOISE_THR     = 16'h0010;
  localparam logic [15:0] A_AMP_THR       = 16'h0014;
  localparam logic [15:0] A_CFD_FRAC      = 16'h0018;
  localparam logic [15:0] A_CFD_OFFSET    = 16'h001C;
  localparam logic [15:0] A_CHI_THR       = 16'h0020;
  localparam logic [15:0] A_VELOCITY      = 16'h0024;
  localparam logic [15:0] A_RING_PERIOD   = 16'h0028;
  localparam logic [15:0] A_WINDOWS       = 16'h0040;
  localparam logic [15:0] A_NOISE_DROPS   = 16'h004C;
  localparam logic [15:0] A_FIT_FAILS     = 16'h0058;
  localparam logic [15:0] A_TEMPLATE      = 16'h1000;
  localparam logic [15:0] A_CALIBRATION   = 16'h4000;

  localparam int WATCHDOG_NS = 2_000_000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic axi_clk;
  real  half_period;

  // axi_clk toggles on every rising clk edge, so its rising edges are
  // aligned. While axi_clk_hold is set it stops low.
  bit axi_clk_hold = 1'b0;

  initial begin
    real period_ns;
    half_period = 6.667 / 2.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(half_period);
      clk     = 1'b1;
      if (axi_clk || !axi_clk_hold) begin
        axi_clk = !axi_clk;
      end
      #(half_period);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic             rst_n;
  logic             axi_rst_n;
  logic             test_mode;
  logic             rst_clk_n;
  logic             rst_dp_n;
  logic             core_hold;
  logic             hold_s;
  logic             axi_busy;
  logic             busy_s;
  logic             rst_axi_n;
  logic             clk_ready;
  logic             clk_ready_sync;
  logic             core_ready;
  logic             axi_rst_sync_n;

  logic             s_axi_awvalid;
  logic             s_axi_awready;
  logic [15:0]      s_axi_awaddr;
  logic [2:0]       s_axi_awprot;
  logic             s_axi_wvalid;
  logic             s_axi_wready;
  logic [31:0]      s_axi_wdata;
  logic [3:0]       s_axi_wstrb;
  logic             s_axi_bvalid;
  logic             s_axi_bready;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_arvalid;
  logic             s_axi_arready;
  logic [15:0]      s_axi_araddr;
  logic [2:0]       s_axi_arprot;
  logic             s_axi_rvalid;
  logic             s_axi_rready;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;

  logic             req;
  logic             req_write;
  logic [15:0]      req_addr;
  logic [31:0]      req_wdata;
  logic [3:0]       req_wstrb;
  logic             ack;
  logic             ack_error;
  logic [31:0]      ack_rdata;

  logic             cfg_enable;
  logic [12:0]      cfg_noise_thr;
  logic [12:0]      cfg_amp_thr;
  logic [7:0]       cfg_cfd_frac;
  logic [15:0]      cfg_cfd_offset;
  logic [31:0]      cfg_chi_thr;
  logic [14:0]      cfg_velocity;
  logic [19:0]      cfg_ring_period;
  logic             cal_wr_en;
  logic [7:0]       cal_wr_cell;
  logic [2:0]       cal_wr_chan;
  logic [31:0]      cal_wr_data;
  logic             tpl_wr_en;
  logic [7:0]       tpl_wr_addr;
  logic [31:0]      tpl_wr_data;

  logic             dp_idle;
  logic             ev_window;
  logic             ev_frame_error;
  logic             ev_short_window;
  logic [3:0]       ev_noise_drop;
  logic             ev_pulse;
  logic             ev_result;
  logic [LANES-1:0] ev_fit_fail;
  logic [LANES-1:0] ev_chi_flag;

  // rst_clk_n is the register reset
  stx_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .axi_busy   (axi_busy),
    .busy_s     (busy_s),
    .rst_dp_n   (rst_dp_n),
    .rst_regs_n (rst_clk_n),
    .core_hold  (core_hold),
    .hold_s     (hold_s)
  );

  stx_reset_sync u_rst_sync_axi (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_axi_n)
  );

  stx_reset_sync u_ready_sync (
    .clk       (axi_clk),
    .rst_in_n  (clk_ready),
    .test_mode (test_mode),
    .rst_out_n (clk_ready_sync)
  );

  stx_reset_sync u_axi_state_sync (
    .clk       (clk),
    .rst_in_n  (rst_axi_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  stx_axi_slave u_axi (
    .axi_clk        (axi_clk),
    .axi_rst_n      (rst_axi_n),
    .clk_ready_sync (clk_ready_sync),
    .core_hold      (core_hold),
    .busy_s         (busy_s),
    .core_ready     (core_ready),
    .axi_busy       (axi_busy),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata)
  );

  stx_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .axi_rst_sync_n  (axi_rst_sync_n),
    .hold_s          (hold_s),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .clk_ready       (clk_ready),
    .core_ready      (core_ready),
    .cfg_enable      (cfg_enable),
    .cfg_noise_thr   (cfg_noise_thr),
    .cfg_amp_thr     (cfg_amp_thr),
    .cfg_cfd_frac    (cfg_cfd_frac),
    .cfg_cfd_offset  (cfg_cfd_offset),
    .cfg_chi_thr     (cfg_chi_thr),
    .cfg_velocity    (cfg_velocity),
    .cfg_ring_period (cfg_ring_period),
    .cal_wr_en       (cal_wr_en),
    .cal_wr_cell     (cal_wr_cell),
    .cal_wr_chan     (cal_wr_chan),
    .cal_wr_data     (cal_wr_data),
    .tpl_wr_en       (tpl_wr_en),
    .tpl_wr_addr     (tpl_wr_addr),
    .tpl_wr_data     (tpl_wr_data),
    .dp_idle         (dp_idle),
    .ev_window       (ev_window),
    .ev_frame_error  (ev_frame_error),
    .ev_short_window (ev_short_window),
    .ev_noise_drop   (ev_noise_drop),
    .ev_pulse        (ev_pulse),
    .ev_result       (ev_result),
    .ev_fit_fail     (ev_fit_fail),
    .ev_chi_flag     (ev_chi_flag)
  );

  // ==========================================================================
  // Failure count
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, text);
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic        m_enable;
  logic [31:0] m_config [11];
  logic [31:0] m_counter [8];
  logic [31:0] m_counter_before [8];
  int          events_before [8];

  function automatic logic [31:0] config_reset(input int word);
    case (word)
      6:       return 32'h0000_0080;
      8:       return 32'hFFFF_FFFF;
      9:       return 32'h0000_0100;
      10:      return 32'h0001_0000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int word);
    case (word)
      4, 5:    return 32'h0000_1FFF;
      6:       return 32'h0000_00FF;
      7:       return 32'h0000_FFFF;
      8:       return 32'hFFFF_FFFF;
      9:       return 32'h0000_7FFF;
      10:      return 32'h000F_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] with_strobes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  function automatic bit is_config(input logic [15:0] addr);
    return addr[15:8] == 0 && addr[7:2] >= 4 && addr[7:2] <= 10;
  endfunction

  function automatic bit is_counter(input logic [15:0] addr);
    return addr[15:8] == 0 && addr[7:2] >= 16 && addr[7:2] <= 23;
  endfunction

  function automatic bit is_memory(input logic [15:0] addr);
    return (addr >= 16'h1000 && addr <= 16'h13FF) || (addr >= 16'h4000 && addr <= 16'h5FFF);
  endfunction

  function automatic bit expect_error(
    input logic [15:0] addr,
    input bit          write,
    input logic [3:0]  strobe,
    input bit          idle
  );
    bit open;
    open = !m_enable && idle;
    if (addr[15:8] == 0) begin
      if (addr[7:2] == 0 || is_counter(addr)) begin
        return 1'b0;
      end
      if (addr[7:2] == 1 || addr[7:2] == 2) begin
        return write;
      end
      if (is_config(addr)) begin
        return write && !open;
      end
      return 1'b1;
    end
    if (is_memory(addr)) begin
      return !write || !open || strobe != 4'hF;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] expect_read(input logic [15:0] addr, input bit idle);
    if (addr[15:8] != 0) begin
      return 32'd0;
    end
    if (addr[7:2] == 0) begin
      return {31'd0, m_enable};
    end
    if (addr[7:2] == 1) begin
      return {30'd0, m_enable, !idle};
    end
    if (addr[7:2] == 2) begin
      return 32'h5354_0000 + LANES;
    end
    if (is_config(addr)) begin
      return m_config[addr[7:2]];
    end
    if (is_counter(addr)) begin
      return m_counter_before[addr[4:2]];
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input int step);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(step);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic int lanes_set(input logic [LANES-1:0] flags);
    int total = 0;
    for (int k = 0; k < LANES; k++) begin
      total += int'(flags[k]);
    end
    return total;
  endfunction

  task automatic model_reset();
    m_enable = 1'b0;
    for (int i = 0; i < 11; i++) begin
      m_config[i] = config_reset(i);
    end
    for (int i = 0; i < 8; i++) begin
      m_counter[i]        = '0;
      m_counter_before[i] = '0;
      events_before[i]    = 0;
    end
  endtask

  // ==========================================================================
  // Register access check, clk domain
  // ==========================================================================

  // Every access that stx_regs executes is checked here against the model,
  // one edge after it: ack rises on the edge that ends the access cycle, and
  // the counters' increments of that cycle are replayed around it. The
  // request is taken as it stood in the access cycle, because an axi_clk
  // reset can clear it on the same edge as ack rises.
  typedef struct packed {
    bit          template_bus;
    logic [10:0] index;
    logic [31:0] data;
  } bus_write_t;

  bus_write_t  bus_expected [$];
  logic        ack_before;
  logic        write_before;
  logic [15:0] addr_before;
  logic [31:0] wdata_before;
  logic [3:0]  wstrb_before;
  logic        idle_before;
  logic        hold_before;
  int          refused_accesses;
  int          executed_accesses;
  int          counter_write_races;
  int          counter_read_races;

  always @(posedge clk or negedge rst_clk_n) begin
    bit  error_expected;
    bit  step_now;
    if (!rst_clk_n) begin
      model_reset();
      ack_before = 1'b0;
      idle_before = 1'b1;
      hold_before = 1'b0;
      if (bus_expected.size() != 0) begin
        bus_expected.delete();
      end
    end else begin
      if (ack && !ack_before) begin
        executed_accesses++;
        error_expected = expect_error(addr_before, write_before, wstrb_before, idle_before)
                         || hold_before;
        if (hold_before) begin
          refused_accesses++;
          if (ack_rdata !== 32'h0) begin
            fail($sformatf("access refused in a core reset returned 0x%08h", ack_rdata));
          end
        end
        if (ack_error !== error_expected) begin
          fail($sformatf("access %s 0x%04h answered error %0b, expected %0b",
                         write_before ? "write" : "read", addr_before, ack_error, error_expected));
        end
        step_now = 1'b0;
        if (is_counter(addr_before)) begin
          step_now = m_counter[addr_before[4:2]] != m_counter_before[addr_before[4:2]];
        end
        if (!write_before && !error_expected) begin
          if (ack_rdata !== expect_read(addr_before, idle_before)) begin
            fail($sformatf("read 0x%04h returned 0x%08h, expected 0x%08h",
                           addr_before, ack_rdata, expect_read(addr_before, idle_before)));
          end
          if (step_now) begin
            counter_read_races++;
          end
        end
        if (write_before && !error_expected) begin
          if (addr_before[7:2] == 0 && addr_before[15:8] == 0) begin
            if (wstrb_before[0]) begin
              m_enable = wdata_before[0];
            end
          end else if (is_config(addr_before)) begin
            m_config[addr_before[7:2]] = with_strobes(m_config[addr_before[7:2]], wdata_before, wstrb_before)
                                      & config_mask(addr_before[7:2]);
          end else if (is_counter(addr_before)) begin
            m_counter[addr_before[4:2]] = with_strobes(m_counter_before[addr_before[4:2]], wdata_before, wstrb_before);
            if (step_now) begin
              counter_write_races++;
            end
          end else if (is_memory(addr_before)) begin
            bus_expected.push_back('{template_bus: addr_before < 16'h2000,
                                     index: addr_before < 16'h2000 ? 11'(addr_before[9:2]) : addr_before[12:2],
                                     data: wdata_before});
          end
        end
      end
      ack_before = ack;

      // write buses, one word per executed write
      if (cal_wr_en || tpl_wr_en) begin
        if (cal_wr_en && tpl_wr_en) begin
          fail("both memory write buses active");
        end else if (bus_expected.size() == 0) begin
          fail("memory write without an accepted request");
        end else begin
          bus_write_t expected;
          expected = bus_expected.pop_front();
          if (tpl_wr_en && !(expected.template_bus && 11'(tpl_wr_addr) == expected.index
                             && tpl_wr_data == expected.data)) begin
            fail($sformatf("template write %0d 0x%08h, expected %0d 0x%08h",
                           tpl_wr_addr, tpl_wr_data, expected.index, expected.data));
          end
          if (cal_wr_en && !(!expected.template_bus && {cal_wr_cell, cal_wr_chan} == expected.index
                             && cal_wr_data == expected.data)) begin
            fail($sformatf("calibration write %0d.%0d 0x%08h, expected word %0d 0x%08h",
                           cal_wr_cell, cal_wr_chan, cal_wr_data, expected.index, expected.data));
          end
        end
      end else if (bus_expected.size() != 0) begin
        fail("accepted memory write missing on its bus");
        bus_expected.delete();
      end

      // counter increments of this edge, from the events of the edge before
      for (int i = 0; i < 8; i++) begin
        m_counter_before[i] = m_counter[i];
        m_counter[i]        = saturating_add(m_counter[i], events_before[i]);
      end
      events_before[0] = int'(ev_window);
      events_before[1] = int'(ev_frame_error);
      events_before[2] = int'(ev_short_window);
      events_before[3] = int'(ev_noise_drop);
      events_before[4] = int'(ev_pulse);
      events_before[5] = int'(ev_result);
      events_before[6] = lanes_set(ev_fit_fail);
      events_before[7] = lanes_set(ev_chi_flag);
      if (hold_s) begin
        events_before = '{default: 0};
      end
      hold_before  = hold_s;
      idle_before  = dp_idle;
      write_before = req_write;
      addr_before  = req_addr;
      wdata_before = req_wdata;
      wstrb_before = req_wstrb;
    end
  end

  // configuration outputs follow the model
  always @(negedge clk) begin
    if (rst_clk_n && !(ack && !ack_before)) begin
      if (cfg_enable !== m_enable
          || cfg_noise_thr !== m_config[4][12:0]
          || cfg_amp_thr !== m_config[5][12:0]
          || cfg_cfd_frac !== m_config[6][7:0]
          || cfg_cfd_offset !== m_config[7][15:0]
          || cfg_chi_thr !== m_config[8]
          || cfg_velocity !== m_config[9][14:0]
          || cfg_ring_period !== m_config[10][19:0]) begin
        fail("configuration outputs differ from the model");
      end
    end
  end

  // ==========================================================================
  // AXI checks, axi_clk domain
  // ==========================================================================

  int  aw_count;
  int  w_count;
  int  ar_count;
  int  b_count;
  int  r_count;
  bit  b_hold;
  bit  r_hold;
  logic [1:0]  b_held_resp;
  logic [1:0]  r_held_resp;
  logic [31:0] r_held_data;

  // handshakes, one response per request, responses held until taken
  always @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      aw_count = 0;
      w_count  = 0;
      ar_count = 0;
      b_count  = 0;
      r_count  = 0;
      b_hold   = 1'b0;
      r_hold   = 1'b0;
    end else begin
      if (b_hold && !(s_axi_bvalid && s_axi_bresp == b_held_resp)) begin
        fail("write response changed before it was taken");
      end
      if (r_hold && !(s_axi_rvalid && s_axi_rresp == r_held_resp && s_axi_rdata == r_held_data)) begin
        fail("read response changed before it was taken");
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_count++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_count++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_count++;
      end
      if (s_axi_bvalid && b_count >= aw_count - int'(s_axi_awvalid && s_axi_awready)) begin
        fail("write response without a write address");
      end
      if (s_axi_bvalid && b_count >= w_count - int'(s_axi_wvalid && s_axi_wready)) begin
        fail("write response without write data");
      end
      if (s_axi_rvalid && r_count >= ar_count - int'(s_axi_arvalid && s_axi_arready)) begin
        fail("read response without a read address");
      end
      if (s_axi_bvalid && s_axi_bready) begin
        b_count++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_count++;
      end
      b_hold      = s_axi_bvalid && !s_axi_bready;
      b_held_resp = s_axi_bresp;
      r_hold      = s_axi_rvalid && !s_axi_rready;
      r_held_resp = s_axi_rresp;
      r_held_data = s_axi_rdata;
    end
  end

  // No transfer is accepted while the registers are in reset. The readies
  // follow clk_ready_sync through two axi_clk stages, modelled here.
  logic core_stage1 = 1'b0;
  logic core_stage2 = 1'b0;

  always @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      core_stage1 = 1'b0;
      core_stage2 = 1'b0;
    end else begin
      if (!core_stage2 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("ready high while the clk domain is in reset");
      end
      if (core_ready !== core_stage2) begin
        fail("core_ready is not clk_ready_sync two axi_clk edges later");
      end
      core_stage2 = core_stage1;
      core_stage1 = clk_ready_sync;
    end
  end

  always @(negedge rst_clk_n) begin
    #0.001;
    if (clk_ready_sync) begin
      fail("clk_ready_sync still high 1 ps after the register reset");
    end
  end

  // no transfer accepted into registers in reset
  always @(posedge axi_clk) begin
    if (rst_axi_n && rst_clk_n !== 1'b1 && ((s_axi_awvalid && s_axi_awready)
        || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))) begin
      fail("transfer accepted while the registers are in reset");
    end
  end

  // one request at a time, raised only after the last answer fell, with
  // its payload held until it falls
  logic        req_before;
  logic [52:0] payload_before;
  always @(posedge clk) begin
    if (req && !req_before && ack) begin
      fail("request raised while ack still high");
    end
    if (req && req_before && {req_write, req_addr, req_wdata, req_wstrb} != payload_before) begin
      fail("request payload changed while req was high");
    end
    req_before     = req;
    payload_before = {req_write, req_addr, req_wdata, req_wstrb};
  end

  // ==========================================================================
  // Event and status drive
  // ==========================================================================

  int events_mode = 0;

  // Modes 1 (every event in every cycle) and 2 (random) drive the events
  // 2 ns after the edge, so a test that changes the mode 1 ns after the
  // edge takes effect in the same cycle. Mode 0 leaves them to the test.
  always @(posedge clk) begin
    #2;
    if (events_mode == 1) begin
      ev_window       = 1'b1;
      ev_frame_error  = 1'b1;
      ev_short_window = 1'b1;
      ev_noise_drop   = 4'd8;
      ev_pulse        = 1'b1;
      ev_result       = 1'b1;
      ev_fit_fail     = '1;
      ev_chi_flag     = LANES'(1);
    end else if (events_mode == 2) begin
      ev_window       = 1'($urandom_range(0, 1));
      ev_frame_error  = 1'($urandom_range(0, 1));
      ev_short_window = 1'($urandom_range(0, 1));
      ev_noise_drop   = 4'($urandom_range(0, 8));
      ev_pulse        = 1'($urandom_range(0, 1));
      ev_result       = 1'($urandom_range(0, 1));
      ev_fit_fail     = LANES'($urandom);
      ev_chi_flag     = LANES'($urandom);
    end
  end

  task automatic events_stop();
    events_mode     = 0;
    ev_window       = 1'b0;
    ev_frame_error  = 1'b0;
    ev_short_window = 1'b0;
    ev_noise_drop   = 4'd0;
    ev_pulse        = 1'b0;
    ev_result       = 1'b0;
    ev_fit_fail     = '0;
    ev_chi_flag     = '0;
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  bit axi_abort = 1'b0;

  task automatic axi_cycles(input int cycles);
    repeat (cycles) @(posedge axi_clk);
    #1;
  endtask

  task automatic clk_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Handshakes are judged on the values held just before the edge, which is
  // what a process waking on the edge reads.
  task automatic send_address_write(input logic [15:0] addr, input int delay);
    axi_cycles(delay);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_awprot  = 3'($urandom);
    do begin
      @(posedge axi_clk);
    end while (!s_axi_awready && !axi_abort);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 16'($urandom);
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    axi_cycles(delay);
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_wready && !axi_abort);
    #1;
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = $urandom;
  endtask

  task automatic send_address_read(input logic [15:0] addr, input int delay);
    axi_cycles(delay);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    s_axi_arprot  = 3'($urandom);
    do begin
      @(posedge axi_clk);
    end while (!s_axi_arready && !axi_abort);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 16'($urandom);
  endtask

  task automatic take_write_response(input int delay, output logic [1:0] resp);
    axi_cycles(delay);
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_bvalid && !axi_abort);
    resp = s_axi_bresp;
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic take_read_response(input int delay, output logic [1:0] resp, output logic [31:0] data);
    axi_cycles(delay);
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_rvalid && !axi_abort);
    resp = s_axi_rresp;
    data = s_axi_rdata;
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_timed(
    input  logic [15:0] addr,
    input  logic [31:0] data,
    input  logic [3:0]  strobe,
    input  int          aw_delay,
    input  int          w_delay,
    input  int          b_delay,
    output logic [1:0]  resp
  );
    fork
      send_address_write(addr, aw_delay);
      send_write_data(data, strobe, w_delay);
    join
    take_write_response(b_delay, resp);
  endtask

  task automatic read_timed(
    input  logic [15:0] addr,
    input  int          ar_delay,
    input  int          r_delay,
    output logic [1:0]  resp,
    output logic [31:0] data
  );
    send_address_read(addr, ar_delay);
    take_read_response(r_delay, resp, data);
  endtask

  task automatic write_expect(
    input logic [15:0] addr,
    input logic [31:0] data,
    input logic [3:0]  strobe,
    input logic [1:0]  expected
  );
    logic [1:0] resp;
    write_timed(addr, data, strobe, 0, 0, 0, resp);
    if (resp !== expected) begin
      fail($sformatf("write 0x%04h answered %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic read_expect(
    input logic [15:0] addr,
    input logic [31:0] value,
    input logic [1:0]  expected
  );
    logic [1:0]  resp;
    logic [31:0] data;
    read_timed(addr, 0, 0, resp, data);
    if (resp !== expected || (expected == OKAY && data !== value)) begin
      fail($sformatf("read 0x%04h gave %0d 0x%08h, expected %0d 0x%08h",
                     addr, resp, data, expected, value));
    end
  endtask

  // The port closes two axi_clk edges after rst_n falls, and a request
  // offered before then is held and refused, so those edges pass first.
  task automatic wait_link_up();
    int cycles = 0;
    axi_cycles(2);
    while (!core_ready || !u_axi.core_run || !rst_axi_n) begin
      axi_cycles(1);
      cycles++;
      if (cycles > 100) begin
        fail("front end did not come out of reset");
        break;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_clk_reset(input real offset_ns, input int cycles);
    #(offset_ns);
    rst_n = 1'b0;
    clk_cycles(cycles);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic check_reset_values();
    read_expect(A_CTRL,        32'h0,             OKAY);
    read_expect(A_STATUS,      {30'd0, 1'b0, !dp_idle}, OKAY);
    read_expect(A_ID,          32'h5354_0000 + LANES, OKAY);
    read_expect(A_NOISE_THR,   32'h0,             OKAY);
    read_expect(A_AMP_THR,     32'h0,             OKAY);
    read_expect(A_CFD_FRAC,    32'h80,            OKAY);
    read_expect(A_CFD_OFFSET,  32'h0,             OKAY);
    read_expect(A_CHI_THR,     32'hFFFF_FFFF,     OKAY);
    read_expect(A_VELOCITY,    32'h100,           OKAY);
    read_expect(A_RING_PERIOD, 32'h1_0000,        OKAY);
    for (int i = 0; i < 8; i++) begin
      read_expect(A_WINDOWS + 16'(4 * i), 32'h0, OKAY);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_map();
    logic [15:0] unmapped [] = '{16'h000C, 16'h002C, 16'h003C, 16'h0060, 16'h00FC,
                                16'h0100, 16'h0FFC, 16'h1400, 16'h2000, 16'h3FFC,
                                16'h6000, 16'h8000, 16'hFFFC};
    $display("%t test: address map and reset values", $realtime);
    check_reset_values();
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, SLVERR);
      write_expect(unmapped[i], 32'h1234_5678, 4'hF, SLVERR);
    end
    read_expect(A_TEMPLATE, 32'h0, SLVERR);
    read_expect(A_CALIBRATION + 16'h1FFC, 32'h0, SLVERR);
    write_expect(A_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(A_ID, 32'h0, 4'hF, SLVERR);
    read_expect(A_ID, 32'h5354_0000 + LANES, OKAY);

    // bits 1 and 0 of the address are ignored
    read_expect(A_ID + 16'd3, 32'h5354_0000 + LANES, OKAY);

    // byte strobes and unused bits
    write_expect(A_CHI_THR, 32'h1122_3344, 4'b0101, OKAY);
    read_expect(A_CHI_THR, 32'hFF22_FF44, OKAY);
    write_expect(A_CHI_THR, 32'hAABB_CCDD, 4'b1000, OKAY);
    read_expect(A_CHI_THR, 32'hAA22_FF44, OKAY);
    write_expect(A_NOISE_THR, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(A_NOISE_THR, 32'h1FFF, OKAY);
    write_expect(A_RING_PERIOD, 32'hFFFF_FFFF, 4'b0100, OKAY);
    read_expect(A_RING_PERIOD, 32'h000F_0000, OKAY);
    write_expect(A_CFD_OFFSET, 32'h0000_8001, 4'b0011, OKAY);
    read_expect(A_CFD_OFFSET, 32'h8001, OKAY);
    write_expect(A_CTRL, 32'h0000_0001, 4'b0000, OKAY);
    read_expect(A_CTRL, 32'h0, OKAY);
  endtask

  task automatic test_running();
    logic [15:0] guarded [] = '{A_NOISE_THR, A_AMP_THR, A_CFD_FRAC, A_CFD_OFFSET,
                                A_CHI_THR, A_VELOCITY, A_RING_PERIOD,
                                A_TEMPLATE + 16'h3FC, A_CALIBRATION + 16'h0124};
    logic [31:0] kept [7];
    $display("%t test: writes refused while running", $realtime);
    for (int i = 0; i < 7; i++) begin
      kept[i] = m_config[4 + i];
    end

    write_expect(A_CTRL, 32'h1, 4'h1, OKAY);
    read_expect(A_STATUS, 32'h2, OKAY);
    foreach (guarded[i]) begin
      write_expect(guarded[i], 32'h0BAD_0BAD, 4'hF, SLVERR);
    end
    write_expect(A_WINDOWS, 32'h55, 4'hF, OKAY);
    read_expect(A_WINDOWS, 32'h55, OKAY);

    // stopped but not yet idle
    write_expect(A_CTRL, 32'h0, 4'h1, OKAY);
    dp_idle = 1'b0;
    read_expect(A_STATUS, 32'h1, OKAY);
    foreach (guarded[i]) begin
      write_expect(guarded[i], 32'h0BAD_0BAD, 4'hF, SLVERR);
    end
    for (int i = 0; i < 7; i++) begin
      read_expect(A_NOISE_THR + 16'(4 * i), kept[i], OKAY);
    end

    // enable and busy together
    write_expect(A_CTRL, 32'h1, 4'h1, OKAY);
    read_expect(A_STATUS, 32'h3, OKAY);
    write_expect(A_AMP_THR, 32'h0BAD, 4'hF, SLVERR);
    write_expect(A_CTRL, 32'h0, 4'h1, OKAY);
    dp_idle = 1'b1;
    read_expect(A_STATUS, 32'h0, OKAY);
    write_expect(A_AMP_THR, 32'h0123, 4'hF, OKAY);
    read_expect(A_AMP_THR, 32'h0123, OKAY);
  endtask

  task automatic test_memories();
    $display("%t test: memory write buses", $realtime);
    for (int g = 0; g < 256; g += 51) begin
      write_expect(A_TEMPLATE + 16'(4 * g), {16'(g), 16'hF00D}, 4'hF, OKAY);
    end
    for (int cell_index = 0; cell_index < 256; cell_index += 37) begin
      for (int chan = 0; chan < 8; chan += 3) begin
        write_expect(A_CALIBRATION + 16'(4 * (8 * cell_index + chan)), {12'(cell_index), 8'(chan), 12'hABC}, 4'hF, OKAY);
      end
    end
    write_expect(A_CALIBRATION + 16'h1FFC, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(A_TEMPLATE + 16'h3FC, 32'h7FFF_8000, 4'hF, OKAY);
    write_expect(A_TEMPLATE, 32'h1, 4'b0111, SLVERR);
    write_expect(A_CALIBRATION, 32'h1, 4'b1110, SLVERR);
    write_expect(A_CALIBRATION, 32'h1, 4'b0000, SLVERR);
    clk_cycles(4);
  endtask

  task automatic test_counters();
    $display("%t test: counters", $realtime);
    for (int i = 0; i < 8; i++) begin
      write_expect(A_WINDOWS + 16'(4 * i), 32'h0, 4'hF, OKAY);
    end

    // one of each event, and the lane vectors counted bit by bit
    @(posedge clk);
    #1;
    events_mode = 1;
    clk_cycles(3);
    events_stop();
    clk_cycles(2);
    read_expect(A_WINDOWS,          32'd3,            OKAY);
    read_expect(A_WINDOWS + 16'h4,  32'd3,            OKAY);
    read_expect(A_WINDOWS + 16'h8,  32'd3,            OKAY);
    read_expect(A_NOISE_DROPS,      32'd24,           OKAY);
    read_expect(A_WINDOWS + 16'h10, 32'd3,            OKAY);
    read_expect(A_WINDOWS + 16'h14, 32'd3,            OKAY);
    read_expect(A_FIT_FAILS,        32'(3 * LANES),   OKAY);
    read_expect(A_WINDOWS + 16'h1C, 32'd3,            OKAY);

    // saturation
    write_expect(A_WINDOWS, 32'hFFFF_FFFE, 4'hF, OKAY);
    @(posedge clk);
    #1;
    ev_window = 1'b1;
    @(posedge clk);
    #1;
    ev_window = 1'b0;
    @(posedge clk);
    #1;
    ev_window = 1'b1;
    @(posedge clk);
    #1;
    ev_window = 1'b0;
    read_expect(A_WINDOWS, 32'hFFFF_FFFF, OKAY);
    write_expect(A_NOISE_DROPS, 32'hFFFF_FFF9, 4'hF, OKAY);
    @(posedge clk);
    #1;
    ev_noise_drop = 4'd8;
    @(posedge clk);
    #1;
    ev_noise_drop = 4'd0;
    read_expect(A_NOISE_DROPS, 32'hFFFF_FFFF, OKAY);

    // byte write into a counter keeps the other bytes
    write_expect(A_WINDOWS, 32'h0000_0012, 4'b0001, OKAY);
    read_expect(A_WINDOWS, 32'hFFFF_FF12, OKAY);

    // reads and writes against an increment in every cycle; the access
    // check counts the races it saw
    for (int i = 0; i < 6; i++) begin
      write_expect(A_WINDOWS + 16'(4 * i), 32'h0, 4'hF, OKAY);
    end
    counter_read_races  = 0;
    counter_write_races = 0;
    @(posedge clk);
    #1;
    events_mode = 1;
    for (int i = 0; i < 6; i++) begin
      logic [1:0]  resp;
      logic [31:0] data;
      read_timed(A_WINDOWS + 16'(4 * i), 0, 0, resp, data);
      write_timed(A_WINDOWS + 16'(4 * i), 32'h100 * i, 4'hF, 0, 0, 0, resp);
    end
    @(posedge clk);
    #1;
    events_stop();
    clk_cycles(2);
    if (counter_read_races < 6 || counter_write_races < 6) begin
      fail($sformatf("counter races not reached: %0d reads, %0d writes",
                     counter_read_races, counter_write_races));
    end

    // the model followed every race; the bench reads the result back
    for (int i = 0; i < 6; i++) begin
      read_expect(A_WINDOWS + 16'(4 * i), m_counter[i], OKAY);
    end
  endtask

  task automatic test_order();
    logic [1:0]  b_resp;
    logic [1:0]  r_resp;
    logic [31:0] r_data;
    int          order [$];
    $display("%t test: channel order", $realtime);

    // address and data apart, both ways
    write_timed(A_CFD_FRAC, 32'h11, 4'hF, 0, 9, 0, b_resp);
    read_expect(A_CFD_FRAC, 32'h11, OKAY);
    write_timed(A_CFD_FRAC, 32'h22, 4'hF, 11, 0, 3, b_resp);
    read_expect(A_CFD_FRAC, 32'h22, OKAY);

    // a read and a complete write waiting together: the read goes first
    dp_idle = 1'b1;
    fork
      begin
        write_timed(A_CFD_FRAC, 32'h33, 4'hF, 0, 0, 0, b_resp);
        order.push_back(1);
      end
      begin
        read_timed(A_CFD_FRAC, 0, 0, r_resp, r_data);
        order.push_back(0);
      end
    join
    if (order[0] != 0 || r_data != 32'h22 || b_resp != OKAY) begin
      fail($sformatf("read did not go first: order %p, read 0x%08h", order, r_data));
    end
    read_expect(A_CFD_FRAC, 32'h33, OKAY);

    // responses held under back-pressure
    write_timed(A_CFD_FRAC, 32'h44, 4'hF, 0, 0, 17, b_resp);
    read_timed(A_CFD_FRAC, 0, 13, r_resp, r_data);
    if (r_data != 32'h44) begin
      fail("read after a held write response");
    end
  endtask

  // Several requests in flight on independent channels: write data runs
  // ahead of its addresses, and reads overlap the writes.
  task automatic test_pipelined();
    logic [15:0] write_addr [6] = '{A_NOISE_THR, A_AMP_THR, A_CFD_FRAC, A_CFD_OFFSET,
                                    A_VELOCITY, A_RING_PERIOD};
    logic [31:0] write_data [6] = '{32'h0101, 32'h0202, 32'h0303, 32'h0404, 32'h0505, 32'h0606};
    logic [15:0] read_addr [6]  = '{A_ID, A_CHI_THR, A_STATUS, A_ID, A_CTRL, A_CHI_THR};
    logic [31:0] read_data [6];
    $display("%t test: pipelined requests", $realtime);
    for (int i = 0; i < 6; i++) begin
      read_data[i] = expect_read(read_addr[i], dp_idle);
    end
    for (int round = 0; round < 3; round++) begin
      fork
        for (int i = 0; i < 6; i++) begin
          send_address_write(write_addr[i], round == 0 ? 9 : $urandom_range(0, 4));
        end
        for (int i = 0; i < 6; i++) begin
          send_write_data(write_data[i] + 32'(round << 8), 4'hF, round == 1 ? 9 : 0);
        end
        for (int i = 0; i < 6; i++) begin
          send_address_read(read_addr[i], $urandom_range(0, 2));
        end
        for (int i = 0; i < 6; i++) begin
          logic [1:0] resp;
          take_write_response($urandom_range(0, 3), resp);
          if (resp != OKAY) begin
            fail($sformatf("pipelined write %0d answered %0d", i, resp));
          end
        end
        for (int i = 0; i < 6; i++) begin
          logic [1:0]  resp;
          logic [31:0] data;
          take_read_response($urandom_range(0, 3), resp, data);
          if (resp != OKAY || data != read_data[i]) begin
            fail($sformatf("pipelined read %0d gave %0d 0x%08h", i, resp, data));
          end
        end
      join
      for (int i = 0; i < 6; i++) begin
        read_expect(write_addr[i], (write_data[i] + 32'(round << 8)) & config_mask(int'(write_addr[i][7:2])), OKAY);
      end
    end
  endtask

  task automatic test_clk_reset();
    logic [1:0]  resp;
    logic [31:0] data;
    int          accepted_before;
    int          outcome [3];
    $display("%t test: clk reset against requests", $realtime);

    // Outcomes: answered before the register reset, cut off with SLVERR, and
    // held in the front end and run after it. A request that reaches stx_regs
    // after hold_s has risen is refused, so the first two occur, never the
    // third.
    outcome = '{0, 0, 0};

    // between AR and R, over the whole request
    for (int delay = 0; delay < 14; delay++) begin
      write_expect(A_VELOCITY, 32'h1234, 4'hF, OKAY);
      fork
        read_timed(A_VELOCITY, 0, 0, resp, data);
        begin
          @(posedge axi_clk iff s_axi_arvalid && s_axi_arready);
          clk_cycles(delay);
          pulse_clk_reset(0.4 + 0.37 * delay, 2 + delay % 3);
        end
      join
      if (!(resp == SLVERR || (resp == OKAY && data == 32'h1234))) begin
        fail($sformatf("read cut by reset after %0d cycles gave %0d 0x%08h", delay, resp, data));
      end
      outcome[resp == SLVERR ? 1 : (data == 32'h1234 ? 0 : 2)]++;
      wait_link_up();
      read_expect(A_VELOCITY, 32'h100, OKAY);
    end

    // between AW/W and B
    for (int delay = 0; delay < 14; delay++) begin
      fork
        write_timed(A_NOISE_THR, 32'h0777, 4'hF, delay % 2, 0, 0, resp);
        begin
          @(posedge axi_clk iff s_axi_wvalid && s_axi_wready);
          clk_cycles(delay);
          pulse_clk_reset(1.1 + 0.29 * delay, 2);
        end
      join
      if (resp != SLVERR && resp != OKAY) begin
        fail("write cut by reset gave no valid response");
      end
      wait_link_up();
      // a cut write is never run after the release
      if (m_config[4] != 32'h0) begin
        fail($sformatf("write cut by reset left 0x%08h", m_config[4]));
      end
      outcome[resp == SLVERR ? 1 : (m_config[4] == 32'h0 ? 0 : 2)]++;
      read_expect(A_NOISE_THR, m_config[4], OKAY);
      write_expect(A_NOISE_THR, 32'h0, 4'hF, OKAY);
    end
    $display("clk reset outcomes, reads and writes: %0d before, %0d cut, %0d after",
             outcome[0], outcome[1], outcome[2]);
    if (outcome[0] + outcome[1] != 28 || outcome[0] == 0 || outcome[1] == 0) begin
      fail("clk reset loop missed an outcome");
    end
    if (outcome[2] != 0) begin
      fail("a request cut by a clk reset was run after the release");
    end

    // Write data before its address, both during the reset. The port
    // stays open for two axi_clk edges after rst_n falls, so the write is
    // offered once they are down.
    rst_n = 1'b0;
    axi_cycles(2);
    accepted_before = aw_count + w_count;
    fork
      write_timed(A_AMP_THR, 32'h0321, 4'hF, 6, 1, 0, resp);
      begin
        axi_cycles(12);
        if (aw_count + w_count != accepted_before) begin
          fail("transfer accepted during reset");
        end
        #2.2;
        rst_n = 1'b1;
      end
    join
    if (resp != OKAY) begin
      fail("write held over the reset was refused");
    end
    read_expect(A_AMP_THR, 32'h0321, OKAY);

    // an access in the first cycle after release, and a few later
    for (int delay = 0; delay < 4; delay++) begin
      @(posedge axi_clk);
      #0.7;
      rst_n = 1'b0;
      axi_cycles(3);
      rst_n = 1'b1;
      read_timed(A_CFD_FRAC, delay, 0, resp, data);
      if (resp != OKAY || data != 32'h80) begin
        fail($sformatf("read %0d cycles after release gave %0d 0x%08h", delay, resp, data));
      end
    end
  endtask

  // With the synchronizers bypassed a short rst_n pulse ends before the
  // front end can withdraw its request, so stx_regs leaves reset with req
  // still high and must not run it.
  task automatic test_stale_request();
    logic [1:0] resp;
    $display("%t test: stale request after a short clk reset", $realtime);
    test_mode = 1'b1;
    for (int offset = 0; offset < 4; offset++) begin
      fork
        write_timed(A_NOISE_THR, 32'h0555, 4'hF, 0, 0, 0, resp);
        begin
          @(posedge req);
          #(0.5 + 1.1 * offset);
          rst_n = 1'b0;
          #0.5;
          rst_n = 1'b1;
        end
      join
      if (resp != SLVERR) begin
        fail($sformatf("request cut by a short reset answered %0d", resp));
      end
      wait_link_up();
      read_expect(A_NOISE_THR, 32'h0, OKAY);
    end
    test_mode = 1'b0;
  endtask

  // An axi_clk reset while that clock is stopped leaves req high with the
  // front end in reset; stx_regs must not take it.
  task automatic test_axi_clock_stop();
    logic [1:0]  resp;
    logic [31:0] kept;
    int          executed;
    $display("%t test: axi_clk stopped in its reset", $realtime);
    kept = m_config[5];
    fork
      write_timed(A_AMP_THR, 32'h0AAA, 4'hF, 0, 0, 0, resp);
      begin
        @(posedge req);
        executed = executed_accesses;
        #0.5;
        axi_clk_hold = 1'b1;
        axi_rst_n    = 1'b0;
        axi_abort    = 1'b1;
        clk_cycles(20);
        if (executed_accesses != executed) begin
          fail("request taken while the AXI front end was in reset");
        end
        axi_clk_hold = 1'b0;
        axi_cycles(3);
        axi_rst_n = 1'b1;
      end
    join
    axi_abort = 1'b0;
    wait_link_up();
    read_expect(A_AMP_THR, kept, OKAY);
  endtask

  task automatic test_axi_reset();
    logic [1:0]  resp;
    logic [31:0] data;
    int          kept_old = 0;
    int          took_new = 0;
    $display("%t test: axi_clk reset against requests", $realtime);
    write_expect(A_WINDOWS + 16'h14, 32'hCAFE, 4'hF, OKAY);
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = m_config[7];
      new_value = 32'(16'h1000 + delay);
      fork
        write_timed(A_CFD_OFFSET, new_value, 4'hF, 0, 0, 0, resp);
        begin
          @(posedge axi_clk iff s_axi_wvalid && s_axi_wready);
          clk_cycles(delay);
          #(0.3 * delay + 0.5);
          axi_rst_n = 1'b0;
          axi_abort = 1'b1;
          #1;
          if (s_axi_bvalid || s_axi_rvalid) begin
            fail("response valid during axi_clk reset");
          end
          axi_cycles(2);
          axi_rst_n = 1'b1;
        end
      join
      axi_abort = 1'b0;
      wait_link_up();
      read_timed(A_CFD_OFFSET, 0, 0, resp, data);
      if (resp != OKAY || (data != old_value && data != new_value)) begin
        fail($sformatf("register 0x%08h after an axi_clk reset", data));
      end
      if (data == new_value) begin
        took_new++;
      end else begin
        kept_old++;
      end
    end
    $display("axi_clk reset outcomes: %0d completed, %0d dropped", took_new, kept_old);
    if (took_new == 0 || kept_old == 0) begin
      fail("axi_clk reset loop missed an outcome");
    end
    read_expect(A_WINDOWS + 16'h14, 32'hCAFE, OKAY);
    read_expect(A_CHI_THR, m_config[8], OKAY);
  endtask

  // A complete write waits with its turn set when axi_rst_n comes. After
  // release, a stream of reads must all be answered, and a read offered
  // with a complete write still goes first.
  task automatic test_turn_reset();
    logic [1:0]  resp;
    logic [31:0] data;
    int          waited;
    int          answered;
    int          order [$];
    $display("%t test: write turn over an axi_clk reset", $realtime);

    // turn set
    fork
      begin
        send_address_read(A_CFD_FRAC, 0);
        send_address_read(A_CFD_FRAC, 0);
      end
      begin
        take_read_response(0, resp, data);
        take_read_response(0, resp, data);
      end
      send_address_write(A_NOISE_THR, 1);
      send_write_data(32'h0123, 4'hF, 1);
      begin
        waited = 0;
        while (!(u_axi.write_turn && u_axi.aw_full && u_axi.w_full) && waited < 40) begin
          @(posedge axi_clk);
          waited++;
        end
        if (waited >= 40) begin
          fail("no complete write waited with its turn");
        end
        #0.5;
        axi_rst_n = 1'b0;
        axi_abort = 1'b1;
        axi_cycles(2);
        axi_rst_n = 1'b1;
      end
    join
    axi_abort = 1'b0;
    wait_link_up();

    // reads only
    answered = 0;
    for (int n = 0; n < 4; n++) begin
      fork
        send_address_read(A_CFD_FRAC, 0);
        begin
          s_axi_rready = 1'b1;
          waited = 0;
          do begin
            @(posedge axi_clk);
            waited++;
          end while (!s_axi_rvalid && waited < 40);
          if (s_axi_rvalid) begin
            answered++;
          end
          axi_abort = 1'b1;
          #1;
          s_axi_rready = 1'b0;
        end
      join
      axi_abort = 1'b0;
    end
    if (answered != 4) begin
      fail($sformatf("%0d of 4 reads answered after an axi_clk reset over a waiting write",
                     answered));
    end

    // read first again
    fork
      begin
        write_timed(A_AMP_THR, 32'h0042, 4'hF, 0, 0, 0, resp);
        order.push_back(1);
      end
      begin
        read_timed(A_AMP_THR, 0, 0, resp, data);
        order.push_back(0);
      end
    join
    if (order[0] != 0) begin
      fail("a write went ahead of a read after an axi_clk reset");
    end
    write_expect(A_AMP_THR, m_config[5], 4'hF, OKAY);
  endtask

  task automatic test_random(input int operations);
    logic [15:0] pool [] = '{A_CTRL, A_STATUS, A_ID, A_NOISE_THR, A_AMP_THR, A_CFD_FRAC,
                             A_CFD_OFFSET, A_CHI_THR, A_VELOCITY, A_RING_PERIOD,
                             A_WINDOWS, A_NOISE_DROPS, A_FIT_FAILS, 16'h0030,
                             A_TEMPLATE, A_CALIBRATION, 16'h2000};
    $display("%t test: random traffic", $realtime);
    events_mode = 2;
    for (int n = 0; n < operations; n++) begin
      logic [15:0] addr;
      logic [1:0]  resp;
      logic [31:0] data;
      bit          error_expected;
      logic [31:0] value;
      addr = pool[$urandom_range(0, pool.size() - 1)];
      if (addr == A_TEMPLATE) begin
        addr = addr + 16'($urandom_range(0, 255) * 4);
      end else if (addr == A_CALIBRATION) begin
        addr = addr + 16'($urandom_range(0, 2047) * 4);
      end
      addr[1:0] = 2'($urandom);
      if ($urandom_range(0, 7) == 0) begin
        dp_idle = !dp_idle;
      end
      if ($urandom_range(0, 1) == 0) begin
        logic [3:0] strobe;
        strobe = $urandom_range(0, 3) == 0 ? 4'($urandom) : 4'hF;
        value  = addr == A_CTRL ? 32'($urandom_range(0, 3) == 0) : $urandom;
        error_expected = expect_error(addr, 1'b1, strobe, dp_idle);
        write_timed(addr, value, strobe, $urandom_range(0, 3), $urandom_range(0, 3),
                    $urandom_range(0, 2), resp);
        if (resp != (error_expected ? SLVERR : OKAY)) begin
          fail($sformatf("random write 0x%04h answered %0d", addr, resp));
        end
      end else begin
        error_expected = expect_error(addr, 1'b0, 4'h0, dp_idle);
        value = expect_read(addr, dp_idle);
        read_timed(addr, $urandom_range(0, 3), $urandom_range(0, 2), resp, data);
        if (resp != (error_expected ? SLVERR : OKAY)
            || (!error_expected && !is_counter(addr) && data != value)) begin
          fail($sformatf("random read 0x%04h gave %0d 0x%08h", addr, resp, data));
        end
      end
    end
    @(posedge clk);
    #1;
    events_stop();
    write_expect(A_CTRL, 32'h0, 4'hF, OKAY);
    dp_idle = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;
    int operations;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    operations = 300;
    void'($value$plusargs("operations=%d", operations));

    test_mode     = 1'b0;
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    dp_idle       = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b0;
    events_stop();
    model_reset();

    // both resets together for nine clk periods
    #60.3;
    axi_rst_n = 1'b1;
    #7.1;
    rst_n = 1'b1;
    wait_link_up();

    test_map();
    test_running();
    test_memories();
    test_counters();
    test_order();
    test_pipelined();
    test_clk_reset();
    test_stale_request();
    test_axi_reset();
    test_turn_reset();
    test_axi_clock_stop();
    test_random(operations);

    // every request answered once
    axi_cycles(8);
    if (b_count != aw_count || b_count != w_count || r_count != ar_count) begin
      fail($sformatf("responses %0d B / %0d R for %0d AW, %0d W, %0d AR",
                     b_count, r_count, aw_count, w_count, ar_count));
    end
    if (executed_accesses == 0) begin
      fail("no access was checked");
    end

    $display("FIGURE accesses %0d", executed_accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
