// ============================================================================
// stx_tb_probe.sv  Reset sequence states bound into stx_top for stx_tb
// ============================================================================

// The top-level bench judges the reset sequence at the ports. This probe
// gives it the internal states as well, so that the project's runs also
// check that no transfer is taken while stx_regs is in reset, that
// stx_regs is not reset while the port is open or a request is with it,
// and the handshakes between the reset synchronizers. Runs without this file keep
// the port checks alone.
module stx_tb_probe (
  input logic regs_rst_n,
  input logic dp_rst_n,
  input logic core_run,
  input logic core_ready,
  input logic clk_ready,
  input logic write_turn,
  input logic aw_full,
  input logic w_full,
  input logic req,
  input logic front_rst_n
);

  initial stx_tb.probe_present = 1;

  always @* begin
    stx_tb.probe_regs_rst_n   = regs_rst_n;
    stx_tb.probe_dp_rst_n     = dp_rst_n;
    stx_tb.probe_core_run     = core_run;
    stx_tb.probe_core_ready   = core_ready;
    stx_tb.probe_clk_ready    = clk_ready;
    stx_tb.probe_write_waits  = write_turn && aw_full && w_full;
    stx_tb.probe_req          = req;
    stx_tb.probe_front_rst_n  = front_rst_n;
  end

endmodule

bind stx_top stx_tb_probe u_probe (
  .regs_rst_n  (u_regs.rst_n),
  .dp_rst_n    (rst_dp_n),
  .core_run    (u_axi.core_run),
  .core_ready  (core_ready),
  .clk_ready   (clk_ready),
  .write_turn  (u_axi.write_turn),
  .aw_full     (u_axi.aw_full),
  .w_full      (u_axi.w_full),
  .req         (u_axi.req),
  .front_rst_n (rst_axi_n)
);
