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

*Routed layout from run R24, drawn by `make route-picture`: the Metal5
wiring covers most of the die, the calibration stacks show in the north
corners and the templates on the south edge, and the queue SRAMs stand
back to back under the wires at the centre of the north band. Pins:
samples north, results east, AXI and clocks west.*

## Targets and measured results

Figures are those of run R24 (commit e81f7f0) unless the run column says
otherwise. Timing is the sign-off command's on the routed, extracted layout,
in both modes at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners, with 5% derate and 0.2 ns setup and 50 ps hold uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 6.667 ns at the slow corner, setup met in every mode and corner | met: sign-off slack check 39 of 39 items, both modes, three corners | R24 |
| Hold | met at every corner | met at the slow, typical and fast corners in both modes | R24 |
| Slew, load, fanout | Liberty's and the SDC's limits, 8 loads | met, 19 of 19 items | R24 |
| Clock pin slew | at most 150 ps at the typical corner | 353.7 ps on 44 of 27,803 clock pins (calibration capture registers), listed; 96.2 ps with the leaves in the channels, a run that missed setup | R24, R26 |
| Throughput | hit interval x lanes at most 96 | 48.00 x 2 = 96.0 | sign-off bench, workload run |
| Lanes | 2 to 5, placed count nearest 105,000 | 2 | R01, R04 |
| Placed cells | about 105,000 (ceiling 210,000) | 167,174 routed without fill, 3,144,021 um2 | R24 |
| Outline | 2.5:1, long side north | 3808.32 x 1523.34 um die, 2.5000:1 | R03 |
| Utilization | 66% after tree and repair | 66.6% routed, without fill; 66% needs a 3827.04 x 1530.90 um die | R24 |
| Loop latency | at most 32 cycles | 28 cycles in both lanes of the routed netlist | R24 |
| Stage balance | every loop stage within 1.5 ns of the worst | 0 misses, routed and extracted; worst stage 5.925 ns (s07) | R24 |
| Sinks per flop | at most 24 after repair | met on the routed netlist (2,034 clones) | R24 |
| Clock trees | within 150 ps of each other; SRAM clock 0.3 to 0.5 ns ahead | 0.112 ns apart; SRAM leads 0.187 to 0.447 ns, two below 0.3 | R24 |
| Scan | 16 chains, each in one clock domain | chain check and shift test pass on the routed netlist | R24 |
| Routing | no violation | 0 router markers, 0 antenna violations; placement, grid, macro, routing, antenna, constraint and exception checks pass | R24 |
| Equivalence | netlists equal to the RTL | synthesized, placed and routed netlists proved; sign-off's equiv check passes | R24 |
| Reset | no control output unknown after reset; R6 sweep | routed netlist known after reset; 536 sweep cases pass on the synthesized and the routed netlist, without delays | R24 |
| Mutants | 26 of 30 and 14 of 20 caught | pass (survivors in `doc/verification.rst`) | sign-off mutants run |
| Coverage | 90% of lines and branches | 99.71% of lines, 98.54% of branches | R24 |
| DRC, LVS, IR drop, power | sign-off | see the sign-off section below | R24 |

## Sign-off

`make signoff` runs the sign-off command on the routed DEF and GDS of R24 in
both modes at the three corners, and then the project's own checks of the
routed database. The command's whole run on R24 (configuration of commit
1133959, with `--record`) ended `SIGNOFF OPEN stx_top (not signed off): 27
passed; open: rtl, clocks`. Its misses are listed in `signoff/pending` with
their figures and causes; `runs/r24_sram_taps.rst` and
`runs/evidence/r24_signoff_whole.txt` hold the excerpts, and
`runs/signoff.csv` holds the run's main figures, written by the sign-off
command's `--record` for its record check.

| Checks | Result |
|---|---|
| lock, design, size, bench, structure, mutants, coverage, gatesim | pass; coverage 99.71% of lines, 98.54% of branches |
| placement, grid, macros, routing, antenna, parasitics, corners | pass |
| slack, electrical, constrained, exceptions, sdc, crossings | pass; setup +0.220 ns, hold +0.082 ns |
| equiv (routed against synthesized netlist), power, IR drop, LVS | pass; 146.38 mW, IR drop 2.65 mV (0.22%) |
| DRC | pass, 3 of 3: the kit's main deck (front end, back end, wells, in tiles) with no marker; the extra rule sets are left out of the whole run (see below) |
| clocks | open: 353.7 ps of clock pin slew at the typical corner on 44 capture registers in the calibration channels (limit 150 ps) |
| rtl | open, rows with reasons beginning `tool:`: register clones without a partner |
| goals | pass |
| frozen, rebuilt, levels, faults | not applicable (nothing listed) |

The kit's extra DRC rule sets are left out of the whole run
(`[decks] extra_rules = false`, which the command prints on every run), as
a release of over 10,000 cells leaves them out: on R24, sets 0 and 4 had
not ended after more than two hours on one thread each. Sets 1, 2, 3 and 5
ended with no marker on R24. `make signoff-drc-extra` runs all six alone;
its run on R24 is in the row below.

| Extra rule sets, `make signoff-drc-extra` on R24 | Result |
|---|---|
| sets 1, 2, 3, 5 and the main deck | ended; their report files hold no marker (sets 1 to 3 and 5 in 21 to 57 minutes) |
| set 4 | ended after 3 h 22 min; its report file holds no marker |
| set 0 | still running after 3 h 40 min when the session had to land, so this run has no verdict line; the sign-off command's verdict on the extra rules is missing |

The rtl check found no partner for most register clones of the cloning
step, and so left the registers behind them unmatched; tried again with
version 1.6d of the command, it gave the same counts. Its own equiv check of
the routed netlist passes, and the equivalence checker's proofs
(`make equiv-synth equiv-final`, run in CI) chain the routed netlist to the
RTL; they stand in for the rtl check, which stays open with a reason
beginning `tool:`. The project's own checks on R24 pass except utilization
(66.6%) and the leads of two calibration SRAM clocks, both listed. Runs R25
and R26 moved the clock leaves into the calibration channels, which cleared
the clock pin slew and the two leads but missed setup or the tree gap
(`runs/r25_channel_clock.rst`); R24 stays the layout of this pass.

## Using the repository

`make test` is the test command, and CI runs it: the model's unit tests,
the unit testbenches, the sign-off command's lock, design, bench and mutant
checks, synthesis with the sinks-per-flop check and the equivalence proof
of the synthesized netlist, the gate-level reset checks, the flow through
placement with the floorplan, scan chain and shift checks and the early
sign-off, then the clock tree, routing and the routed repair, the sign-off
command's placement, macro, grid, routing, antenna, slack, limit and
constraint checks on the routed layout, the proof of the routed netlist and
its sinks and scan checks. A failure passes only where `signoff/pending`
lists it. The whole run took 50 minutes on a clean clone of commit 5152fee
with an empty home folder, 21 of them in the sign-off command's routed
checks, while the extra DRC rule sets ran beside it; all 21 stages passed
and it rebuilt R24's routed DEF bit for bit. CI needs about 10 GB of free
disk for its build folder (9.1 GB in an earlier rehearsal): a run on a full
disk failed in compiling and synthesis.
`make signoff` builds to GDS and runs the whole sign-off and every check of
the project on the routed database, and `make signoff-drc-extra` the
kit's extra DRC rule sets alone on the same GDS. `make bench` runs the top-level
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
