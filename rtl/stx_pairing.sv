// ============================================================================
// stx_pairing.sv  Result entries, strip pairing and result stream
// ============================================================================

module stx_pairing
  import stx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // configuration
  input  logic [14:0]                               cfg_velocity,

  // result entry reservation
  input  logic                                      rsv_valid,
  output logic                                      rsv_ready,
  output logic [ENTRY_W-1:0]                        rsv_entry,
  input  logic [15:0]                               rsv_tag,
  input  logic [7:0]                                rsv_first_cell,
  input  logic [1:0]                                rsv_strip,
  input  logic                                      rsv_single,
  input  logic                                      rsv_end,

  // finished pulses from the lanes
  input  logic [LANES-1:0]                          done_valid,
  input  logic [LANES*ENTRY_W-1:0]                  done_entry,
  input  logic [LANES-1:0]                          done_end,
  input  logic [LANES*16-1:0]                       done_time,
  input  logic [LANES*AMP_W-1:0]                    done_amp,
  input  logic [LANES-1:0]                          done_failed,
  input  logic [LANES-1:0]                          done_chi,
  input  logic [LANES-1:0]                          done_amp_only,
  input  logic [LANES-1:0]                          done_no_cross,

  // result stream
  output logic                                      res_valid,
  input  logic                                      res_ready,
  output logic                                      res_last,
  output logic [63:0]                               res_data,

  // status and events
  output logic                                      pair_idle,
  output logic                                      ev_result
);

  localparam int FLAG_W = 4;
  localparam int END_W  = 16 + AMP_W + FLAG_W;

  // ==========================================================================
  // Entry allocation
  // ==========================================================================

  logic [ENTRIES-1:0]  entry_busy;
  logic                rsv_take;
  logic                release_take;
  logic [ENTRY_W-1:0]  out_entry;

  always_comb begin
    rsv_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_busy[entry]) begin
        rsv_entry = ENTRY_W'(entry);
      end
    end
  end

  assign rsv_ready = !(&entry_busy);
  assign rsv_take  = rsv_valid && rsv_ready;
  assign pair_idle = !(|entry_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_busy <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (rsv_take && (rsv_entry == ENTRY_W'(entry))) begin
          entry_busy[entry] <= 1'b1;
        end else if (release_take && (out_entry == ENTRY_W'(entry))) begin
          entry_busy[entry] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Lane reports
  // ==========================================================================

  // Lanes are phased so that no two finish in one cycle, which lets the
  // reports merge through a plain OR.
  logic [ENTRY_W-1:0]  merge_entry;
  logic                merge_end;
  logic [END_W-1:0]    merge_data;

  always_comb begin
    merge_entry = '0;
    merge_end   = 1'b0;
    merge_data  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (done_valid[lane]) begin
        merge_entry = merge_entry | done_entry[lane*ENTRY_W +: ENTRY_W];
        merge_end   = merge_end | done_end[lane];
        merge_data  = merge_data | {done_time[lane*16 +: 16],
                                    done_amp[lane*AMP_W +: AMP_W],
                                    done_amp_only[lane],
                                    done_no_cross[lane],
                                    done_failed[lane],
                                    done_chi[lane]};
      end
    end
  end

  logic                report_valid;
  logic [ENTRY_W-1:0]  report_entry;
  logic                report_end;
  logic [END_W-1:0]    report_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= |done_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_entry <= merge_entry;
    report_end   <= merge_end;
    report_data  <= merge_data;
  end

  // ==========================================================================
  // Result entries
  // ==========================================================================

  logic [15:0]         entry_tag        [ENTRIES];
  logic [7:0]          entry_first_cell [ENTRIES];
  logic [1:0]          entry_strip      [ENTRIES];
  logic                entry_single     [ENTRIES];
  logic                entry_end        [ENTRIES];
  logic [END_W-1:0]    entry_even       [ENTRIES];
  logic [END_W-1:0]    entry_odd        [ENTRIES];
  logic [ENTRIES-1:0]  got_even;
  logic [ENTRIES-1:0]  got_odd;
  logic [ENTRIES-1:0]  rsv_write;
  logic [ENTRIES-1:0]  report_write;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic              gated_clk;
    logic [15:0]       tag;
    logic [7:0]        first_cell;
    logic [1:0]        strip;
    logic              single;
    logic              end_bit;
    logic [END_W-1:0]  even;
    logic [END_W-1:0]  odd;

    assign rsv_write[entry]    = rsv_take && (rsv_entry == ENTRY_W'(entry));
    assign report_write[entry] = report_valid && (report_entry == ENTRY_W'(entry));

    stx_clock_gate u_gate (
      .clk         (clk),
      .enable      (rsv_write[entry] || report_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rsv_write[entry]) begin
        tag        <= rsv_tag;
        first_cell <= rsv_first_cell;
        strip      <= rsv_strip;
        single     <= rsv_single;
        end_bit    <= rsv_end;
      end
      if (report_write[entry] && !report_end) begin
        even <= report_data;
      end
      if (report_write[entry] && report_end) begin
        odd <= report_data;
      end
    end

    assign entry_tag[entry]        = tag;
    assign entry_first_cell[entry] = first_cell;
    assign entry_strip[entry]      = strip;
    assign entry_single[entry]     = single;
    assign entry_end[entry]        = end_bit;
    assign entry_even[entry]       = even;
    assign entry_odd[entry]        = odd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      got_even <= '0;
      got_odd  <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (rsv_write[entry]) begin
          got_even[entry] <= 1'b0;
          got_odd[entry]  <= 1'b0;
        end else if (report_write[entry]) begin
          got_even[entry] <= got_even[entry] | !report_end;
          got_odd[entry]  <= got_odd[entry] | report_end;
        end
      end
    end
  end

  // ==========================================================================
  // Ready order
  // ==========================================================================

  logic [ENTRY_W-1:0]  ready_order [ENTRIES];
  logic [ENTRY_W:0]    ready_write_ptr;
  logic [ENTRY_W:0]    ready_read_ptr;
  logic                ready_push;
  logic                ready_pop;
  logic                ready_pending;

  assign ready_push    = report_valid && (entry_single[report_entry] ||
                                          (report_end ? got_even[report_entry] : got_odd[report_entry]));
  assign ready_pending = ready_write_ptr != ready_read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_write_ptr <= '0;
      ready_read_ptr  <= '0;
    end else begin
      if (ready_push) begin
        ready_write_ptr <= ready_write_ptr + 1'b1;
      end
      if (ready_pop) begin
        ready_read_ptr <= ready_read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_push) begin
      ready_order[ready_write_ptr[ENTRY_W-1:0]] <= report_entry;
    end
  end

  // ==========================================================================
  // Hit time and position
  // ==========================================================================

  // Each stage moves only into an empty stage, so res_ready reaches no
  // further back than the beat registers. A result needs two beats anyway.
  logic                take_valid;
  logic [ENTRY_W-1:0]  take_entry;
  logic                sum_valid;
  logic [ENTRY_W-1:0]  sum_entry;
  logic signed [16:0]  sum_diff;
  logic [15:0]         sum_hit;
  logic                product_valid;
  logic [ENTRY_W-1:0]  product_entry;
  logic [15:0]         product_hit;
  logic signed [25:0]  product_low;
  logic signed [24:0]  product_high;
  logic                round_valid;
  logic [ENTRY_W-1:0]  round_entry;
  logic [15:0]         round_hit;
  logic [23:0]         round_position;
  logic                out_free;
  logic                out_load;
  logic [14:0]         velocity;

  logic signed [16:0]  time_even;
  logic signed [16:0]  time_odd;
  logic [15:0]         time_mean;
  logic                take_single;
  logic signed [25:0]  low_rounded;
  logic [23:0]         position_sum;

  assign ready_pop  = ready_pending && !take_valid;
  assign out_free   = !res_valid || (res_last && res_ready);
  assign out_load   = round_valid && out_free;

  assign time_even   = {entry_even[take_entry][END_W-1], entry_even[take_entry][END_W-1 -: 16]};
  assign time_odd    = {entry_odd[take_entry][END_W-1], entry_odd[take_entry][END_W-1 -: 16]};
  assign time_mean   = 16'((time_even + time_odd + 17'sd1) >>> 1);
  assign take_single = entry_single[take_entry];

  // The 17 x 15 bit product is split at bit 8 of the velocity and summed in
  // the next stage, where the rounding constant only meets the low half.
  assign low_rounded  = product_low + 26'sd128;
  assign position_sum = 24'(product_high + 25'(low_rounded >>> 8));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid    <= 1'b0;
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
      round_valid   <= 1'b0;
    end else begin
      if (ready_pop) begin
        take_valid <= 1'b1;
      end else if (!sum_valid) begin
        take_valid <= 1'b0;
      end
      if (take_valid && !sum_valid) begin
        sum_valid <= 1'b1;
      end else if (!product_valid) begin
        sum_valid <= 1'b0;
      end
      if (sum_valid && !product_valid) begin
        product_valid <= 1'b1;
      end else if (!round_valid) begin
        product_valid <= 1'b0;
      end
      if (product_valid && !round_valid) begin
        round_valid <= 1'b1;
      end else if (out_load) begin
        round_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    velocity <= cfg_velocity;
    if (ready_pop) begin
      take_entry <= ready_order[ready_read_ptr[ENTRY_W-1:0]];
    end
    if (take_valid && !sum_valid) begin
      sum_entry <= take_entry;
      if (take_single) begin
        sum_diff <= '0;
        sum_hit  <= entry_end[take_entry] ? time_odd[15:0] : time_even[15:0];
      end else begin
        sum_diff <= time_even - time_odd;
        sum_hit  <= time_mean;
      end
    end
    if (sum_valid && !product_valid) begin
      product_entry <= sum_entry;
      product_hit   <= sum_hit;
      product_low   <= sum_diff * $signed({1'b0, velocity[7:0]});
      product_high  <= sum_diff * $signed({1'b0, velocity[14:8]});
    end
    if (product_valid && !round_valid) begin
      round_entry    <= product_entry;
      round_hit      <= product_hit;
      round_position <= position_sum;
    end
  end

  // ==========================================================================
  // Result beats
  // ==========================================================================

  logic [AMP_W+FLAG_W-1:0] even_part;
  logic [AMP_W+FLAG_W-1:0] odd_part;
  logic                single_end;
  logic [63:0]         first_beat;
  logic [63:0]         second_beat;
  logic [63:0]         held_beat;

  // A single result leaves the missing end's amplitude and flags at 0.
  assign even_part   = got_even[round_entry] ? entry_even[round_entry][AMP_W+FLAG_W-1:0] : '0;
  assign odd_part    = got_odd[round_entry] ? entry_odd[round_entry][AMP_W+FLAG_W-1:0] : '0;
  assign single_end  = entry_single[round_entry] && entry_end[round_entry];

  assign first_beat  = {entry_tag[round_entry],
                        entry_first_cell[round_entry],
                        entry_strip[round_entry],
                        entry_single[round_entry],
                        single_end,
                        odd_part[3],
                        even_part[3],
                        odd_part[2],
                        even_part[2],
                        odd_part[1],
                        even_part[1],
                        odd_part[0],
                        even_part[0],
                        12'd0,
                        round_hit};
  assign second_beat = {round_position,
                        even_part[FLAG_W +: AMP_W],
                        odd_part[FLAG_W +: AMP_W]};

  assign release_take = res_valid && res_last && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      ev_result <= 1'b0;
    end else begin
      ev_result <= release_take;
      if (out_load) begin
        res_valid <= 1'b1;
        res_last  <= 1'b0;
      end else if (res_valid && res_ready) begin
        res_valid <= !res_last;
        res_last  <= !res_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      res_data  <= first_beat;
      held_beat <= second_beat;
      out_entry <= round_entry;
    end else if (res_valid && !res_last && res_ready) begin
      res_data <= held_beat;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      one_report : assert ($onehot0(done_valid));
      report_to_busy : assert (!report_valid || entry_busy[report_entry]);
      report_once : assert (!report_valid || !(report_end ? got_odd[report_entry] : got_even[report_entry]));
      single_end_matches : assert (!report_valid || !entry_single[report_entry] || (report_end == entry_end[report_entry]));
    end
  end

endmodule
