// ============================================================================
// stx_reset_sync.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

module stx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic clear_n;

  // Test mode keeps the stages out of reset, because a synchronizer whose
  // input is a register's output would otherwise be cleared by the scan
  // data shifting through that register.
  assign clear_n = rst_in_n | test_mode;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode takes the reset from the pin. The bypass is one kit
  // multiplexer, so that synthesis adds no consensus term from rst_in_n,
  // which the timer would see as a path around the synchronizer.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
