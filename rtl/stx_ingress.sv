// ============================================================================
// stx_ingress.sv  Framing, calibration, correction and window banks
// ============================================================================

module stx_ingress
  import stx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      rst_regs_n,
  input  logic                                      scan_en,

  // sample stream
  input  logic                                      smp_valid,
  output logic                                      smp_ready,
  input  logic                                      smp_first,
  input  logic [7:0]                                smp_cell,
  input  logic [15:0]                               smp_tag,
  input  logic [CHANNELS*RAW_W-1:0]                 smp_data,

  // configuration
  input  logic                                      cfg_enable,
  input  logic [12:0]                               cfg_noise_thr,
  input  logic [12:0]                               cfg_amp_thr,
  input  logic [19:0]                               cfg_ring_period,

  // calibration write bus
  input  logic                                      cal_wr_en,
  input  logic [7:0]                                cal_wr_cell,
  input  logic [2:0]                                cal_wr_chan,
  input  logic [31:0]                               cal_wr_data,

  // drain to the constant-fraction unit
  output logic                                      drn_valid,
  input  logic                                      drn_done,
  output logic [15:0]                               drn_tag,
  output logic [7:0]                                drn_first_cell,
  output logic [CHANNELS-1:0]                       drn_keep,
  output logic [CHANNELS-1:0]                       drn_amp_only,
  output logic [CHANNELS*SAMPLE_W-1:0]              drn_peak,
  output logic [CHANNELS*PULSE_SAMPLES*SAMPLE_W-1:0] drn_sample,
  output logic [CHANNELS*PULSE_SAMPLES*TIME_W-1:0]  drn_time,

  // status and events
  output logic                                      ing_idle,
  output logic                                      ev_window,
  output logic                                      ev_frame_error,
  output logic                                      ev_short_window,
  output logic [3:0]                                ev_noise_drop
);

  localparam int BANKS   = 2;
  localparam int POS_W   = 5;
  localparam int LAST_POS = WINDOW_CELLS - 1;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic                      port_valid;
  logic                      port_taken;
  logic                      port_first;
  logic [7:0]                port_cell;
  logic [15:0]               port_tag;
  logic [CHANNELS*RAW_W-1:0] port_data;
  logic                      take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_taken <= smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_first <= smp_first;
    port_cell  <= smp_cell;
    port_tag   <= smp_tag;
    port_data  <= smp_data;
  end

  assign take = port_valid & port_taken;

  // ===========================================================================
  // Configuration and calibration bus entry registers
  // ===========================================================================

  logic        enable_q;
  logic        enable_ready;
  logic        enable_port;
  logic        enable_seen;
  logic [12:0] noise_thr_q;
  logic [12:0] amp_thr_q;
  logic [15:0] ring_q;
  logic        cal_en_q;
  logic [7:0]  cal_cell_q;
  logic [2:0]  cal_chan_q;
  logic [31:0] cal_data_q;

  // The framer sees the enable that admitted each cell: smp_ready follows
  // enable_q by one edge and the cell reaches the port register one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      enable_ready <= 1'b0;
      enable_port  <= 1'b0;
      enable_seen  <= 1'b0;
      noise_thr_q  <= '0;
      amp_thr_q    <= '0;
      ring_q       <= '0;
    end else begin
      enable_q     <= cfg_enable;
      enable_ready <= enable_q;
      enable_port  <= enable_ready;
      enable_seen  <= enable_port;
      noise_thr_q  <= cfg_noise_thr;
      amp_thr_q    <= cfg_amp_thr;
      ring_q       <= cfg_ring_period[15:0];
    end
  end

  // A calibration write answered OKAY completes while the datapath is in
  // reset, so its enable takes the register reset.
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      cal_en_q <= 1'b0;
    end else begin
      cal_en_q <= cal_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    cal_cell_q <= cal_wr_cell;
    cal_chan_q <= cal_wr_chan;
    cal_data_q <= cal_wr_data;
  end

  // ===========================================================================
  // Framer
  // ===========================================================================

  logic                 win_open;
  logic [POS_W-1:0]     win_count;
  logic                 discard;
  logic [7:0]           win_first_cell;
  logic [TIME_W-1:0]    win_offset;
  logic [TIME_W-1:0]    win_offset_wrap;
  logic                 fill_bank;
  logic                 drain_bank;
  logic [BANKS-1:0]     held;

  logic                 open_next;
  logic [POS_W-1:0]     count_next;
  logic                 discard_next;
  logic                 discard_now;
  logic                 win_start;
  logic                 win_add;
  logic                 win_complete;
  logic                 frame_error;
  logic                 short_window;
  logic [BANKS-1:0]     held_next;
  logic [1:0]           free_banks;
  logic [POS_W-1:0]     count_ahead;
  logic                 ready_next;
  logic [TIME_W-1:0]    start_offset;
  logic [TIME_W-1:0]    cell_offset;

  always_comb begin
    open_next    = win_open;
    count_next   = win_count;
    discard_next = discard;
    win_start    = 1'b0;
    win_add      = 1'b0;
    win_complete = 1'b0;
    frame_error  = 1'b0;
    short_window = 1'b0;
    discard_now  = discard;

    // enable changes, taken between cells
    if (enable_port && !enable_seen) begin
      discard_now  = 1'b1;
      discard_next = 1'b1;
    end
    if (!enable_port && enable_seen && win_open) begin
      open_next    = 1'b0;
      short_window = 1'b1;
    end

    // framing rules
    if (take) begin
      if (port_first) begin
        short_window = win_open;
        win_start    = 1'b1;
        open_next    = 1'b1;
        count_next   = 5'd1;
        discard_next = 1'b0;
      end else if (discard_now) begin
        discard_next = 1'b1;
      end else if (win_open) begin
        win_add    = 1'b1;
        count_next = win_count + 5'd1;
        if (win_count == 5'(LAST_POS)) begin
          win_complete = 1'b1;
          open_next    = 1'b0;
        end
      end else begin
        frame_error  = 1'b1;
        discard_next = 1'b1;
      end
    end
  end

  // bank ownership
  always_comb begin
    held_next = held;
    if (win_complete)
      held_next[fill_bank] = 1'b1;
    if (drn_done)
      held_next[drain_bank] = 1'b0;
  end

  // Ready is a register and is decided one cycle ahead. With one bank left it
  // stops at the window's 20th cell, counting the cell that the current ready
  // may take on this edge, because a cell after it could start a window with
  // no bank to hold it.
  assign free_banks  = 2'(!held_next[0]) + 2'(!held_next[1]);
  assign count_ahead = (open_next ? count_next : 5'd0) + 5'(smp_ready);
  assign ready_next  = enable_q && (free_banks == 2'd2 || (free_banks == 2'd1 && count_ahead <= 5'(LAST_POS)));

  // window-relative time offsets
  assign start_offset = {8'd0 - port_cell, 8'd0};
  assign cell_offset  = win_start ? start_offset : (port_cell < win_first_cell ? win_offset_wrap : win_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open   <= 1'b0;
      win_count  <= '0;
      discard    <= 1'b1;
      fill_bank  <= 1'b0;
      drain_bank <= 1'b0;
      held       <= '0;
      smp_ready  <= 1'b0;
    end else begin
      win_open   <= open_next;
      win_count  <= count_next;
      discard    <= discard_next;
      held       <= held_next;
      smp_ready  <= ready_next;
      if (win_complete)
        fill_bank <= !fill_bank;
      if (drn_done)
        drain_bank <= !drain_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (win_start) begin
      win_first_cell  <= port_cell;
      win_offset      <= start_offset;
      win_offset_wrap <= start_offset + ring_q;
    end
  end

  // ===========================================================================
  // Calibration SRAMs
  // ===========================================================================

  logic [63:0] cal_rdata [STRIPS];
  logic [63:0] cal_q     [STRIPS];
  logic [7:0]  cal_addr;
  logic [63:0] cal_mask;

  // Writes come only while the ingress is idle and disabled, so they never
  // meet a read.
  assign cal_addr = cal_en_q ? cal_cell_q : port_cell;
  assign cal_mask = cal_chan_q[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  for (genvar k = 0; k < STRIPS; k++) begin : g_cal
    stx_sram_cal u_sram (
      .clk    (clk),
      .enable (take || cal_en_q),
      .write  (cal_en_q && cal_chan_q[2:1] == 2'(k)),
      .addr   (cal_addr),
      .wdata  ({cal_data_q, cal_data_q}),
      .wmask  (cal_mask),
      .rdata  (cal_rdata[k])
    );

    // capture register at the SRAM pins
    always_ff @(posedge clk)
      cal_q[k] <= cal_rdata[k];
  end

  // ===========================================================================
  // Cell pipeline control
  // ===========================================================================

  // stage 1 holds the cell while the SRAM reads, stage 2 meets the capture
  logic                      s1_valid;
  logic [POS_W-1:0]          s1_pos;
  logic                      s1_bank;
  logic                      s1_last;
  logic [TIME_W-1:0]         s1_offset;
  logic [CHANNELS*RAW_W-1:0] s1_data;
  logic                      s2_valid;
  logic [POS_W-1:0]          s2_pos;
  logic                      s2_bank;
  logic                      s2_last;
  logic [TIME_W-1:0]         s2_offset;
  logic [CHANNELS*RAW_W-1:0] s2_data;
  logic                      s3_valid;
  logic [POS_W-1:0]          s3_pos;
  logic                      s3_bank;
  logic                      s3_last;
  logic                      s3_sum_load;
  logic                      s3_sum_add;
  logic                      s4_valid;
  logic                      s4_first_word;
  logic                      s4_last;
  logic                      s4_bank;
  logic                      s5_last;
  logic                      s5_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_last     <= 1'b0;
      s2_valid    <= 1'b0;
      s2_last     <= 1'b0;
      s3_valid    <= 1'b0;
      s3_last     <= 1'b0;
      s3_sum_load <= 1'b0;
      s3_sum_add  <= 1'b0;
      s4_valid    <= 1'b0;
      s4_last     <= 1'b0;
      s5_last     <= 1'b0;
    end else begin
      s1_valid    <= win_start || win_add;
      s1_last     <= win_complete;
      s2_valid    <= s1_valid;
      s2_last     <= s1_last;
      s3_valid    <= s2_valid;
      s3_last     <= s2_last;
      s3_sum_load <= s2_valid && s2_pos == 5'd0;
      s3_sum_add  <= s2_valid && s2_pos != 5'd0 && s2_pos < 5'(BASE_CELLS);
      s4_valid    <= s3_valid && s3_pos >= 5'(BASE_CELLS);
      s4_last     <= s3_last;
      s5_last     <= s4_last;
    end
  end

  always_ff @(posedge clk) begin
    s1_pos        <= win_start ? 5'd0 : win_count;
    s1_bank       <= fill_bank;
    s1_offset     <= cell_offset;
    s1_data       <= port_data;
    s2_pos        <= s1_pos;
    s2_bank       <= s1_bank;
    s2_offset     <= s1_offset;
    s2_data       <= s1_data;
    s3_pos        <= s2_pos;
    s3_bank       <= s2_bank;
    s4_first_word <= s3_pos == 5'(BASE_CELLS);
    s4_bank       <= s3_bank;
    s5_bank       <= s4_bank;
  end

  // ===========================================================================
  // Channel pipelines
  // ===========================================================================

  logic [CHANNELS*WORD_W-1:0]   word_bank0;
  logic [CHANNELS*WORD_W-1:0]   word_bank1;
  logic [CHANNELS*SAMPLE_W-1:0] peak;

  // Only the low 16 bits of the cell time are carried, because the relative
  // time is taken modulo 2^16.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    stx_ingress_channel u_channel (
      .clk         (clk),
      .raw         (s2_data[c*RAW_W +: RAW_W]),
      .pedestal    (cal_q[c/2][(c%2)*32 +: PED_W]),
      .cell_time   (cal_q[c/2][(c%2)*32+PED_W +: TIME_W]),
      .time_offset (s2_offset),
      .sum_load    (s3_sum_load),
      .sum_add     (s3_sum_add),
      .peak_load   (s4_valid && s4_first_word),
      .peak_update (s4_valid),
      .word_bank0  (word_bank0[c*WORD_W +: WORD_W]),
      .word_bank1  (word_bank1[c*WORD_W +: WORD_W]),
      .peak        (peak[c*SAMPLE_W +: SAMPLE_W])
    );
  end

  // ===========================================================================
  // Window banks
  // ===========================================================================

  logic [PULSE_SAMPLES-1:0]                   word_load [BANKS];
  logic [CHANNELS*PULSE_SAMPLES*SAMPLE_W-1:0] bank_sample [BANKS];
  logic [CHANNELS*PULSE_SAMPLES*TIME_W-1:0]   bank_time [BANKS];

  // Gate enables come straight from flops, decoded one stage early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_load[0] <= '0;
      word_load[1] <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < PULSE_SAMPLES; w++)
          word_load[b][w] <= s3_valid && s3_bank == 1'(b) && s3_pos == 5'(w + BASE_CELLS);
    end
  end

  stx_ingress_bank u_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .word_load (word_load[0]),
    .word_data (word_bank0),
    .sample    (bank_sample[0]),
    .time_rel  (bank_time[0])
  );

  stx_ingress_bank u_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .word_load (word_load[1]),
    .word_data (word_bank1),
    .sample    (bank_sample[1]),
    .time_rel  (bank_time[1])
  );

  // ===========================================================================
  // Channel selection and bank descriptors
  // ===========================================================================

  logic [CHANNELS-1:0]          keep_new;
  logic [CHANNELS-1:0]          amp_only_new;
  logic [3:0]                   drop_count;
  logic [BANKS-1:0]             offered;
  logic [15:0]                  bank_tag [BANKS];
  logic [7:0]                   bank_first_cell [BANKS];
  logic [CHANNELS-1:0]          bank_keep [BANKS];
  logic [CHANNELS-1:0]          bank_amp_only [BANKS];
  logic [CHANNELS*SAMPLE_W-1:0] bank_peak [BANKS];

  always_comb begin
    drop_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      keep_new[c]     = $signed(peak[c*SAMPLE_W +: SAMPLE_W]) > $signed({1'b0, noise_thr_q});
      amp_only_new[c] = $signed(peak[c*SAMPLE_W +: SAMPLE_W]) < $signed({1'b0, amp_thr_q});
      drop_count      = drop_count + 4'(!keep_new[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (win_start && fill_bank == 1'(b)) begin
        bank_tag[b]        <= port_tag;
        bank_first_cell[b] <= port_cell;
      end
      if (s5_last && s5_bank == 1'(b)) begin
        bank_keep[b]     <= keep_new;
        bank_amp_only[b] <= amp_only_new;
        bank_peak[b]     <= peak;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (s5_last && s5_bank == 1'(b))
          offered[b] <= 1'b1;
        else if (drn_done && drain_bank == 1'(b))
          offered[b] <= 1'b0;
      end
    end
  end

  // drain outputs
  assign drn_valid      = offered[drain_bank];
  assign drn_tag        = bank_tag[drain_bank];
  assign drn_first_cell = bank_first_cell[drain_bank];
  assign drn_keep       = bank_keep[drain_bank];
  assign drn_amp_only   = bank_amp_only[drain_bank];
  assign drn_peak       = bank_peak[drain_bank];
  assign drn_sample     = bank_sample[drain_bank];
  assign drn_time       = bank_time[drain_bank];

  // ===========================================================================
  // Events and status
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_window       <= 1'b0;
      ev_frame_error  <= 1'b0;
      ev_short_window <= 1'b0;
      ev_noise_drop   <= '0;
    end else begin
      ev_window       <= win_complete;
      ev_frame_error  <= frame_error;
      ev_short_window <= short_window;
      ev_noise_drop   <= s5_last ? drop_count : 4'd0;
    end
  end

  assign ing_idle = !take && !win_open && held == '0 && !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_last;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      start_in_free_bank : assert (!win_start || !held[fill_bank] || (drn_done && drain_bank == fill_bank));
      release_offered    : assert (!drn_done || drn_valid);
    end
  end

endmodule
