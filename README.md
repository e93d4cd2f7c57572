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

![Layout of stx_top by unit](doc/images/stx_top_units.png)

*Routed layout of run R32 (release 1.1: ECO 1 on R30, commit c4ee9ba),
drawn by `make eco1-picture`: cells coloured by unit, the eight SRAMs in
dark blue (calibration stacks in the north corners, the queue pair at the
centre of the north band, the templates on the south edge), clock tree
buffers dark grey, the other buffers, ties, restructured cells and the ECO's
copied cells light grey, and the TopMetal1 supply straps as thin vertical
lines. Pins: samples north, results east, AXI, resets, test and clocks west.*

## Releases

Release 1.1 is the routed layout R32: release 1.0's layout R30 with the
functional ECO 1, which mends the reset crossing of the AXI front end. The
fault of release 1.0 was found by its own timing-annotated runs: an access
cut by a `rst_n` reset could lose its SLVERR answer. The RTL and flow of
release 1.0 stay frozen, and `make` still rebuilds R30 bit for bit. The
ECO's RTL and testbench changes are patches in `eco/`, and the ECO is a
scripted stage on R30's routed database (`make eco1-route`, described in
`doc/flow.rst`, section 11, and `runs/r31_eco1_reset_crossing.rst`). The
release notes are `doc/release.rst`, and the integrator's changes are in
`doc/integration.rst`, section 11.

## Targets and measured results

Figures are those of run R32, unless the run column says otherwise. Timing
is the sign-off command's on the routed, extracted layout, in both modes at
the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, with 5%
derate and 0.2 ns setup and 50 ps hold uncertainty.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 6.667 ns at the slow corner, setup met in every mode and corner | met, +0.026 ns; slack check 39 of 39 items | R32 | closed |
| Hold | met at every corner | met, +0.092 ns at the fast corner | R32 | closed |
| Slew, load, fanout | Liberty's and the SDC's limits, 8 loads | met, 19 of 19 items | R32 | closed |
| Clock pin slew | at most 150 ps at the typical corner | 100.7 ps | R32 | closed |
| Clock trees | within 150 ps of each other; SRAM clock 0.3 to 0.5 ns ahead | 0.046 ns apart; SRAM leads 0.305 to 0.424 ns | R32 | closed |
| Throughput | hit interval x lanes at most 96 | 48.00 x 2 = 96.0 | sign-off bench | closed |
| Lanes | 2 to 5, placed count nearest 105,000 | 2 | R01, R04 | closed |
| Placed cells | about 105,000 (ceiling 210,000) | 166,477 without fill, 3,150,354 um2 | R32 | closed |
| Outline | 2.5:1, long side north, die at most 5,858,900 um2 | 3827.04 x 1530.90 um, 5,858,816 um2 | R32 | closed |
| Utilization | 66% after tree and repair | 66.02% without fill | R32 | open (`signoff/pending`) |
| Loop latency | at most 32 cycles | 28 cycles in both lanes of the routed netlist | R32 | closed |
| Stage balance | every loop stage within 1.5 ns of the worst | 0 misses, routed and extracted; worst stage 5.984 ns | R32 | closed |
| Sinks per flop | at most 24 after repair | met on the routed netlist (2,032 clones) | R32 | closed |
| Scan | 16 chains, each in one clock domain | chain check and shift test pass on the routed netlist; the 7 new registers join the `axi_clk` chain (174 flops) | R32 | closed |
| Routing | no violation | 0 router markers, 0 antenna violations | R32 | closed |
| Global routing | no overflow before detailed routing | R30's 1,330 tracks over the cut capacities; the ECO's incremental route added none | R30, R32 | open |
| Equivalence | netlists equal to the RTL | patched synthesized netlist proved equal to the patched RTL; routed netlist proved equal to the composed netlist; sign-off's equiv and rtl checks pass: equiv against the composed netlist, rtl against the patched RTL (1,754 of 85,429 compare points of the SRAM pins rest on its random cycles) | R32 | closed |
| Reset | no control output unknown after reset; sweep; first access after reset | reset X check and 536 sweep cases pass without delays; with the routed delays the workload passes, the reset test's bench passes and the sweep passes 536 of 536 cases and R30's 21 missed cases at both corners, but the reset runs report setup timing checks (slow 141 and 2,895, fast 3 and 759), all while a reset pin is low | R32 | open (`signoff/pending`, `sdf_resets`) |
| Reset rule | no port accepts a transfer while the logic behind it is in reset | readies fall two `axi_clk` edges after `rst_n`, a transfer in that window is answered SLVERR and never reaches the core (specification, section 5.4) | R32 | open, for the customer's acceptance |
| ECO size | goals set from the patch: cells added and removed at most 650 each, none moved, nets rerouted at most 1,200 | 508 added, 500 removed, 0 moved, 1,335 nets rerouted | R32 | open (`signoff/pending`) |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 90% and 80%; four mutants of the ECO's logic fail the reset test | R32 sign-off | closed |
| Coverage | 90% of lines and branches | 99.85% of lines, 98.92% of branches | R32 sign-off | closed |
| DRC, LVS, IR drop, power | sign-off | see the sign-off section below | R32 | see below |

## Sign-off

Release 1.1 is judged by the sign-off command's whole runs on R32, each
with the lock beside it (lock check 2 of 2), under
`signoff/stx_top_eco1.toml`. Its third whole run (the second was cut off
with the machine that ran it), on R32 rebuilt on a new machine from the
committed files, at commit 933bfd5 in a clean worktree, ended `SIGNOFF OPEN
stx_top_eco1 (not signed off): 30 passed; open: goals`
(`runs/evidence/r32_signoff_whole.txt`): every check passed but the ECO's
own goal on rerouted nets, which `signoff/pending` lists. Release 1.1 is
therefore not signed off by the sign-off command, and is released with that
item open. Its figures equal those of the first run, and the record check
held all 18 within `runs/signoff.csv`. The release bars (`signoff run
--release`) were not run for release 1.1: with an item open they cannot
pass.

The first whole run (`--record`, commit 3f12d70) wrote the figures of
`runs/signoff.csv` (rows `stx_top_eco1`) and passed 27 checks. It failed
three: its crossing entry for the new synchronizer matched no crossing,
because the command takes `clk` and `axi_clk` as one domain and leaves
reset-domain crossings out; its proof against the patched synthesis left
260 lane registers undecided after 3,400 s, because the patched synthesis
draws the lanes anew; and the ECO's own goal on rerouted nets
(`runs/evidence/r32_signoff_first.txt`). The crossing entry gave way to the
project's own check of the synchronizer (`make eco1-sync-check`, a
`tool:` row in `signoff/pending`), and the proof now compares the layout
with the composed netlist, R30's synthesis with the same edits as the
layout's, which the equivalence checker proves equal to the routed netlist.
The goal's miss stays.

| Checks | Result (R32) |
|---|---|
| design, size, bench, structure, mutants, coverage, gatesim | pass; coverage 99.85% of lines, 98.92% of branches |
| placement, grid, macros, routing, antenna, parasitics, corners | pass |
| slack, electrical, constrained, exceptions, sdc, crossings, clocks | pass; setup +0.026 ns, hold +0.092 ns, clock pin slew 100.7 ps |
| frozen | pass, 6 of 6: ports, pins, pin order and outline unchanged, no cell of R30 moved, 500 removed by the listed rules |
| equiv, rtl | pass; equiv 6 of 6 against the composed netlist, rtl 7 of 7 against the patched RTL, 1,754 of its 85,429 compare points (SRAM pins of the lanes) resting on 20,000 random cycles |
| power, IR drop, LVS, DRC | pass; 145.41 mW, IR drop 2.03 mV (0.17%), DRC 3 of 3 on the kit's main deck |
| goals | open: nets rerouted 1,335 against the ECO's goal of 1,200; cells added 508 and removed 500 (at most 650 each), none moved; hit interval x lanes 96; die 5,858,816 um2 |
| record | pass, 18 of 18 figures within `runs/signoff.csv` (rows `stx_top_eco1`, from the first whole run) |

The project's own checks of R32 (`make eco1-checks`) pass: the
synchronizer's structure, the scan chains and the shift test through every
chain, sinks per flop, loop latency (28 cycles), stage balance (0 misses,
worst stage 5.984 ns), the clock trees (0.046 ns apart, SRAM leads 0.305 to
0.424 ns), the reset X check and 536 reset sweep cases without delays, with
utilization as a listed miss (`runs/evidence/r32_own_checks.txt`).

`make signoff` was run from a clean clone of commit 90c7b68 with the lock
beside it and an empty build folder. It rebuilt R30 and R32 to GDS (both
routed DEFs bit for bit equal to the working build's), ran both whole
sign-offs and the own checks of both databases, and exited 0 in 103
minutes (6,176 s): release 1.0 ended `SIGNOFF PASS stx_top: 30 passed`,
release 1.1 `SIGNOFF OPEN stx_top_eco1 (not signed off): 30 passed; open:
goals` with the same figures as above, each lock check 2 of 2, and the own
checks of both passed with utilization as their listed miss
(`runs/evidence/make_signoff_clean_1_1.txt`).

With the routed netlist's delays (`make eco1-sdf-sim-slow`,
`eco1-sdf-sim-fast`, `eco1-cases-slow`, `eco1-cases-fast`), the workload
passes at both corners with no timing check. The reset test's bench passes
at both corners, and the reset sweep passes all 536 cases and the 21 cases
that missed on R30 at both corners, with no miss (R30: 15 of 536 missed at
the slow corner, 6 at the fast one). The reset test and the sweeps still
report setup timing checks on scan flops (slow: 141 in the reset test, 2,895
in the sweep; fast: 3 and 759), and these targets fail on any timing check,
so they fail. `make eco1-tchk-slow` and `eco1-tchk-fast` put every check
while a reset pin is low, at most 7.44 ns after it fell, none with both pins
high; one of them is on an `axi_clk` flop that is not in reset, bit 13 of
`u_axi.s_axi_rdata`, in two slow-corner cases that passed
(`runs/r31_eco1_reset_crossing.rst`, `runs/evidence/r32_sdf_runs.txt`).

Open items, in `signoff/pending` and the release note (`doc/release.rst`):

- The ECO's goal on rerouted nets: 1,335 against 1,200, set before the run
  and kept; its estimate left out the nets of the old cones that the ECO
  removes.
- The AXI readies fall two `axi_clk` edges after `rst_n`, not at once, and a
  transfer in that window is answered SLVERR; this reading of the reset rule
  awaits the customer's acceptance.
- The sign-off command's crossing check cannot see the new synchronizer
  (`tool:` row); `make eco1-sync-check` stands in.
- The timing-annotated reset test and sweeps pass their benches but report
  setup timing checks while a reset pin is low, one of them on
  `u_axi.s_axi_rdata[13]`, which is not in reset, so their make targets fail
  (`sdf_resets`).
- The timing models of `s_axi_awvalid`, `s_axi_wvalid` and `s_axi_arvalid`
  differ from flat routed timing by up to 29.2 ps of hold at the slow corner
  against the check's 20 ps (`make views-check`, `runs/evidence/r32_views.txt`).
- Utilization is 66.02% without fill, the global route of R30 counts 1,330
  tracks over the cut capacities, and setup is met by 0.026 ns, as in
  release 1.0.

Release 1.0 (R30) stays signed off as before: `signoff/stx_top.toml`, whose
whole run on a clean clone of commit fb42b35 ended `SIGNOFF PASS stx_top: 28
passed` and its release run `SIGNOFF PASS stx_top: 29 passed`
(`runs/evidence/r30_signoff_whole.txt`, `r30_signoff_release.txt`). The CI
run of this release rebuilt R30's routed DEF bit for bit. Those runs
compared no lock; in the clean `make signoff` above, with the lock beside
it, release 1.0 ended `SIGNOFF PASS stx_top: 30 passed` (lock 2 of 2), its
record check holding all 18 figures.


Run records are in `runs/` (table in `runs/index.rst`): the closure runs
R27 to R30 in `runs/r27_outline_channels.rst`, and ECO 1 (R31, R32) in
`runs/r31_eco1_reset_crossing.rst`.

## Using the repository

`make test` is the test command, and CI runs it in three phases, each with
lanes of stages that run side by side: the model's unit tests and the unit
testbenches beside synthesis and its sinks-per-flop check and beside the
ECO's patched copy and its synthesis; then the sign-off command's lock,
design, bench, mutant and coverage checks, beside the equivalence proof of
the synthesized netlist and the gate-level reset checks, beside the flow
through placement (floorplan, scan chain and shift checks, early sign-off),
the clock tree, routing, the routed clock ECO and the routed repair of
release 1.0 and then ECO 1's stage on its routed database, beside ECO 1's
function checks on the patched RTL (bench, mutants, coverage, the unit bench
and the reset test's mutants of the new logic); then the sign-off command's
placement, macro, grid, routing, antenna, slack, limit and constraint checks
on R30, beside the `[[retimed]]` coverage check, the proof of R30's routed
netlist and its sinks and scan checks, beside the same routed checks of
R32 with its `[frozen]` comparison, beside R32's proofs, synchronizer, scan
and sinks checks. A failure passes only where `signoff/pending` lists it.
On a clean clone of commit 7b02ce6 with an empty home folder, on a new
machine, the whole run passed every stage in 53 minutes (3,157 s), and
rebuilt the routed DEF of R30 and that of R32 bit for bit (equal to those
of the working build, whose sign-off figures equal those of R32's first
run); a clone of commit 6068ae4 had taken 2,889 s on the same machine. CI
needs about 15 GB of free disk for its build folder, and the machine's
memory runs short when a whole sign-off runs beside it.

| Target | Does |
|---|---|
| `make signoff` | builds R30 and R32 to GDS, runs the sign-off command's whole run on each and then every own check of each routed database (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make eco1-route`, `make eco1-signoff` | ECO 1 alone: the patched copy, its synthesis, the changed cones and the stage on R30's database; its whole sign-off and own checks |
| `make eco1-sdf-sim-slow`, `-fast`, `make eco1-cases-slow`, `-fast` | R32's routed netlist with its delays: workload, reset test and sweep, and the 21 sweep cases that missed on R30 |
| `make eco1-tchk-slow`, `-fast`, `make eco1-tchk-broken` | the timed reset test and sweep again with a logger of the reset pins, every timing check sorted by the pins' state; fails on a check with both pins high, and the broken case must fail |
| `make eco1-mutants-resets`, `make eco1-sync-check-broken` | the reset test on four mutants of the ECO's logic, and the synchronizer check on R30's netlist; both must fail |
| `make signoff-drc-extra` | the kit's extra DRC rule sets alone, on R30's GDS |
| `make views`, `make views-check` | the hand-off views of the released database, R32 (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode), and their read-back checks |
| `make sdf-sim-slow`, `make sdf-sim-fast` | the workload, reset test and reset sweep on R30's routed netlist with its delays |
| `make unit-picture`, `make eco1-picture`, `make congestion-map`, `make clock-report` | the layout pictures by unit, the global route's overflow map, and the clock trees' report |
| `make bench`, `make flow` | the top-level testbench alone, and the flow through placement |

The sign-off command `signoff` and the tools named in [tools/](tools/) must
be installed. Synthesis, placement, routing, simulation and equivalence use
the tools listed in `tools/README.rst`; OpenROAD and KLayout draw the
pictures, and OpenROAD and OpenSTA build and read back the SPEF and SDC
views.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file, frozen |
| `eco/` | ECO 1's patches of the RTL and the testbench |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbenches, model tests and generated test cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, grid, placement, clock tree, routing and ECO settings and hooks |
| `scripts/` | the project's own checks, reports and view scripts |
| `signoff/`, `design.json` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review findings, verification plan, flow, release note |
| `runs/` | run table, run records, the sign-off record and excerpts |
| `tools/` | tool commands, synthesis script and tool notes |
