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

*Routed layout of run R46 (release 1.5), drawn by `make unit-picture`:
cells coloured by unit, the eight SRAMs in dark blue (calibration stacks in
the north corners, the queue pair at the centre of the north band, the
templates on the south edge), clock tree buffers dark grey, the other
buffers, ties and repair cells light grey, and the TopMetal1 supply straps
as thin vertical lines. Pins: samples north, results east, AXI, resets,
test and clocks west.*

## Release

Release 1.5 is the routed layout R46, made by the whole flow from new RTL.
The AXI front end opens its readies after a reset only once the `clk`
domain sees it busy, so `stx_regs` is never reset while the port is open or
a request is with it, whatever the phase of a `rst_n` fall after an
`axi_rst_n` reset (design review, finding H1). The readies rise on the
seventh `axi_clk` edge after `axi_rst_n`. The flow is release 1.4's; its
named edits on the routed database (`flow/route_last.tcl`) upsize the two
cells of the one setup end that the sign-off extraction of R46 found
short. The release notes are `doc/release.rst`, and the run record is
`runs/r46_reopen_reset.rst`.

Release 1.4 (R45) builds at commit 5afc6c0 (tag release-1.4), with its run
record `runs/r40_held_transfers.rst`; there `flow/route_last.tcl` holds
R42's named edit, which R45 reports and leaves and R46 does not need.
Releases 1.3 (R38) and 1.2 (R35) are described in the same release notes,
with their run records `runs/r37_area_and_sinks.rst` and
`runs/r33_reset_sequence.rst`. Release 1.3 builds at commit 5309259 (tag
release-1.3), where the hook of its trial run R39
(`runs/r39/sram_hold.tcl`, outside the build and CI) also runs. Release
1.1 builds at commit 37459eb (tag release-1.1), and release 1.0 at the
commits that its release note names. The ECO of release 1.1, its make
include, scripts and patches (`eco/`, `flow/eco1.tcl`,
`scripts/eco_cones.py`, `tools/eco1/`) are outside the build and CI, and
run at the commit tagged release-1.1 (37459eb).

## Targets and measured results

Figures are those of run R46, unless the run column says otherwise. Timing
is the sign-off command's on the routed, extracted layout, in both modes at
the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, with 5%
derate and 0.2 ns setup and 50 ps hold uncertainty.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 6.667 ns at the slow corner, setup met in every mode and corner | met, +0.076 ns; slack check 39 of 39 items | R46 | closed |
| Hold | met at every corner | met, +0.059 ns at the fast corner (`clk_ready` into `u_ready_sync`) | R46 | closed |
| Slew, load, fanout | Liberty's and the SDC's limits, 8 loads | met, 19 of 19 items | R46 | closed |
| Clock trees | within 150 ps of each other; SRAM clock 0.3 to 0.5 ns ahead | 0.021 ns apart; SRAM leads 0.350 to 0.440 ns; sign-off clocks check 16 of 16 (clock pin slew at most 89.5 ps, limit 150) | R46 | closed |
| Throughput | hit interval x lanes at most 96 | 48.00 x 2 = 96.0; throughput run 47.87 cycles with two lanes and 19.19 with five (limit 19.2) | sign-off bench, `make throughput` | closed |
| Lanes | 2 to 5, placed count nearest 105,000 | 2 | R01, R04 | closed |
| Placed cells | about 105,000 (ceiling 210,000) | 168,492 without fill, 3,103,466 um2 | R46 | closed |
| Outline | 2.5:1, long side north, die at most 5,858,900 um2 | 3827.04 x 1530.90 um, 5,858,816 um2 | R46 | closed |
| Utilization | 66% after tree and repair | 65.2% without fill | R46 | closed |
| Region density | at most 70% per floorplan region after placement | both lane regions 70.3%, every other region at most 68.4% (`make floorplan-check`, listed as `region_density`) | R46 | open |
| Loop latency | at most 32 cycles | 28 cycles in both lanes of the routed netlist | R46 | closed |
| Stage balance | every loop stage within 1.5 ns of the worst | 0 misses, routed and extracted; worst stage 6.031 ns | R46 | closed |
| Sinks per flop | at most 24 after repair | largest 22 on the routed netlist (1,735 clones at placement, 5 flops cloned on the global routes; the routed sink ECO found no flop over); the placed database has 2 flops over 24 (26, 25), listed (`sinks_placed`) | R46 | closed on the layout |
| Scan | 16 chains, each in one clock domain | chain check and shift test of all 16 chains pass on the routed netlist | R46 | closed |
| Routing | no violation | 0 router markers, 0 antenna violations | R46 | closed |
| Global routing | no overflow before detailed routing | 524 tracks over the cut capacities | R46 | open |
| Equivalence | netlists equal to the RTL | sign-off equiv 6 of 6 and rtl 7 of 7 (888 of 84,941 compare points rest on 64 random runs of 20,000 cycles); synthesized and routed netlists proved by the equivalence checker (`make equiv-synth`, `make equiv-final`) | R46 | closed |
| Reset rule | no port accepts a transfer while the logic behind it is in reset | met: sample and result ports closed within 3.5 ns of `rst_n`, AXI readies low after A2, and `stx_regs` reset only once the readies are low and no request is with it, checked at every register reset of the reset test, among them 72 `rst_n` falls around the reopening after an `axi_rst_n` reset; 0 of 24 accesses of the reset test's sweep accepted in reset | reset test; R46 for the 3.5 ns | closed |
| Reset | no control output unknown after reset; sweep; first access after reset | reset X check and 536 sweep cases pass on the routed netlist without delays; with its delays, at the slow and the fast corner, the reset test passes its checks and the sweep misses 0 of 536 cases, but both runs report timing checks, every one while a reset pin is low or just after `rst_n` rose; an access in the first cycle after a one-period `rst_n` pulse is served (reset test) | R46 | open: timing checks during resets (`signoff/pending`) |
| Mutants | 85% of 30 and 70% of 20 caught | pass: 27 of 30 and 17 of 20; the reset test catches all 15 mutants of the reset logic (`tests/mutants/resets.txt`, `make mutants-resets` on this RTL) | R46 sign-off; `make mutants-resets` | closed |
| Coverage | 90% of lines and branches | pass: 99.78% of lines, 98.75% of branches | R46 sign-off | closed |
| DRC, LVS, IR drop, power | sign-off | pass: DRC 3 of 3 on the kit's main deck, LVS 12 of 12, IR drop 1.08 mV (0.09%), 147.60 mW | R46 | closed |

## Sign-off

Release 1.5 is judged by the sign-off command's whole run (version 1.6d)
on R46, made by `make signoff SIGNOFF_FLAGS=--record` in the working
checkout at commit d03ea58 with the lock beside it. It ended `SIGNOFF PASS stx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
(`runs/evidence/r46_signoff_whole.txt`), and wrote the rows `stx_top` of
`runs/signoff.csv`, against which later runs' record check holds their
figures. The first whole run, at commit c0a0c6d, had failed the rtl check
only, on the lanes' slot scheduler, which the configuration now lists
under `[[retimed]]` (`runs/evidence/r46_signoff_first.txt`). The release
bars (`signoff run --release`) were not run: the open items below would
not pass them.

| Checks | Result (R46) |
|---|---|
| lock, design, size, bench, structure, mutants, coverage, gatesim | pass; lock 2 of 2, bench 12 of 12, mutants 27 of 30 and 17 of 20, coverage 99.78% of lines and 98.75% of branches |
| placement, grid, macros, routing, antenna, parasitics, corners | pass |
| slack, electrical, constrained, exceptions, sdc, crossings, clocks | pass; setup +0.076 ns, hold +0.059 ns; crossings 5 of 5, the crossing of `rst_n` into the reset sequencer's `hold` taken on its listed reason |
| equiv, rtl | pass; equiv 6 of 6, rtl 7 of 7, 888 of 84,941 compare points resting on 64 random runs of 20,000 cycles |
| power, IR drop, LVS, DRC | pass; 147.60 mW, IR drop 1.08 mV (0.09%), LVS 12 of 12, DRC 3 of 3 on the kit's main deck |
| goals | pass; hit interval x lanes 96, die 5,858,816 um2 |

The project's own checks of R46, run by the same `make signoff`, pass with no listed miss:
the `[[retimed]]` coverage (437 of 437 cloned registers), the scan chains
and the shift test through all 16 chains, sinks per flop (largest 22),
loop latency (28 cycles), stage balance (0 misses, worst stage 6.031 ns),
utilization (65.2%), the clock trees (0.021 ns apart, SRAM leads 0.350 to
0.440 ns), the reset X check and 536 reset sweep cases of the routed
netlist without delays, and the structure of the core ready synchronizer.
`make flow`'s floorplan check misses on both lane regions (70.3%, listed
below). `make clock-offset` gives the offset that the chip may leave
between `clk` and `axi_clk` (integration notes, section 3): `axi_clk` at
most 0.125 ns late and 0.134 ns early over all corners.

With the routed netlist's delays (R46), the workload passes at both
corners with no timing check (`make sdf-sim-slow`, `make sdf-sim-fast`),
the reset test passes its checks at both corners (`make tchk-slow`, `make
tchk-fast`), the reset sweep misses 0 of 536 cases at both corners, and the
21 sweep cases kept from release 1.0 miss none, with no timing check, at
either corner (`make cases-slow`, `-fast`). The reset test and the sweep
report timing checks, all while a reset pin is low or just after `rst_n`
rose, so their verdict stays a failure (open item below). The testbench
changes AXI inputs only inside the port's input window, and the sweep takes
the clock's earliest arrival from the SDF step (verification plan, section
5.3; `runs/evidence/r46_timed_runs.txt`).

Open items, in `signoff/pending` and the release note (`doc/release.rst`):

- Both lane regions of R46's placement are at 70.3% cell density against
  the 70% of the architecture (`region_density`). The new RTL's synthesis
  gave the lanes some 4,000 more cells than release 1.4's from the same lane
  RTL, and the flow's placement settings were left as they were.
- The placed database of R46 has 2 flop outputs over the 24-sink limit
  (26 and 25), taken over it by the placement repairs after the cloning
  step; the global-route step clones them, and the routed netlist's
  largest count is 22. `make sinks-placed` fails on it and passes only as
  the listed miss `sinks_placed`.
- The timed reset runs report setup and recovery timing checks, all while a
  reset pin is low or within 14.1 ns after `rst_n` rose, none with both
  pins high and settled; the kit's cell models don't condition them on the
  reset pin, and the runs' verdict counts them (`sdf_resets`).
- The sign-off command's crossing check cannot see the synchronizer of the
  core's ready state (`tool:` row, tried again with version 1.6d on R46
  with the same result, `runs/evidence/r46_crossing_retry.txt`); `make
  sync-check` stands in.
- The global route counts 524 tracks over the cut capacities, with 0
  router markers.
- `make views-check` fails on R46's views at two ports at the slow corner:
  the timing models give `s_axi_awvalid` and `s_axi_wvalid` a hold
  requirement 32.5 and 32.8 ps smaller than flat routed timing (limit 20
  ps), so they are optimistic there, as at `s_axi_awvalid` on R38 and R45;
  the cause was not found, and hold into these pins should be timed on the
  netlist with its SPEF (`runs/evidence/r46_views_check.txt`).

Run records are in `runs/` (table in `runs/index.rst`): the closure runs
R27 to R30 in `runs/r27_outline_channels.rst`, ECO 1 (R31, R32) in
`runs/r31_eco1_reset_crossing.rst`, R33 to R36 in
`runs/r33_reset_sequence.rst`, R37 to R39 in
`runs/r37_area_and_sinks.rst`, R40 to R45 in
`runs/r40_held_transfers.rst`, and R46 in `runs/r46_reopen_reset.rst`.

## Using the repository

`make test` is the test command, and CI runs it in three phases, each with
lanes of stages that run side by side: the model's unit tests and the unit
testbenches, beside synthesis and its sinks-per-flop check, beside the
throughput runs with two and five lanes; then the sign-off command's lock,
design, bench, mutant and coverage checks, beside the equivalence proof of
the synthesized netlist and the gate-level reset checks, beside the reset
test on the mutants of the reset logic, beside the flow through placement
(floorplan, scan chain and shift checks, early sign-off), the clock tree,
routing, the routed clock ECO, the routed repair and the sink ECO; then the sign-off
command's placement, macro, grid, routing, antenna, slack, limit and
constraint checks, beside the `[[retimed]]` coverage check, the proof of
the routed netlist, its sinks, scan and synchronizer checks. A failure
passes only where `signoff/pending` lists it. Release 1.3's flow passed a
rehearsal on a clean clone of commit 384a3d8 with an empty home folder, all
27 stages in 4,804 s (`runs/evidence/r38_ci_rehearsal.txt`). Release 1.4's
flow was rehearsed on a clean clone of commit 25f10d8 with an empty home
folder in 5,981 s, beside other runs on the machine
(`runs/evidence/r45_ci_rehearsal.txt`): its DEFs after placement, tree,
global route and route came out byte for byte as R45's, and 27 of 28
stages passed; `sinks-placed` failed on the placed database's 3 flops
over 24 sinks, which is now a listed miss (`sinks_placed`). A second
rehearsal on a clean clone of commit 1de5a58, with the machine otherwise
idle, passed all 28 stages (that one as its listed miss) in 5,428 s, with
the same final DEF (`runs/evidence/r45_ci_rehearsal_2.txt`). Release
1.5's flow was not rehearsed on a clean clone: R46 was built by `make gds`
in the working checkout from an empty build folder, and its stages, the
mutants, the proofs and the routed checks were run there one by one. The
reset test on the fifteen mutants builds the whole bench for each, six at a
time (`RESETS_MUTANT_JOBS`), and took about 2,800 s beside the flow's
routing on this machine; in a row they outlasted CI's three hours. The
routed sign-off checks took 2,886 s in release 1.4's rehearsal. CI
needs about 15 GB of free disk for its build folder, and the machine's
memory runs short when a whole sign-off runs beside it.

| Target | Does |
|---|---|
| `make signoff` | builds the layout to GDS, runs the sign-off command's whole run and then every own check of the routed database (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make sdf-sim-slow`, `make sdf-sim-fast` | the routed netlist with its delays: workload, reset test and reset sweep |
| `make cases-slow`, `-fast`, `make tchk-slow`, `-fast`, `make tchk-broken` | the 21 sweep cases that missed on release 1.0 with its delays; the timed reset runs with a logger of the reset pins, every timing check sorted by the pins' state (a check with both pins high fails, and the broken case must fail) |
| `make throughput` | the throughput run of the testbench with two and five lanes, each failing over 96/LANES cycles a strip hit |
| `make mutants-resets`, `make sync-check`, `make sync-check-broken` | the reset test on mutants of the reset logic, and the structure of the core ready synchronizer on the routed netlist (the broken case must fail) |
| `make clock-offset`, `make reset-timing`, `make mean-arrival`, `make early-registers` | slack between `clk` and `axi_clk` and the offset it allows, at each corner; reset pins to idle outputs; each clock's mean arrival at the registers, from which the port budgets count; the earliest-clocked `clk` registers and what their clock nets drive |
| `make signoff-drc-extra` | the kit's extra DRC rule sets alone |
| `make views`, `make views-check` | the hand-off views of the routed layout (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode), and their read-back checks |
| `make unit-picture`, `make congestion-map`, `make clock-report` | the layout picture by unit, the global route's overflow map, and the clock trees' report |
| `make bench`, `make flow` | the top-level testbench alone, and the flow through placement |

The sign-off command `signoff` and the tools named in [tools/](tools/) must
be installed. Synthesis, placement, routing, simulation and equivalence use
the tools listed in `tools/README.rst`; OpenROAD and KLayout draw the
pictures, and OpenROAD and OpenSTA build and read back the SPEF and SDC
views.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | ECO 1 of release 1.1, outside the build |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbenches, model tests and generated test cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, grid, placement, clock tree, routing and ECO settings and hooks |
| `scripts/` | the project's own checks, reports and view scripts |
| `signoff/`, `design.json` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review findings, verification plan, flow, release note |
| `runs/` | run table, run records, the sign-off record and excerpts |
| `tools/` | tool commands, synthesis script and tool notes |
