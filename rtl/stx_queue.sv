// ============================================================================
// stx_queue.sv  Pulse queue, descriptors and lane dispatch
// ============================================================================

module stx_queue
  import stx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // pulses from the constant-fraction unit
  input  logic                                      pls_valid,
  output logic                                      pls_ready,
  input  logic [PULSE_SAMPLES*SAMPLE_W-1:0]         pls_sample,
  input  logic [PULSE_SAMPLES*TIME_W-1:0]           pls_time,
  input  logic [15:0]                               pls_start,
  input  logic [2:0]                                pls_chan,
  input  logic [15:0]                               pls_tag,
  input  logic [7:0]                                pls_first_cell,
  input  logic                                      pls_amp_only,
  input  logic                                      pls_paired,
  input  logic                                      pls_no_cross,

  // result entry reservation
  output logic                                      rsv_valid,
  input  logic                                      rsv_ready,
  input  logic [ENTRY_W-1:0]                        rsv_entry,
  output logic [15:0]                               rsv_tag,
  output logic [7:0]                                rsv_first_cell,
  output logic [1:0]                                rsv_strip,
  output logic                                      rsv_single,
  output logic                                      rsv_end,

  // fill bus to the lanes
  input  logic [LANES-1:0]                          fill_ready,
  output logic [LANES-1:0]                          fill_sel,
  output logic                                      fill_valid,
  output logic [2:0]                                fill_index,
  output logic [WORD_W-1:0]                         fill_even,
  output logic [WORD_W-1:0]                         fill_odd,
  output logic [15:0]                               fill_start,
  output logic [ENTRY_W-1:0]                        fill_entry,
  output logic                                      fill_end,
  output logic                                      fill_amp_only,
  output logic                                      fill_no_cross,

  // status and events
  output logic                                      queue_idle,
  output logic                                      ev_pulse
);

  localparam int SLOT_W = $clog2(QUEUE_PULSES);
  localparam int PTR_W  = SLOT_W + 1;

  // ==========================================================================
  // Descriptor slots
  // ==========================================================================

  logic [15:0]         desc_tag        [QUEUE_PULSES];
  logic [7:0]          desc_first_cell [QUEUE_PULSES];
  logic [2:0]          desc_chan       [QUEUE_PULSES];
  logic [15:0]         desc_start      [QUEUE_PULSES];
  logic                desc_amp_only   [QUEUE_PULSES];
  logic                desc_paired     [QUEUE_PULSES];
  logic                desc_no_cross   [QUEUE_PULSES];
  logic [ENTRY_W-1:0]  desc_entry      [QUEUE_PULSES];

  // pointers, in order release <= head <= reserve <= tail
  logic [PTR_W-1:0]    tail_ptr;
  logic [PTR_W-1:0]    reserve_ptr;
  logic [PTR_W-1:0]    head_ptr;
  logic [PTR_W-1:0]    release_ptr;

  logic [SLOT_W-1:0]   tail_slot;
  logic [SLOT_W-1:0]   reserve_slot;
  logic                queue_full;

  assign tail_slot    = tail_ptr[SLOT_W-1:0];
  assign reserve_slot = reserve_ptr[SLOT_W-1:0];
  assign queue_full   = (tail_ptr[SLOT_W] != release_ptr[SLOT_W]) && (tail_slot == release_ptr[SLOT_W-1:0]);

  // ==========================================================================
  // Pulse write
  // ==========================================================================

  logic [2:0]          write_index;
  logic                write_step;
  logic                pls_ready_q;
  logic                pls_take;
  logic                write_enable;
  logic [7:0]          write_addr;
  logic [31:0]         write_even;
  logic [31:0]         write_odd;

  // Words 0 to 6 are written while the pulse waits on pls_ready, which is
  // raised only for word 7, because the fields hold while pls_valid is high.
  // pls_valid cannot fall before the transfer, so the descriptor write takes
  // pls_ready alone and keeps the input port off its wide enable.
  assign write_step = pls_valid && ((write_index != 3'd0) || !queue_full);
  assign pls_take   = pls_ready_q;
  assign pls_ready  = pls_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index  <= 3'd0;
      pls_ready_q  <= 1'b0;
      write_enable <= 1'b0;
      tail_ptr     <= '0;
      ev_pulse     <= 1'b0;
    end else begin
      write_enable <= write_step;
      pls_ready_q  <= write_step && (write_index == 3'd6);
      ev_pulse     <= pls_take;
      if (write_step) begin
        write_index <= write_index + 3'd1;
      end
      if (pls_take) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
    end
  end

  // word pair registers at the SRAM write port
  always_ff @(posedge clk) begin
    write_addr <= {tail_slot, write_index};
    write_even <= {2'b00,
                   pls_time[(2*write_index)*TIME_W +: TIME_W],
                   pls_sample[(2*write_index)*SAMPLE_W +: SAMPLE_W]};
    write_odd  <= {2'b00,
                   pls_time[(2*write_index+1)*TIME_W +: TIME_W],
                   pls_sample[(2*write_index+1)*SAMPLE_W +: SAMPLE_W]};
  end

  // descriptor write
  always_ff @(posedge clk) begin
    if (pls_take) begin
      desc_tag[tail_slot]        <= pls_tag;
      desc_first_cell[tail_slot] <= pls_first_cell;
      desc_chan[tail_slot]       <= pls_chan;
      desc_start[tail_slot]      <= pls_start;
      desc_amp_only[tail_slot]   <= pls_amp_only;
      desc_paired[tail_slot]     <= pls_paired;
      desc_no_cross[tail_slot]   <= pls_no_cross;
    end
  end

  // ==========================================================================
  // Result entry reservation
  // ==========================================================================

  logic                rsv_valid_q;
  logic                rsv_take;
  logic                reserve_pending;
  logic                reserve_needs_entry;
  logic                partner_step;
  logic                partner_due;
  logic [ENTRY_W-1:0]  last_entry;

  // The odd end of a paired strip follows its even end, so it takes the
  // entry reserved just before it without a request of its own.
  assign reserve_pending     = reserve_ptr != tail_ptr;
  assign reserve_needs_entry = !desc_paired[reserve_slot] || !desc_chan[reserve_slot][0];
  assign partner_step        = !rsv_valid_q && reserve_pending && !reserve_needs_entry;
  assign rsv_take            = rsv_valid_q && rsv_ready;
  assign rsv_valid           = rsv_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsv_valid_q <= 1'b0;
      reserve_ptr <= '0;
      partner_due <= 1'b0;
    end else begin
      if (rsv_valid_q) begin
        if (rsv_ready) begin
          rsv_valid_q <= 1'b0;
          reserve_ptr <= reserve_ptr + 1'b1;
          partner_due <= !rsv_single;
        end
      end else if (reserve_pending) begin
        if (reserve_needs_entry) begin
          rsv_valid_q <= 1'b1;
        end else begin
          reserve_ptr <= reserve_ptr + 1'b1;
          partner_due <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rsv_valid_q) begin
      rsv_tag        <= desc_tag[reserve_slot];
      rsv_first_cell <= desc_first_cell[reserve_slot];
      rsv_strip      <= desc_chan[reserve_slot][2:1];
      rsv_single     <= !desc_paired[reserve_slot];
      rsv_end        <= desc_chan[reserve_slot][0];
    end
    if (rsv_take) begin
      last_entry <= rsv_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rsv_take) begin
      desc_entry[reserve_slot] <= rsv_entry;
    end else if (partner_step) begin
      desc_entry[reserve_slot] <= last_entry;
    end
  end

  // ==========================================================================
  // Dispatch and SRAM read
  // ==========================================================================

  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    lane_hold;
  logic [LANES-1:0]    lane_open;
  logic [LANES-1:0]    lane_pick;
  logic                read_active;
  logic [2:0]          read_index;
  logic                read_last;
  logic                dispatch;
  logic [SLOT_W-1:0]   xfer_slot;
  logic [LANES-1:0]    xfer_lane;

  // A lane keeps fill_ready high for a few cycles after its fill starts, so
  // the lane of the transfer in flight is held out of the choice.
  assign lane_hold = read_active ? xfer_lane : '0;
  assign lane_open = lane_ready & ~lane_hold;
  assign read_last = read_active && (read_index == 3'd7);
  assign dispatch  = (head_ptr != reserve_ptr) && (!read_active || read_last) && (|lane_open);

  always_comb begin
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_open[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready  <= '0;
      read_active <= 1'b0;
      read_index  <= 3'd0;
      head_ptr    <= '0;
      release_ptr <= '0;
      xfer_lane   <= '0;
    end else begin
      lane_ready <= fill_ready;
      if (dispatch) begin
        read_active <= 1'b1;
        read_index  <= 3'd0;
        head_ptr    <= head_ptr + 1'b1;
        xfer_lane   <= lane_pick;
      end else if (read_active) begin
        read_active <= !read_last;
        read_index  <= read_index + 3'd1;
      end
      if (read_last) begin
        release_ptr <= release_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      xfer_slot <= head_ptr[SLOT_W-1:0];
    end
  end

  // ==========================================================================
  // Queue SRAMs, even samples in 0 and odd samples in 1
  // ==========================================================================

  logic [7:0]          read_addr;
  logic [31:0]         read_even;
  logic [31:0]         read_odd;
  logic [3:0]          unused_read_bits;

  assign read_addr        = {xfer_slot, read_index};
  assign unused_read_bits = {read_even[31:WORD_W], read_odd[31:WORD_W]};

  stx_sram_queue u_sram_even (
    .clk        (clk),
    .write      (write_enable),
    .write_addr (write_addr),
    .wdata      (write_even),
    .read       (read_active),
    .read_addr  (read_addr),
    .rdata      (read_even)
  );

  stx_sram_queue u_sram_odd (
    .clk        (clk),
    .write      (write_enable),
    .write_addr (write_addr),
    .wdata      (write_odd),
    .read       (read_active),
    .read_addr  (read_addr),
    .rdata      (read_odd)
  );

  // ==========================================================================
  // Fill bus
  // ==========================================================================

  logic                sram_valid;
  logic [2:0]          sram_index;
  logic [LANES-1:0]    sram_lane;
  logic                bus_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_index <= 3'd0;
      sram_lane  <= '0;
      bus_valid  <= 1'b0;
      fill_valid <= 1'b0;
      fill_index <= 3'd0;
      fill_sel   <= '0;
    end else begin
      sram_valid <= read_active;
      sram_index <= read_index;
      sram_lane  <= xfer_lane;
      bus_valid  <= sram_valid;
      fill_valid <= sram_valid;
      fill_index <= sram_index;
      fill_sel   <= sram_valid ? sram_lane : '0;
    end
  end

  // The read registers take the SRAM outputs with no logic in front, because
  // the macro's clock to output leaves little of the cycle.
  always_ff @(posedge clk) begin
    fill_even <= read_even[WORD_W-1:0];
    fill_odd  <= read_odd[WORD_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (sram_valid && (sram_index == 3'd0)) begin
      fill_start    <= desc_start[xfer_slot];
      fill_entry    <= desc_entry[xfer_slot];
      fill_end      <= desc_chan[xfer_slot][0];
      fill_amp_only <= desc_amp_only[xfer_slot];
      fill_no_cross <= desc_no_cross[xfer_slot];
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign queue_idle = (tail_ptr == release_ptr) && (write_index == 3'd0) && !sram_valid && !bus_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      pls_held : assert ((write_index == 3'd0) || pls_valid);
      partner_follows : assert (rsv_valid_q || !reserve_pending || (reserve_needs_entry != partner_due));
      one_lane : assert (!dispatch || $onehot(lane_pick));
    end
  end

endmodule
