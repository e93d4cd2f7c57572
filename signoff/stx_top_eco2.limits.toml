# Omegna-STX strip timing extractor: the specification's limits for a second ECO of stx_top, the same as the level's.
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                      # ceiling: twice the planned 105,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop on each supply rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks: core at 150 MHz, AXI4-Lite at 75 MHz (core divided by 2, edges aligned), scan shift at 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Port budgets by interface, counted from the mean clock arrival at the registers.
[[timing.port]]
name = "smp_*"                      # sample stream, north edge
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "res_*"                      # result stream, east edge
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axi_*"                    # AXI4-Lite slave, west edge, on axi_clk
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "scan_*"                     # scan ports in every mode: a quarter of the period
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"                          # functional ports during scan shift
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"                          # every port: its driver and load
driver = "sg13g2_buf_4"
load_ff = 25.0

# Throughput: one strip hit per 96/N cycles with N lanes, from the sustained workload's
# lines 'FIGURE hit_interval' (cycles per strip hit) and 'FIGURE lanes' (N).
[[goal]]
figure = "hit_interval_x_lanes"
value = "bench_hit_interval * bench_lanes"
max = 96.0

# Outline: 2.5:1, long side north, at 66% utilization of the frozen RTL's layout,
# which gives a die of 3827.04 x 1530.90 um. The die is paid per square millimeter.
[[goal]]
figure = "die_area_um2"
max = 5858900.0
