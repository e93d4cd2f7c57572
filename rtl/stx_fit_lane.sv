// ============================================================================
// stx_fit_lane.sv  Three-slot iterated template fit lane
// ============================================================================

module stx_fit_lane
  import stx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      rst_regs_n,
  input  logic                                      scan_en,

  // configuration and template write bus
  input  logic [31:0]                               cfg_chi_thr,
  input  logic                                      tpl_wr_en,
  input  logic [7:0]                                tpl_wr_addr,
  input  logic [31:0]                               tpl_wr_data,

  // fill bus from the queue
  output logic                                      fill_ready,
  input  logic                                      fill_sel,
  input  logic                                      fill_valid,
  input  logic [2:0]                                fill_index,
  input  logic [WORD_W-1:0]                         fill_even,
  input  logic [WORD_W-1:0]                         fill_odd,
  input  logic [15:0]                               fill_start,
  input  logic [ENTRY_W-1:0]                        fill_entry,
  input  logic                                      fill_end,
  input  logic                                      fill_amp_only,
  input  logic                                      fill_no_cross,

  // finished pulses to the pairing unit
  output logic                                      done_valid,
  output logic [ENTRY_W-1:0]                        done_entry,
  output logic                                      done_end,
  output logic [15:0]                               done_time,
  output logic [AMP_W-1:0]                          done_amp,
  output logic                                      done_failed,
  output logic                                      done_chi,
  output logic                                      done_amp_only,
  output logic                                      done_no_cross,

  // status
  output logic                                      lane_idle
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // round cycle of this lane at reset release, so that lane k is 3k behind
  localparam int START_CYCLE = (ROUND_CYCLES - (LANE_PHASE * LANE) % ROUND_CYCLES) % ROUND_CYCLES;
  localparam int STORES      = 4;
  localparam int SLOTS       = 3;
  localparam int SYY_W       = 31;
  localparam int FI_W        = TPL_W + 1;
  localparam int SHIFT_W     = 16;

  // Sixteen terms of 14-bit samples and |Fi| <= 34688 keep |SyF| < 2^33,
  // |SyD| <= 2^32, SFF < 2^35, |SFD| < 2^35 and SDD <= 2^34, so the 40-bit
  // sums are accumulated at these widths and extended for narrowing.
  localparam int SYF_W       = 34;
  localparam int SYD_W       = 34;
  localparam int SFF_W       = 36;
  localparam int SFD_W       = 36;
  localparam int SDD_W       = 36;

  // With 14-bit samples, |Fi| <= 34688 and 16-bit slopes, the narrowed sums
  // stay within nFF < 2^19, nDD <= 2^18, |nFD| < 2^19, |nYF| < 2^21 and
  // |nYD| <= 2^20, so |det| < 2^38, |numA| < 2^40 and |numB| < 2^41. The
  // solve and the dividers are built at these widths.
  localparam int HALF_W      = 11;
  localparam int PART_W      = HALF_W + 1;
  localparam int TREE_W      = NARROW_W + PART_W + 1;
  localparam int SOLVE_W     = 43;
  localparam int DIV_W       = 38;
  localparam int ONLY_W      = NARROW_W - 1;

  localparam logic signed [TIME_W+1:0]  TIME_MIN  = START_MIN;
  localparam logic signed [TIME_W+1:0]  TIME_MAX  = START_MAX;

  typedef enum logic [1:0] {
    SPARE_EMPTY,
    SPARE_FILLING,
    SPARE_FULL
  } spare_state_t;

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [SLOTS-1:0]            slot_busy;
  logic [1:0]                  slot_round [SLOTS];
  logic [1:0]                  slot_store [SLOTS];
  logic [SLOTS-1:0]            slot_failed;
  logic [SLOTS-1:0]            slot_amp_only;
  logic [SLOTS-1:0]            slot_no_cross;
  logic [SLOTS-1:0]            slot_end;
  logic [ENTRY_W-1:0]          slot_entry [SLOTS];
  logic signed [TIME_W-1:0]    s28_t0 [SLOTS];

  logic [1:0]                  issue_slot;
  logic                        issue_busy;
  logic                        write_back;
  logic [1:0]                  write_slot;
  logic                        round_fail;
  logic                        round_last;
  logic signed [TIME_W-1:0]    t0_next;

  logic [STORES-1:0]           issue_store_select;
  logic [3:0]                  issue_index;
  logic [PULSE_SAMPLES-1:0]    issue_word_select;
  logic [1:0]                  next_store;
  logic                        takeover;
  logic [1:0]                  next_slot;

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  logic                 bus_valid;
  logic [2:0]           bus_index;
  logic [WORD_W-1:0]    bus_even;
  logic [WORD_W-1:0]    bus_odd;
  logic [15:0]          bus_start;
  logic [ENTRY_W-1:0]   bus_entry;
  logic                 bus_end;
  logic                 bus_amp_only;
  logic                 bus_no_cross;

  logic                 tpl_write;
  logic [7:0]           tpl_address;
  logic [31:0]          tpl_data;
  logic [31:0]          chi_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= fill_valid && fill_sel;
    end
  end

  // A template write answered OKAY completes while the datapath is in
  // reset, so its enable takes the register reset.
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      tpl_write <= 1'b0;
    end else begin
      tpl_write <= tpl_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    bus_index     <= fill_index;
    bus_even      <= fill_even;
    bus_odd       <= fill_odd;
    bus_start     <= fill_start;
    bus_entry     <= fill_entry;
    bus_end       <= fill_end;
    bus_amp_only  <= fill_amp_only;
    bus_no_cross  <= fill_no_cross;
    tpl_address   <= tpl_wr_addr;
    tpl_data      <= tpl_wr_data;
    chi_threshold <= cfg_chi_thr;
  end

  // ==========================================================================
  // Spare store fill
  // ==========================================================================

  spare_state_t         spare_state;
  logic [1:0]           spare_store;
  logic [15:0]          spare_start;
  logic [ENTRY_W-1:0]   spare_entry;
  logic                 spare_end;
  logic                 spare_amp_only;
  logic                 spare_no_cross;
  logic [SYY_W-1:0]     fill_syy;

  logic                        bus_first;
  logic                        bus_last;
  logic signed [SAMPLE_W-1:0]  even_sample;
  logic signed [SAMPLE_W-1:0]  odd_sample;
  logic [2*SAMPLE_W-1:0]       even_square;
  logic [2*SAMPLE_W-1:0]       odd_square;
  logic [2*SAMPLE_W:0]         fill_square;
  logic                        square_valid;
  logic                        square_first;
  logic                        square_last;
  logic [SYY_W-1:0]            fill_syy_next;

  assign bus_first = bus_valid && bus_index == 3'd0;
  assign bus_last  = bus_valid && bus_index == 3'd7;

  // two squares per word pair
  assign even_sample   = bus_even[SAMPLE_W-1:0];
  assign odd_sample    = bus_odd[SAMPLE_W-1:0];
  assign even_square   = even_sample * even_sample;
  assign odd_square    = odd_sample * odd_sample;
  assign fill_syy_next = (square_first ? '0 : fill_syy) + SYY_W'(fill_square);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_valid <= bus_valid;
      square_first <= bus_first;
      square_last  <= bus_last;
    end
  end

  // Syy is accumulated one cycle behind the words, to keep the squares
  // and the sum in separate cycles.
  always_ff @(posedge clk) begin
    fill_square <= even_square + odd_square;
    if (square_valid) begin
      fill_syy <= fill_syy_next;
    end
    if (bus_last) begin
      spare_start    <= bus_start;
      spare_entry    <= bus_entry;
      spare_end      <= bus_end;
      spare_amp_only <= bus_amp_only;
      spare_no_cross <= bus_no_cross;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_state <= SPARE_EMPTY;
      spare_store <= 2'(STORES - 1);
    end else if (takeover) begin
      spare_state <= SPARE_EMPTY;
      spare_store <= slot_store[next_slot];
    end else if (bus_first) begin
      spare_state <= SPARE_FILLING;
    end else if (square_last) begin
      spare_state <= SPARE_FULL;
    end
  end

  assign fill_ready = spare_state == SPARE_EMPTY && !bus_first;

  // ==========================================================================
  // Sample stores
  // ==========================================================================

  logic [WORD_W-1:0]    store_word [STORES];
  logic [SYY_W-1:0]     store_syy [STORES];

  for (genvar store = 0; store < STORES; store++) begin : g_store
    stx_fit_store #(
      .SYY_W (SYY_W)
    ) u_store (
      .clk         (clk),
      .scan_en     (scan_en),
      .write       (bus_valid && spare_store == 2'(store)),
      .write_pair  (bus_index),
      .write_even  (bus_even),
      .write_odd   (bus_odd),
      .write_syy   (square_last && spare_store == 2'(store)),
      .syy_in      (fill_syy_next),
      .read_select (issue_word_select),
      .read_word   (store_word[store]),
      .syy         (store_syy[store])
    );
  end

  // ==========================================================================
  // Slots and issue
  // ==========================================================================

  assign next_slot  = issue_index != 4'd15 ? issue_slot : issue_slot == 2'd2 ? 2'd0 : issue_slot + 2'd1;
  assign takeover   = issue_index == 4'd15 && !slot_busy[next_slot] && spare_state == SPARE_FULL;
  assign next_store = takeover ? spare_store : slot_store[next_slot];

  // round counter, with the store and state of the slot that issues next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_slot         <= 2'(START_CYCLE / SLOT_CYCLES);
      issue_index        <= 4'(START_CYCLE % SLOT_CYCLES);
      issue_busy         <= 1'b0;
      issue_word_select  <= PULSE_SAMPLES'(1) << (START_CYCLE % SLOT_CYCLES);
      issue_store_select <= STORES'(1) << (START_CYCLE / SLOT_CYCLES);
    end else begin
      issue_slot         <= next_slot;
      issue_index        <= issue_index + 4'd1;
      issue_busy         <= takeover || slot_busy[next_slot];
      issue_word_select  <= {issue_word_select[PULSE_SAMPLES-2:0], issue_word_select[PULSE_SAMPLES-1]};
      issue_store_select <= STORES'(1) << next_store;
    end
  end

  // takeover of the spare store, or write-back of a round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_busy[slot]  <= 1'b0;
        slot_round[slot] <= '0;
        slot_store[slot] <= 2'(slot);
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (takeover && next_slot == 2'(slot)) begin
          slot_busy[slot]  <= 1'b1;
          slot_round[slot] <= '0;
          slot_store[slot] <= spare_store;
        end else if (write_back && write_slot == 2'(slot)) begin
          slot_busy[slot]  <= !round_last;
          slot_round[slot] <= slot_round[slot] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (takeover && next_slot == 2'(slot)) begin
        s28_t0[slot]        <= spare_start;
        slot_failed[slot]   <= 1'b0;
        slot_amp_only[slot] <= spare_amp_only;
        slot_no_cross[slot] <= spare_no_cross;
        slot_end[slot]      <= spare_end;
        slot_entry[slot]    <= spare_entry;
      end else if (write_back && write_slot == 2'(slot)) begin
        s28_t0[slot]        <= t0_next;
        slot_failed[slot]   <= slot_failed[slot] || round_fail;
      end
    end
  end

  // ==========================================================================
  // Stage 1: sample read, template index, range check
  // ==========================================================================

  logic [WORD_W-1:0]          issue_word;
  logic signed [TIME_W-1:0]   issue_time;
  logic signed [TIME_W+1:0]   issue_offset;
  logic                       issue_in_range;
  logic [7:0]                 read_address;
  logic [31:0]                tpl_read;

  always_comb begin
    issue_word = '0;
    for (int store = 0; store < STORES; store++) begin
      issue_word = issue_word | (store_word[store] & {WORD_W{issue_store_select[store]}});
    end
  end

  assign issue_time     = issue_word[WORD_W-1:SAMPLE_W];
  assign issue_offset   = issue_time - s28_t0[issue_slot];
  assign issue_in_range = !issue_offset[TIME_W+1] && issue_offset[TIME_W:12] == '0;
  assign read_address   = issue_offset[11:4];

  // the template memory samples the address on the edge that ends stage 1
  stx_sram_template u_template (
    .clk   (clk),
    .enable (tpl_write || issue_busy),
    .write (tpl_write),
    .addr  (tpl_write ? tpl_address : read_address),
    .wdata (tpl_data),
    .rdata (tpl_read)
  );

  logic signed [SAMPLE_W-1:0] s01_sample;
  logic [3:0]                 s01_rest;
  logic                       s01_in_range;
  logic                       s01_first;
  logic                       s01_last;
  logic [1:0]                 s01_slot;

  always_ff @(posedge clk) begin
    s01_sample   <= issue_word[SAMPLE_W-1:0];
    s01_rest     <= issue_offset[3:0];
    s01_in_range <= issue_in_range;
    s01_first    <= issue_index == 4'd0;
    s01_slot     <= issue_slot;
  end

  // ==========================================================================
  // Stage 2: template read
  // ==========================================================================

  logic signed [TPL_W-1:0]    s02_value;
  logic signed [TPL_W-1:0]    s02_slope;
  logic signed [SAMPLE_W-1:0] s02_sample;
  logic [3:0]                 s02_rest;
  logic                       s02_in_range;
  logic                       s02_first;
  logic                       s02_last;
  logic [1:0]                 s02_slot;

  always_ff @(posedge clk) begin
    s02_value    <= tpl_read[TPL_W-1:0];
    s02_slope    <= tpl_read[2*TPL_W-1:TPL_W];
    s02_sample   <= s01_sample;
    s02_rest     <= s01_rest;
    s02_in_range <= s01_in_range;
    s02_first    <= s01_first;
    s02_slot     <= s01_slot;
  end

  // ==========================================================================
  // Stage 3: interpolation
  // ==========================================================================

  logic signed [TPL_W+4:0]    rest_slope;
  logic signed [TPL_W-4:0]    slope_step;
  logic signed [FI_W-1:0]     interpolated;

  logic signed [FI_W-1:0]     s03_fi;
  logic signed [TPL_W-1:0]    s03_di;
  logic signed [SAMPLE_W-1:0] s03_sample;
  logic                       s03_first;
  logic                       s03_last;
  logic [1:0]                 s03_slot;

  assign rest_slope   = $signed({1'b0, s02_rest}) * s02_slope;
  assign slope_step   = rest_slope[TPL_W+4:8];
  assign interpolated = s02_value + slope_step;

  always_ff @(posedge clk) begin
    s03_fi     <= s02_in_range ? interpolated : '0;
    s03_di     <= s02_in_range ? s02_slope : '0;
    s03_sample <= s02_sample;
    s03_first  <= s02_first;
    s03_slot   <= s02_slot;
  end

  // ==========================================================================
  // Stage 4: products
  // ==========================================================================

  logic signed [SAMPLE_W+FI_W-1:0]   s04_yf;
  logic signed [SAMPLE_W+TPL_W-1:0]  s04_yd;
  logic signed [2*FI_W-1:0]          s04_ff;
  logic signed [FI_W+TPL_W-1:0]      s04_fd;
  logic signed [2*TPL_W-1:0]         s04_dd;
  logic                              s04_first;
  logic                              s04_last;
  logic [1:0]                        s04_slot;

  always_ff @(posedge clk) begin
    s04_yf    <= s03_sample * s03_fi;
    s04_yd    <= s03_sample * s03_di;
    s04_ff    <= s03_fi * s03_fi;
    s04_fd    <= s03_fi * s03_di;
    s04_dd    <= s03_di * s03_di;
    s04_first <= s03_first;
    s04_slot  <= s03_slot;
  end

  // ==========================================================================
  // Stage 5: accumulation
  // ==========================================================================

  logic signed [SYF_W-1:0]    syf_base;
  logic signed [SYD_W-1:0]    syd_base;
  logic signed [SFF_W-1:0]    sff_base;
  logic signed [SFD_W-1:0]    sfd_base;
  logic signed [SDD_W-1:0]    sdd_base;

  logic signed [SYF_W-1:0]    s05_syf;
  logic signed [SYD_W-1:0]    s05_syd;
  logic signed [SFF_W-1:0]    s05_sff;
  logic signed [SFD_W-1:0]    s05_sfd;
  logic signed [SDD_W-1:0]    s05_sdd;
  logic                       s05_last;
  logic [1:0]                 s05_slot;

  // the first sample of a round starts the sums afresh
  assign syf_base = s04_first ? '0 : s05_syf;
  assign syd_base = s04_first ? '0 : s05_syd;
  assign sff_base = s04_first ? '0 : s05_sff;
  assign sfd_base = s04_first ? '0 : s05_sfd;
  assign sdd_base = s04_first ? '0 : s05_sdd;

  always_ff @(posedge clk) begin
    s05_syf  <= syf_base + s04_yf;
    s05_syd  <= syd_base + s04_yd;
    s05_sff  <= sff_base + s04_ff;
    s05_sfd  <= sfd_base + s04_fd;
    s05_sdd  <= sdd_base + s04_dd;
    s05_slot <= s04_slot;
  end

  // ==========================================================================
  // Stages 6 and 7: narrowing, determinant and numerators
  // ==========================================================================

  // Each result is p q - r s, with q and s split at bit 11: stage 6 takes the
  // low parts and stage 7 the high parts. A last sample is in only one of the
  // two stages at a time, so both use the same three trees.
  function automatic logic signed [PART_W-1:0] low_part(input logic signed [NARROW_W-1:0] value);
    return {1'b0, value[HALF_W-1:0]};
  endfunction

  function automatic logic signed [PART_W-1:0] high_part(input logic signed [NARROW_W-1:0] value);
    return {value[NARROW_W-1], value[NARROW_W-1:HALF_W]};
  endfunction

  logic signed [SUM_W-1:0]     sum_yf;
  logic signed [SUM_W-1:0]     sum_yd;
  logic signed [SUM_W-1:0]     sum_ff;
  logic signed [SUM_W-1:0]     sum_fd;
  logic signed [SUM_W-1:0]     sum_dd;
  logic signed [NARROW_W-1:0]  narrow_yf;
  logic signed [NARROW_W-1:0]  narrow_yd;
  logic signed [NARROW_W-1:0]  narrow_ff;
  logic signed [NARROW_W-1:0]  narrow_fd;
  logic signed [NARROW_W-1:0]  narrow_dd;

  logic                        s06_det_upper;
  logic                        s06_numa_upper;
  logic                        s06_numb_upper;
  logic signed [NARROW_W-1:0]  det_p;
  logic signed [PART_W-1:0]    det_q;
  logic signed [NARROW_W-1:0]  det_r;
  logic signed [PART_W-1:0]    det_s;
  logic signed [NARROW_W-1:0]  numa_p;
  logic signed [PART_W-1:0]    numa_q;
  logic signed [NARROW_W-1:0]  numa_r;
  logic signed [PART_W-1:0]    numa_s;
  logic signed [NARROW_W-1:0]  numb_p;
  logic signed [PART_W-1:0]    numb_q;
  logic signed [NARROW_W-1:0]  numb_r;
  logic signed [PART_W-1:0]    numb_s;
  logic signed [TREE_W-1:0]    det_tree;
  logic signed [TREE_W-1:0]    numa_tree;
  logic signed [TREE_W-1:0]    numb_tree;
  logic signed [SOLVE_W-1:0]   det_high;
  logic signed [SOLVE_W-1:0]   numa_high;
  logic signed [SOLVE_W-1:0]   numb_high;

  logic signed [TREE_W-1:0]    s06_det_low;
  logic signed [TREE_W-1:0]    s06_numa_low;
  logic signed [TREE_W-1:0]    s06_numb_low;
  logic signed [NARROW_W-1:0]  s06_nyf;
  logic signed [NARROW_W-1:0]  s06_nyd;
  logic signed [NARROW_W-1:0]  s06_nff;
  logic signed [NARROW_W-1:0]  s06_nfd;
  logic signed [NARROW_W-1:0]  s06_ndd;
  logic                        s06_last;
  logic [1:0]                  s06_slot;

  logic signed [SOLVE_W-1:0]   s07_det;
  logic signed [SOLVE_W-1:0]   s07_numa;
  logic signed [SOLVE_W-1:0]   s07_numb;
  logic signed [NARROW_W-1:0]  s07_nyf;
  logic signed [NARROW_W-1:0]  s07_nff;
  logic                        s07_last;
  logic [1:0]                  s07_slot;

  assign sum_yf = s05_syf;
  assign sum_yd = s05_syd;
  assign sum_ff = s05_sff;
  assign sum_fd = s05_sfd;
  assign sum_dd = s05_sdd;

  // the narrowed sums always fit 22 bits, so the shift is a slice
  assign narrow_yf = sum_yf[NARROW_W+11:12];
  assign narrow_yd = sum_yd[NARROW_W+11:12];
  assign narrow_ff = sum_ff[NARROW_W+15:16];
  assign narrow_fd = sum_fd[NARROW_W+15:16];
  assign narrow_dd = sum_dd[NARROW_W+15:16];

  // det = nFF nDD - nFD nFD, numA = nYF nDD - nYD nFD, numB = nYD nFF - nYF nFD
  assign det_p  = s06_det_upper ? s06_nff : narrow_ff;
  assign det_q  = s06_det_upper ? high_part(s06_ndd) : low_part(narrow_dd);
  assign det_r  = s06_det_upper ? s06_nfd : narrow_fd;
  assign det_s  = s06_det_upper ? high_part(s06_nfd) : low_part(narrow_fd);
  assign numa_p = s06_numa_upper ? s06_nyf : narrow_yf;
  assign numa_q = s06_numa_upper ? high_part(s06_ndd) : low_part(narrow_dd);
  assign numa_r = s06_numa_upper ? s06_nyd : narrow_yd;
  assign numa_s = s06_numa_upper ? high_part(s06_nfd) : low_part(narrow_fd);
  assign numb_p = s06_numb_upper ? s06_nyd : narrow_yd;
  assign numb_q = s06_numb_upper ? high_part(s06_nff) : low_part(narrow_ff);
  assign numb_r = s06_numb_upper ? s06_nyf : narrow_yf;
  assign numb_s = s06_numb_upper ? high_part(s06_nfd) : low_part(narrow_fd);

  assign det_tree  = det_p * det_q - det_r * det_s;
  assign numa_tree = numa_p * numa_q - numa_r * numa_s;
  assign numb_tree = numb_p * numb_q - numb_r * numb_s;
  assign det_high  = det_tree;
  assign numa_high = numa_tree;
  assign numb_high = numb_tree;

  // one select per tree, since each drives some 70 operand bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s06_det_upper  <= 1'b0;
      s06_numa_upper <= 1'b0;
      s06_numb_upper <= 1'b0;
    end else begin
      s06_det_upper  <= s05_last;
      s06_numa_upper <= s05_last;
      s06_numb_upper <= s05_last;
    end
  end

  always_ff @(posedge clk) begin
    s06_det_low  <= det_tree;
    s06_numa_low <= numa_tree;
    s06_numb_low <= numb_tree;
    s06_nyf      <= narrow_yf;
    s06_nyd      <= narrow_yd;
    s06_nff      <= narrow_ff;
    s06_nfd      <= narrow_fd;
    s06_ndd      <= narrow_dd;
    s06_slot     <= s05_slot;
  end

  always_ff @(posedge clk) begin
    s07_det  <= (det_high <<< HALF_W) + s06_det_low;
    s07_numa <= (numa_high <<< HALF_W) + s06_numa_low;
    s07_numb <= (numb_high <<< HALF_W) + s06_numb_low;
    s07_nyf  <= s06_nyf;
    s07_nff  <= s06_nff;
    s07_slot <= s06_slot;
  end

  // ==========================================================================
  // Stage 8: divider set-up and checks
  // ==========================================================================

  logic                        det_positive;
  logic [SOLVE_W-1:0]          numa_magnitude;
  logic [SOLVE_W-1:0]          numb_magnitude;
  logic [DIV_W-1:0]            det_divisor;
  logic [DIV_W-1:0]            numa_remainder;
  logic [DIV_W-1:0]            numb_remainder;
  logic                        only_valid;
  logic [ONLY_W-1:0]           only_divisor;
  logic [ONLY_W-1:0]           only_remainder;

  logic [DIV_W-1:0]            s08_det;
  logic [DIV_W+1:0]            s08_det3;
  logic [DIV_W-1:0]            s08_numa_remainder;
  logic [DIV_W-1:0]            s08_numb_remainder;
  logic [5:0]                  s08_numa_low;
  logic [5:0]                  s08_numb_low;
  logic                        s08_det_positive;
  logic                        s08_numa_negative;
  logic                        s08_numb_negative;
  logic                        s08_a_overflow;
  logic                        s08_b_overflow;
  logic [ONLY_W-1:0]           s08_only_divisor;
  logic [ONLY_W+1:0]           s08_only_divisor3;
  logic [ONLY_W-1:0]           s08_only_remainder;
  logic [5:0]                  s08_only_low;
  logic                        s08_only_zero;
  logic                        s08_last;
  logic [1:0]                  s08_slot;

  // DIV(N, M) = trunc(N 2^14 / M) keeps 20 quotient bits, so the first
  // partial remainder is |N| / 2^6, and it overflows when that reaches M.
  assign det_positive   = !s07_det[SOLVE_W-1] && s07_det != '0;
  assign numa_magnitude = s07_numa[SOLVE_W-1] ? -s07_numa : s07_numa;
  assign numb_magnitude = s07_numb[SOLVE_W-1] ? -s07_numb : s07_numb;
  assign det_divisor    = s07_det[DIV_W-1:0];
  assign numa_remainder = DIV_W'(numa_magnitude[SOLVE_W-1:6]);
  assign numb_remainder = DIV_W'(numb_magnitude[SOLVE_W-1:6]);

  // amplitude-only form: nYF and nFF both positive
  assign only_valid     = !s07_nyf[NARROW_W-1] && s07_nyf != '0 && !s07_nff[NARROW_W-1] && s07_nff != '0;
  assign only_divisor   = s07_nff[ONLY_W-1:0];
  assign only_remainder = ONLY_W'(s07_nyf[ONLY_W-1:6]);

  always_ff @(posedge clk) begin
    s08_det            <= det_divisor;
    s08_det3           <= {2'b00, det_divisor} + {1'b0, det_divisor, 1'b0};
    s08_numa_remainder <= numa_remainder;
    s08_numb_remainder <= numb_remainder;
    s08_numa_low       <= numa_magnitude[5:0];
    s08_numb_low       <= numb_magnitude[5:0];
    s08_det_positive   <= det_positive;
    s08_numa_negative  <= s07_numa[SOLVE_W-1];
    s08_numb_negative  <= s07_numb[SOLVE_W-1];
    s08_a_overflow     <= numa_remainder >= det_divisor;
    s08_b_overflow     <= numb_remainder >= det_divisor;
    s08_only_divisor   <= only_divisor;
    s08_only_divisor3  <= {2'b00, only_divisor} + {1'b0, only_divisor, 1'b0};
    s08_only_remainder <= only_remainder;
    s08_only_low       <= s07_nyf[5:0];
    s08_only_zero      <= !only_valid || only_remainder >= only_divisor;
    s08_slot           <= s07_slot;
  end

  // ==========================================================================
  // Stages 9 to 18: a, b and the amplitude-only form, 10 radix-4 steps
  // ==========================================================================

  logic [AMP_W-1:0]   quotient_a;
  logic [AMP_W-1:0]   quotient_b;
  logic [AMP_W-1:0]   quotient_only;

  stx_fit_divider #(
    .WIDTH (DIV_W),
    .STEPS (AMP_W / 2)
  ) s09_divide_a (
    .clk          (clk),
    .start        (s08_last),
    .remainder_in (s08_numa_remainder),
    .dividend_in  ({s08_numa_low, 14'd0}),
    .divisor_in   (s08_det),
    .divisor3_in  (s08_det3),
    .quotient     (quotient_a)
  );

  stx_fit_divider #(
    .WIDTH (DIV_W),
    .STEPS (AMP_W / 2)
  ) s09_divide_b (
    .clk          (clk),
    .start        (s08_last),
    .remainder_in (s08_numb_remainder),
    .dividend_in  ({s08_numb_low, 14'd0}),
    .divisor_in   (s08_det),
    .divisor3_in  (s08_det3),
    .quotient     (quotient_b)
  );

  stx_fit_divider #(
    .WIDTH (ONLY_W),
    .STEPS (AMP_W / 2)
  ) s09_divide_only (
    .clk          (clk),
    .start        (s08_last),
    .remainder_in (s08_only_remainder),
    .dividend_in  ({s08_only_low, 14'd0}),
    .divisor_in   (s08_only_divisor),
    .divisor3_in  (s08_only_divisor3),
    .quotient     (quotient_only)
  );

  // checks of the round, held while the dividers step
  logic                s09_det_positive;
  logic                s09_numa_negative;
  logic                s09_numb_negative;
  logic                s09_a_overflow;
  logic                s09_b_overflow;
  logic                s09_only_zero;
  logic [1:0]          s09_slot;

  always_ff @(posedge clk) begin
    if (s08_last) begin
      s09_det_positive  <= s08_det_positive;
      s09_numa_negative <= s08_numa_negative;
      s09_numb_negative <= s08_numb_negative;
      s09_a_overflow    <= s08_a_overflow;
      s09_b_overflow    <= s08_b_overflow;
      s09_only_zero     <= s08_only_zero;
      s09_slot          <= s08_slot;
    end
  end

  // ==========================================================================
  // Stage 19: checks on a and b, shift divider set-up
  // ==========================================================================

  logic                        a_positive;
  logic                        shift_overflow;
  logic                        fit_fail;
  logic [AMP_W-1:0]            only_amp;
  logic                        pass_amp_only;
  logic                        pass_final;
  logic                        use_only;
  logic signed [AMP_W:0]       signed_b;

  logic [AMP_W-1:0]            s19_amp;
  logic signed [AMP_W:0]       s19_amp_shift;
  logic                        s19_fail;
  logic                        s19_keep;
  logic                        s19_b_negative;
  logic                        s19_final;
  logic [AMP_W-1:0]            s19_shift_remainder;
  logic [7:0]                  s19_shift_low;
  logic [AMP_W-1:0]            s19_shift_divisor;
  logic [AMP_W+1:0]            s19_shift_divisor3;
  logic                        s19_last;
  logic [1:0]                  s19_slot;

  // |256 b| >= a 2^16 is |b| / 2^8 >= a, the first partial remainder of s
  assign a_positive     = !s09_numa_negative && quotient_a != '0;
  assign shift_overflow = AMP_W'(quotient_b[AMP_W-1:8]) >= quotient_a;
  assign fit_fail       = !s09_det_positive || !a_positive || s09_a_overflow || s09_b_overflow || shift_overflow;
  assign only_amp       = s09_only_zero ? '0 : quotient_only;
  assign pass_amp_only  = slot_amp_only[s09_slot];
  assign pass_final     = slot_round[s09_slot] == (pass_amp_only ? 2'd0 : 2'(FULL_ROUNDS - 1));
  assign use_only       = pass_amp_only || fit_fail;
  assign signed_b       = s09_numb_negative ? -$signed({1'b0, quotient_b}) : $signed({1'b0, quotient_b});

  always_ff @(posedge clk) begin
    s19_amp             <= use_only ? only_amp : quotient_a;
    s19_amp_shift       <= use_only ? '0 : signed_b;
    s19_fail            <= pass_amp_only ? only_amp == '0 : fit_fail;
    s19_keep            <= use_only;
    s19_b_negative      <= s09_numb_negative;
    s19_final           <= pass_final;
    s19_shift_remainder <= AMP_W'(quotient_b[AMP_W-1:8]);
    s19_shift_low       <= quotient_b[7:0];
    s19_shift_divisor   <= quotient_a;
    s19_shift_divisor3  <= {2'b00, quotient_a} + {1'b0, quotient_a, 1'b0};
    s19_slot            <= s09_slot;
  end

  // ==========================================================================
  // Stages 20 to 27: s = 256 b / a, 8 radix-4 steps
  // ==========================================================================

  logic [SHIFT_W-1:0]  quotient_shift;

  stx_fit_divider #(
    .WIDTH (AMP_W),
    .STEPS (SHIFT_W / 2)
  ) s20_divide_shift (
    .clk          (clk),
    .start        (s19_last),
    .remainder_in (s19_shift_remainder),
    .dividend_in  ({s19_shift_low, 8'd0}),
    .divisor_in   (s19_shift_divisor),
    .divisor3_in  (s19_shift_divisor3),
    .quotient     (quotient_shift)
  );

  logic [AMP_W-1:0]    s20_amp;
  logic                s20_fail;
  logic                s20_keep;
  logic                s20_b_negative;
  logic                s20_final;
  logic [1:0]          s20_slot;

  always_ff @(posedge clk) begin
    if (s19_last) begin
      s20_amp        <= s19_amp;
      s20_fail       <= s19_fail;
      s20_keep       <= s19_keep;
      s20_b_negative <= s19_b_negative;
      s20_final      <= s19_final;
      s20_slot       <= s19_slot;
    end
  end

  // ==========================================================================
  // Stage 28: start-time update and clamp
  // ==========================================================================

  logic signed [SHIFT_W:0]     shift;
  logic signed [TIME_W-1:0]    t0_now;
  logic signed [TIME_W+1:0]    t0_moved;
  logic signed [TIME_W-1:0]    t0_clamped;

  assign shift      = s20_b_negative ? -$signed({1'b0, quotient_shift}) : $signed({1'b0, quotient_shift});
  assign t0_now     = s28_t0[s20_slot];
  assign t0_moved   = t0_now - shift;
  assign t0_clamped = t0_moved < TIME_MIN ? TIME_W'(TIME_MIN) : t0_moved > TIME_MAX ? TIME_W'(TIME_MAX) : t0_moved[TIME_W-1:0];
  assign t0_next    = s20_keep ? t0_now : t0_clamped;
  assign round_fail = s20_fail;
  assign round_last = s20_final;
  assign write_slot = s20_slot;

  // ==========================================================================
  // Loop control
  // ==========================================================================

  logic s09_last;
  logic s10_last;
  logic s11_last;
  logic s12_last;
  logic s13_last;
  logic s14_last;
  logic s15_last;
  logic s16_last;
  logic s17_last;
  logic s18_last;
  logic s20_last;
  logic s21_last;
  logic s22_last;
  logic s23_last;
  logic s24_last;
  logic s25_last;
  logic s26_last;
  logic s27_last;

  // marks the last sample of a busy slot through the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s01_last <= 1'b0;
      s02_last <= 1'b0;
      s03_last <= 1'b0;
      s04_last <= 1'b0;
      s05_last <= 1'b0;
      s06_last <= 1'b0;
      s07_last <= 1'b0;
      s08_last <= 1'b0;
      s09_last <= 1'b0;
      s10_last <= 1'b0;
      s11_last <= 1'b0;
      s12_last <= 1'b0;
      s13_last <= 1'b0;
      s14_last <= 1'b0;
      s15_last <= 1'b0;
      s16_last <= 1'b0;
      s17_last <= 1'b0;
      s18_last <= 1'b0;
      s19_last <= 1'b0;
      s20_last <= 1'b0;
      s21_last <= 1'b0;
      s22_last <= 1'b0;
      s23_last <= 1'b0;
      s24_last <= 1'b0;
      s25_last <= 1'b0;
      s26_last <= 1'b0;
      s27_last <= 1'b0;
    end else begin
      s01_last <= issue_busy && issue_index == 4'd15;
      s02_last <= s01_last;
      s03_last <= s02_last;
      s04_last <= s03_last;
      s05_last <= s04_last;
      s06_last <= s05_last;
      s07_last <= s06_last;
      s08_last <= s07_last;
      s09_last <= s08_last;
      s10_last <= s09_last;
      s11_last <= s10_last;
      s12_last <= s11_last;
      s13_last <= s12_last;
      s14_last <= s13_last;
      s15_last <= s14_last;
      s16_last <= s15_last;
      s17_last <= s16_last;
      s18_last <= s17_last;
      s19_last <= s18_last;
      s20_last <= s19_last;
      s21_last <= s20_last;
      s22_last <= s21_last;
      s23_last <= s22_last;
      s24_last <= s23_last;
      s25_last <= s24_last;
      s26_last <= s25_last;
      s27_last <= s26_last;
    end
  end

  assign write_back = s27_last;

  // ==========================================================================
  // Chi-square of the last round
  // ==========================================================================

  logic                        sums_final;
  logic                        chi_finish;
  logic [31:0]                 chi2;
  logic                        chi_busy;

  assign sums_final = slot_round[s05_slot] == (slot_amp_only[s05_slot] ? 2'd0 : 2'(FULL_ROUNDS - 1));

  stx_fit_chi u_chi (
    .clk       (clk),
    .rst_n     (rst_n),
    .sums_load (s05_last && sums_final),
    .sum_yf    (sum_yf),
    .sum_yd    (sum_yd),
    .sum_ff    (sum_ff),
    .sum_fd    (sum_fd),
    .sum_dd    (sum_dd),
    .sum_yy    (store_syy[slot_store[s05_slot]]),
    .start     (s19_last && s19_final),
    .amp       (s19_amp),
    .amp_shift (s19_amp_shift),
    .finish    (chi_finish),
    .chi2      (chi2),
    .busy      (chi_busy)
  );

  // ==========================================================================
  // Finished pulse
  // ==========================================================================

  logic [ENTRY_W-1:0]        finish_entry;
  logic                      finish_end;
  logic signed [TIME_W-1:0]  finish_time;
  logic [AMP_W-1:0]          finish_amp;
  logic                      finish_failed;
  logic                      finish_amp_only;
  logic                      finish_no_cross;

  // held from the last write-back until chi-square is done, less than one slot spacing
  always_ff @(posedge clk) begin
    if (write_back && round_last) begin
      finish_entry    <= slot_entry[write_slot];
      finish_end      <= slot_end[write_slot];
      finish_time     <= t0_next;
      finish_amp      <= s20_amp;
      finish_failed   <= slot_failed[write_slot] || round_fail;
      finish_amp_only <= slot_amp_only[write_slot];
      finish_no_cross <= slot_no_cross[write_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= chi_finish;
    end
  end

  always_ff @(posedge clk) begin
    done_entry    <= finish_entry;
    done_end      <= finish_end;
    done_time     <= finish_time;
    done_amp      <= finish_amp;
    done_failed   <= finish_failed;
    done_chi      <= chi2 > chi_threshold;
    done_amp_only <= finish_amp_only;
    done_no_cross <= finish_no_cross;
  end

  assign lane_idle = slot_busy == '0 && spare_state == SPARE_EMPTY && !bus_valid && !chi_busy && !done_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  fill_into_full_store : assert property (@(posedge clk) disable iff (!rst_n) bus_valid |-> spare_state != SPARE_FULL);
  template_write_busy  : assert property (@(posedge clk) disable iff (!rst_n) tpl_write |-> !issue_busy);

endmodule
