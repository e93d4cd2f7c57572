`timescale 1ns/1ps
// Diagnostic logger of the reset pins for the timing-annotated runs
// (make eco1-tchk-slow, eco1-tchk-fast): prints every edge of rst_n and
// axi_rst_n of the bench stx_gate_sweep_tb as 'RSTLOG <ps> <pin> <value>', which
// scripts/tchk_by_reset.py reads beside the timing check report. It is
// bound into the bench and changes nothing of it.
module rst_log_sweep (input logic rst_n, input logic axi_rst_n);
  always @(rst_n)     $display("RSTLOG %0.0f rst_n %b", $realtime * 1000.0, rst_n);
  always @(axi_rst_n) $display("RSTLOG %0.0f axi_rst_n %b", $realtime * 1000.0, axi_rst_n);
endmodule

bind stx_gate_sweep_tb rst_log_sweep u_rst_log (.rst_n(rst_n), .axi_rst_n(axi_rst_n));
