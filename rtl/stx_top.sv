// ============================================================================
// stx_top.sv  Omegna-STX strip timing extractor top level
// ============================================================================

module stx_top
  import stx_pkg::*;
(
  // sample stream
  input  logic                                      smp_valid,
  output logic                                      smp_ready,
  input  logic                                      smp_first,
  input  logic [7:0]                                smp_cell,
  input  logic [15:0]                               smp_tag,
  input  logic [95:0]                               smp_data,

  // result stream
  output logic                                      res_valid,
  input  logic                                      res_ready,
  output logic                                      res_last,
  output logic [63:0]                               res_data,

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

  // clocks, resets and test
  input  logic                                      clk,
  input  logic                                      axi_clk,
  input  logic                                      rst_n,
  input  logic                                      axi_rst_n,
  input  logic                                      scan_en,
  input  logic                                      test_mode,
  input  logic [15:0]                               scan_in,
  output logic [15:0]                               scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_dp_n;
  logic rst_regs_n;
  logic rst_axi_n;
  logic core_hold;
  logic hold_s;
  logic axi_busy;
  logic busy_s;
  logic clk_ready;
  logic clk_ready_sync;
  logic core_ready;
  logic axi_rst_sync_n;

  // The datapath is reset at once. The registers and the memory write flops
  // wait until the AXI front end has closed and has no request with them.
  stx_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .axi_busy   (axi_busy),
    .busy_s     (busy_s),
    .rst_dp_n   (rst_dp_n),
    .rst_regs_n (rst_regs_n),
    .core_hold  (core_hold),
    .hold_s     (hold_s)
  );

  stx_reset_sync u_rst_sync_axi (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_axi_n)
  );

  // register reset state into axi_clk, cleared at once by the register reset
  stx_reset_sync u_ready_sync (
    .clk       (axi_clk),
    .rst_in_n  (clk_ready),
    .test_mode (test_mode),
    .rst_out_n (clk_ready_sync)
  );

  // axi_clk-domain reset state into clk
  stx_reset_sync u_axi_state_sync (
    .clk       (clk),
    .rst_in_n  (rst_axi_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  // ==========================================================================
  // AXI front end and registers
  // ==========================================================================

  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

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
  logic             ing_idle;
  logic             cfd_idle;
  logic             queue_idle;
  logic [LANES-1:0] lane_idle;
  logic             pair_idle;
  logic             ev_window;
  logic             ev_frame_error;
  logic             ev_short_window;
  logic [3:0]       ev_noise_drop;
  logic             ev_pulse;
  logic             ev_result;
  logic [LANES-1:0] ev_fit_fail;
  logic [LANES-1:0] ev_chi_flag;

  stx_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_regs_n),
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

  assign dp_idle = ing_idle & cfd_idle & queue_idle & (&lane_idle) & pair_idle;

  // ==========================================================================
  // Stream ports
  // ==========================================================================

  // The datapath reset comes two clk edges after rst_n, so the stream ports
  // are closed at once by hold. A cell or beat that the ingress or the
  // pairing unit counts as taken in between is lost in that reset.
  logic ing_smp_ready;
  logic pair_res_valid;

  assign smp_ready = ing_smp_ready & !core_hold;
  assign res_valid = pair_res_valid & !core_hold;

  // ==========================================================================
  // Region copies of configuration and write buses
  // ==========================================================================

  // Value copies carry no reset. They follow stx_regs on every edge, and
  // the units leave reset only after stx_regs has been reset, so they never
  // see a value from before the reset. The write enables are on the
  // register reset, so that a memory write that stx_regs has answered OKAY
  // still reaches its memory while the datapath is in reset.
  logic        ing_cfg_enable;
  logic [12:0] ing_cfg_noise_thr;
  logic [12:0] ing_cfg_amp_thr;
  logic [19:0] ing_cfg_ring_period;
  logic        ing_cal_wr_en;
  logic [7:0]  ing_cal_wr_cell;
  logic [2:0]  ing_cal_wr_chan;
  logic [31:0] ing_cal_wr_data;
  logic [7:0]  cfd_cfg_frac;
  logic [15:0] cfd_cfg_offset;
  logic [14:0] pair_cfg_velocity;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      ing_cfg_enable <= 1'b0;
    end else begin
      ing_cfg_enable <= cfg_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      ing_cal_wr_en <= 1'b0;
    end else begin
      ing_cal_wr_en <= cal_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    ing_cfg_noise_thr   <= cfg_noise_thr;
    ing_cfg_amp_thr     <= cfg_amp_thr;
    ing_cfg_ring_period <= cfg_ring_period;
    ing_cal_wr_cell     <= cal_wr_cell;
    ing_cal_wr_chan     <= cal_wr_chan;
    ing_cal_wr_data     <= cal_wr_data;
    cfd_cfg_frac        <= cfg_cfd_frac;
    cfd_cfg_offset      <= cfg_cfd_offset;
    pair_cfg_velocity   <= cfg_velocity;
  end

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic                                       drn_valid;
  logic                                       drn_done;
  logic [15:0]                                drn_tag;
  logic [7:0]                                 drn_first_cell;
  logic [CHANNELS-1:0]                        drn_keep;
  logic [CHANNELS-1:0]                        drn_amp_only;
  logic [CHANNELS*SAMPLE_W-1:0]               drn_peak;
  logic [CHANNELS*PULSE_SAMPLES*SAMPLE_W-1:0] drn_sample;
  logic [CHANNELS*PULSE_SAMPLES*TIME_W-1:0]   drn_time;

  stx_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_dp_n),
    .rst_regs_n      (rst_regs_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (ing_smp_ready),
    .smp_first       (smp_first),
    .smp_cell        (smp_cell),
    .smp_tag         (smp_tag),
    .smp_data        (smp_data),
    .cfg_enable      (ing_cfg_enable),
    .cfg_noise_thr   (ing_cfg_noise_thr),
    .cfg_amp_thr     (ing_cfg_amp_thr),
    .cfg_ring_period (ing_cfg_ring_period),
    .cal_wr_en       (ing_cal_wr_en),
    .cal_wr_cell     (ing_cal_wr_cell),
    .cal_wr_chan     (ing_cal_wr_chan),
    .cal_wr_data     (ing_cal_wr_data),
    .drn_valid       (drn_valid),
    .drn_done        (drn_done),
    .drn_tag         (drn_tag),
    .drn_first_cell  (drn_first_cell),
    .drn_keep        (drn_keep),
    .drn_amp_only    (drn_amp_only),
    .drn_peak        (drn_peak),
    .drn_sample      (drn_sample),
    .drn_time        (drn_time),
    .ing_idle        (ing_idle),
    .ev_window       (ev_window),
    .ev_frame_error  (ev_frame_error),
    .ev_short_window (ev_short_window),
    .ev_noise_drop   (ev_noise_drop)
  );

  // ==========================================================================
  // Constant-fraction unit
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

  stx_cfd u_cfd (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .cfg_cfd_frac   (cfd_cfg_frac),
    .cfg_cfd_offset (cfd_cfg_offset),
    .drn_valid      (drn_valid),
    .drn_done       (drn_done),
    .drn_tag        (drn_tag),
    .drn_first_cell (drn_first_cell),
    .drn_keep       (drn_keep),
    .drn_amp_only   (drn_amp_only),
    .drn_peak       (drn_peak),
    .drn_sample     (drn_sample),
    .drn_time       (drn_time),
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
    .cfd_idle       (cfd_idle)
  );

  // ==========================================================================
  // Pulse queue
  // ==========================================================================

  logic               rsv_valid;
  logic               rsv_ready;
  logic [ENTRY_W-1:0] rsv_entry;
  logic [15:0]        rsv_tag;
  logic [7:0]         rsv_first_cell;
  logic [1:0]         rsv_strip;
  logic               rsv_single;
  logic               rsv_end;

  logic [LANES-1:0]   fill_ready;
  logic [LANES-1:0]   fill_sel;
  logic               fill_valid;
  logic [2:0]         fill_index;
  logic [WORD_W-1:0]  fill_even;
  logic [WORD_W-1:0]  fill_odd;
  logic [15:0]        fill_start;
  logic [ENTRY_W-1:0] fill_entry;
  logic               fill_end;
  logic               fill_amp_only;
  logic               fill_no_cross;

  stx_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_dp_n),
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

  // ==========================================================================
  // Fit lanes
  // ==========================================================================

  logic [LANES-1:0]         done_valid;
  logic [LANES*ENTRY_W-1:0] done_entry;
  logic [LANES-1:0]         done_end;
  logic [LANES*16-1:0]      done_time;
  logic [LANES*AMP_W-1:0]   done_amp;
  logic [LANES-1:0]         done_failed;
  logic [LANES-1:0]         done_chi;
  logic [LANES-1:0]         done_amp_only;
  logic [LANES-1:0]         done_no_cross;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane

    logic        lane_tpl_wr_en;
    logic [7:0]  lane_tpl_wr_addr;
    logic [31:0] lane_tpl_wr_data;
    logic [31:0] lane_chi_thr;

    always_ff @(posedge clk or negedge rst_regs_n) begin
      if (!rst_regs_n) begin
        lane_tpl_wr_en <= 1'b0;
      end else begin
        lane_tpl_wr_en <= tpl_wr_en;
      end
    end

    always_ff @(posedge clk) begin
      lane_tpl_wr_addr <= tpl_wr_addr;
      lane_tpl_wr_data <= tpl_wr_data;
      lane_chi_thr     <= cfg_chi_thr;
    end

    stx_fit_lane #(
      .LANE (k)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_dp_n),
      .rst_regs_n    (rst_regs_n),
      .scan_en       (scan_en),
      .cfg_chi_thr   (lane_chi_thr),
      .tpl_wr_en     (lane_tpl_wr_en),
      .tpl_wr_addr   (lane_tpl_wr_addr),
      .tpl_wr_data   (lane_tpl_wr_data),
      .fill_ready    (fill_ready[k]),
      .fill_sel      (fill_sel[k]),
      .fill_valid    (fill_valid),
      .fill_index    (fill_index),
      .fill_even     (fill_even),
      .fill_odd      (fill_odd),
      .fill_start    (fill_start),
      .fill_entry    (fill_entry),
      .fill_end      (fill_end),
      .fill_amp_only (fill_amp_only),
      .fill_no_cross (fill_no_cross),
      .done_valid    (done_valid[k]),
      .done_entry    (done_entry[k*ENTRY_W +: ENTRY_W]),
      .done_end      (done_end[k]),
      .done_time     (done_time[k*16 +: 16]),
      .done_amp      (done_amp[k*AMP_W +: AMP_W]),
      .done_failed   (done_failed[k]),
      .done_chi      (done_chi[k]),
      .done_amp_only (done_amp_only[k]),
      .done_no_cross (done_no_cross[k]),
      .lane_idle     (lane_idle[k])
    );

  end

  assign ev_fit_fail = done_valid & done_failed;
  assign ev_chi_flag = done_valid & done_chi;

  // ==========================================================================
  // Pairing unit
  // ==========================================================================

  stx_pairing u_pairing (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .scan_en        (scan_en),
    .cfg_velocity   (pair_cfg_velocity),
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
    .res_valid      (pair_res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .pair_idle      (pair_idle),
    .ev_result      (ev_result)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // chains are stitched in the layout
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
