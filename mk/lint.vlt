// ============================================================================
// lint.vlt  Lint waivers for the RTL and kit models
// ============================================================================

`verilator_config

// kit and bench models are not ours to clean
lint_off -file "*sg13g2_sram/verilog/*"
lint_off -file "*tb/models/*"

// Hand-off registers between clk and axi_clk are cleared synchronously by a
// reset that the rest of the domain uses asynchronously.
lint_off -rule SYNCASYNCNET -file "*rtl/stx_axi_slave.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/stx_regs.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/stx_top.sv"

// the package holds sizes for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/stx_pkg.sv"
