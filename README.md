# Omegna-STX strip timing extractor

Omegna-STX is the digital back end of an eight-channel, 5 GS/s
switched-capacitor-array MCP digitizer, built as one flat block, `stx_top`,
in IHP SG13G2 at 150 MHz. It corrects every sample with per-cell pedestal and
time calibration, drops channels without a pulse, times each pulse by
constant fraction and then by an iterated, linearized template fit in
`stx_pkg::LANES` fit lanes, pairs the two ends of each of the four strips and
sends hit time and position on a result stream. Eight SRAMs at two lanes
hold the calibration, the pulse queue and the templates; an AXI4-Lite port
on a clock of half the rate loads them and reads the counters.

![Placed layout of stx_top](doc/images/stx_top_place.png)

*Placed layout from run R06: calibration stacks in the north corners, the
queue stack at the centre of the north band, two lanes with their templates
on the south edge. Pins: samples north, results east, AXI and clocks west.*

## Targets and measured results

The figures of R06 come from commit cf90943 and those of R08 from commit
5221901. Timing is at the slow corner (1.08 V, 125 C) in `func` with 5%
derate and 0.2 ns uncertainty, with placement parasitics because nothing is
routed yet: R06 under ideal clocks, R08 with the clock trees built.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 6.667 ns at the slow corner, WNS no worse than -0.33 ns at placement | setup WNS -0.051 ns (clk), +2.641 ns (axi_clk), after placement with scan chains | R06 |
| Throughput | hit interval x lanes at most 96 | 48.00 x 2 = 96.0 | sign-off bench, workload run |
| Lanes | 2 to 5, placed count nearest 105,000 | 2 | R01, R04 |
| Placed cells | about 105,000 (ceiling 210,000) | 144,103, ties included, before the clock tree | R06 |
| Outline | 2.5:1, long side north | 3808.32 x 1523.34 um die, 2.5000:1 | R03 |
| Utilization | 66% after tree and repair | 59.3% after placement | R06 |
| Loop latency | at most 32 cycles | 28 cycles by design, lane bench | lane unit bench |
| Stage balance | every loop stage within 1.5 ns of the worst | 0.718 ns from the worst to the shortest stage, after placement | R06 |
| Sinks per flop | at most 24 after repair | queue fill-bus registers 3 at synthesis; 135 other flop outputs over 24 wait for the cloning step | R05 |
| Hold | met at slow and fast corners | +0.209 ns slow, +0.100 ns fast after the tree and repair | R08 |
| Core clock after the tree | 6.667 ns at the slow corner | setup WNS -0.344 ns after tree and repair, placement parasitics | R08 |
| Clock trees | within 150 ps of each other; SRAM clock 0.3 to 0.5 ns ahead | 0.108 ns apart; SRAM leads 0.334 to 0.464 ns | R08 |
| Scan | 16 chains, each in one clock domain | 16 chains stitched by location, shift test passes on every chain | R06 |
| Routing, IR drop, DRC, LVS, antennas | sign-off | not measured: global routing overflows 214,594 tracks around the queue stack, so nothing is routed yet | R08 |
| Mutants | 26 of 30 and 14 of 20 caught | pass (survivors in `doc/verification.rst`) | sign-off mutants run |
| Equivalence | netlists equal to the RTL | synthesized netlist proved; placed netlist with scan chains undecided | R07 |

The design is not signed off. Setup after the clock tree, the queue stack's
routing congestion, cloning, routing, GDS and the full sign-off in both
modes are the next step, and their misses will stand in `signoff/pending`.

## Using the repository

`make test` is the test command, and CI runs it: the model's unit tests,
the unit testbenches, the sign-off command's lock, design, bench and mutant
checks, synthesis with the sinks-per-flop check and the equivalence proof
of the synthesized netlist against the RTL, the flow through placement
with the floorplan check, the scan chain check and shift test on the placed
netlist, and the early sign-off of the constraints on the placed layout.
`make bench` runs the top-level testbench alone, `make flow` the flow
through placement, and `make timing` and `make stage-balance` report the
placed timing by path group and by loop stage. `make cts`,
`make clock-report` and `make groute` build and check the clock trees and
route globally; they are not yet part of the test command.

The sign-off command `signoff` and the tools named in [tools/](tools/) must
be installed. Synthesis, placement, simulation and equivalence use the tools
listed in `tools/README.rst`; OpenROAD draws the pictures.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbenches, model tests and generated test cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, grid, placement, clock tree and routing settings and hooks |
| `signoff/`, `design.json` | sign-off configuration and locked limits |
| `doc/` | specification, interface, review findings, verification plan, flow |
| `runs/` | run table and run records |
| `tools/` | tool commands, synthesis script and tool notes |
