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

![Routed layout of stx_top](doc/images/stx_top_route.png)

*Routed layout from run R17, drawn by `make route-picture`: the Metal5
wiring covers most of the die, the calibration stacks show in the north
corners and the templates on the south edge, and the queue SRAMs stand
back to back under the wires at the centre of the north band. Pins:
samples north, results east, AXI and clocks west.*

## Targets and measured results

Figures are those of run R17 (commit 92db7fd) unless the run column says
otherwise. Timing is at the slow corner (1.08 V, 125 C) in `func` with 5%
derate and 0.2 ns uncertainty. The routed figures come from the layout
tool's extraction after the routed repair, or from the sign-off command's
routed checks where they say so; the whole sign-off has not been run on
this layout yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 6.667 ns at the slow corner, setup met in every mode and corner | setup WNS -1.417 ns, 217 of 55,311 ends, sign-off's routed slack check; -0.162 ns before and +0.003 ns after the routed repair on the layout tool's extraction | R17 |
| Hold | met at the slow and fast corners, 50 ps uncertainty | -0.017 ns on 3 ends at the fast corner in func and shift; met at the slow corner | R17 |
| Throughput | hit interval x lanes at most 96 | 48.00 x 2 = 96.0 | sign-off bench, workload run |
| Lanes | 2 to 5, placed count nearest 105,000 | 2 | R01, R04 |
| Placed cells | about 105,000 (ceiling 210,000) | 150,254 placed; 166,948 routed without fill | R17 |
| Outline | 2.5:1, long side north | 3808.32 x 1523.34 um die, 2.5000:1 | R03 |
| Utilization | 66% after tree and repair | 66.2% routed, without fill; 66% would need a 3817.44 x 1527.12 um die | R17 |
| Loop latency | at most 32 cycles | 28 cycles in both lanes of the routed netlist | R17 |
| Stage balance | every loop stage within 1.5 ns of the worst | 0 misses, routed and extracted; worst stage 5.084 ns | R17 |
| Sinks per flop | at most 24 after repair | 20 flop outputs over 24, largest 32 (1,499 clones) | R17 |
| Clock trees | within 150 ps of each other; SRAM clock 0.3 to 0.5 ns ahead | 0.759 ns apart on the routed layout; SRAM leads 0.175 to 0.413 ns | R17 |
| Scan | 16 chains, each in one clock domain | chain check and shift test pass on the routed netlist | R17 |
| Routing | no violation | 0 router markers, 0 antenna violations; sign-off's placement, grid, macro, routing, antenna and constraint checks pass | R17 |
| IR drop, DRC, LVS, power | sign-off | not run on this layout | - |
| Mutants | 26 of 30 and 14 of 20 caught | pass (survivors in `doc/verification.rst`) | sign-off mutants run |
| Equivalence | netlists equal to the RTL | synthesized netlist proved; placed netlist proved through it; routed netlist not proved (clone fold) | R17 |
| Reset | no control output unknown after reset; R6 sweep | routed netlist known after reset; 536 sweep cases pass on the synthesized netlist | R17 |

The design is not signed off. The misses are listed in `signoff/pending`
with their figures and causes; the whole sign-off (`make signoff`: DRC,
LVS, IR drop, power, the netlist benches and coverage on this layout) is
the next step.

## Using the repository

`make test` is the test command, and CI runs it: the model's unit tests,
the unit testbenches, the sign-off command's lock, design, bench and mutant
checks, synthesis with the sinks-per-flop check and the equivalence proof
of the synthesized netlist, the gate-level reset checks, the flow through
placement with the floorplan, scan chain and shift checks and the early
sign-off, then the clock tree, routing and the routed repair, the sign-off
command's placement, macro, grid, routing, antenna, slack and constraint
checks on the routed layout, the proof of the routed netlist and its sinks
and scan checks. A failure passes only where `signoff/pending` lists it. The
whole run takes about two hours, most of it in detailed routing.
`make signoff` builds to GDS and runs the whole sign-off and every check of
the project on the routed database. `make bench` runs the top-level
testbench alone, and `make flow` the flow through placement.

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
