// ============================================================================
// stx_core_reset.sv  Core reset sequencer in the clk domain
// ============================================================================

module stx_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic axi_busy,
  output logic busy_s,
  output logic rst_dp_n,
  output logic rst_regs_n,
  output logic core_hold,
  output logic hold_s
);

  // ==========================================================================
  // Pending reset
  // ==========================================================================

  // hold keeps any rst_n pulse, however short, until the registers have
  // been reset, because a pulse shorter than a clk period could otherwise
  // end before the front end has closed.
  logic       hold;
  logic       regs_reset;
  logic [2:0] regs_reset_delay;

  // hold clears only after the register reset has been requested on four
  // clk edges. That leaves one axi_clk period between core_ready falling
  // and core_run rising in the front end, whether the request starts at an
  // axi_clk edge or between two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else if (regs_reset & (&regs_reset_delay)) begin
      hold <= 1'b0;
    end
  end

  assign core_hold = hold;

  // plain stages, no functional reset
  stx_sync u_hold_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (hold),
    .data_out (hold_s)
  );

  stx_sync u_busy_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (axi_busy),
    .data_out (busy_s)
  );

  // The registers are reset once the front end is closed and idle. The front
  // end opens its readies only after it has seen busy_s high, so busy_s is
  // high whenever the port is open or a request is with the registers.
  always_ff @(posedge clk) begin
    regs_reset <= hold_s & !busy_s;
  end

  // register reset age
  always_ff @(posedge clk) begin
    regs_reset_delay <= {regs_reset_delay[1:0], regs_reset};
  end

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // Each clear comes from a register of this block. The datapath is cleared
  // from hold_s, not hold, so that it enters reset at an edge at which the
  // registers already refuse requests and discard counter events. The kit multiplexer in
  // front hands the synchronizer the rst_n pin in test mode, so its output
  // is the pin and scan shift through hold or regs_reset never reaches a
  // clear.
  logic regs_clear_n;
  logic dp_clear_n;

  sg13g2_mux2_1 u_regs_source (
    .A0 (!regs_reset),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (regs_clear_n)
  );

  stx_reset_sync u_regs_sync (
    .clk       (clk),
    .rst_in_n  (regs_clear_n),
    .test_mode (test_mode),
    .rst_out_n (rst_regs_n)
  );

  sg13g2_mux2_1 u_dp_source (
    .A0 (!hold_s),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (dp_clear_n)
  );

  stx_reset_sync u_dp_sync (
    .clk       (clk),
    .rst_in_n  (dp_clear_n),
    .test_mode (test_mode),
    .rst_out_n (rst_dp_n)
  );

endmodule
