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

*Routed layout of run R35 (release 1.2, layout of commit 7de40bb), drawn by
`make unit-picture`: cells coloured by unit, the eight SRAMs in dark blue
(calibration stacks in the north corners, the queue pair at the centre of
the north band, the templates on the south edge), clock tree buffers dark
grey, the other buffers, ties and repair cells light grey, and the
TopMetal1 supply straps as thin vertical lines. Pins: samples north,
results east, AXI, resets, test and clocks west.*

## Release

Release 1.2 is the routed layout R35, made by the whole flow from this
release's RTL, and rebuilt from the committed files as R36 on a replacement
machine with the same sign-off figures (setup, hold, cell area, overflow and
the recorded rows of `runs/signoff.csv`). It mends three faults of release 1.1: a write held beside a
stream of reads now goes after one read, a `clk` reset closes each port
before the logic behind it is reset, so no port accepts a transfer while
that logic is in reset, and five lanes now meet one strip hit every 96/5
cycles. The integration notes give the offset that the chip may leave
between `clk` and `axi_clk`. The release notes are `doc/release.rst`, and
the run record is `runs/r33_reset_sequence.rst`.

Release 1.1 builds at commit 37459eb (tag release-1.1), and release 1.0
at the commits that its release note names. The ECO of release 1.1, its make
include, scripts and patches (`eco/`, `flow/eco1.tcl`,
`scripts/eco_cones.py`, `tools/eco1/`) are outside the build and CI, and
run at the commit tagged release-1.1 (37459eb).

## Targets and measured results

Figures are those of run R35, unless the run column says otherwise. Timing
is the sign-off command's on the routed, extracted layout, in both modes at
the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, with 5%
derate and 0.2 ns setup and 50 ps hold uncertainty.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 6.667 ns at the slow corner, setup met in every mode and corner | met, +0.095 ns; slack check 39 of 39 items | R35 | closed |
| Hold | met at every corner | met, +0.093 ns at the fast corner | R35 | closed |
| Slew, load, fanout | Liberty's and the SDC's limits, 8 loads | met, 19 of 19 items | R35 | closed |
| Clock trees | within 150 ps of each other; SRAM clock 0.3 to 0.5 ns ahead | 0.009 ns apart; SRAM leads 0.383 to 0.491 ns; sign-off clocks check 16 of 16 | R35 | closed |
| Throughput | hit interval x lanes at most 96 | 48.00 x 2 = 96.0; throughput run 47.87 cycles with two lanes and 19.19 with five (limit 19.2) | sign-off bench, `make throughput` | closed |
| Lanes | 2 to 5, placed count nearest 105,000 | 2 | R01, R04 | closed |
| Placed cells | about 105,000 (ceiling 210,000) | 174,406 without fill, 3,216,507 um2 | R35 | closed |
| Outline | 2.5:1, long side north, die at most 5,858,900 um2 | 3827.04 x 1530.90 um, 5,858,816 um2 | R35 | closed |
| Utilization | 66% after tree and repair | 67.2% without fill | R35 | open (`signoff/pending`) |
| Region density | at most 70% per floorplan region after placement | 70.7% and 70.9% in the two lane regions | R35 | open (`signoff/pending`) |
| Loop latency | at most 32 cycles | 28 cycles in both lanes of the routed netlist | R35 | closed |
| Stage balance | every loop stage within 1.5 ns of the worst | 0 misses, routed and extracted; worst stage 6.050 ns | R35 | closed |
| Sinks per flop | at most 24 after repair | 25 and 26 on three lane flops of the routed netlist (1,976 clones) | R35 | open (`signoff/pending`) |
| Scan | 16 chains, each in one clock domain | chain check and shift test of all 16 chains pass on the routed netlist | R35 | closed |
| Routing | no violation | 0 router markers, 0 antenna violations | R35 | closed |
| Global routing | no overflow before detailed routing | 882 tracks over the cut capacities | R35 | open |
| Equivalence | netlists equal to the RTL | sign-off equiv 6 of 6 and rtl 7 of 7 (1,689 of 85,279 compare points rest on random cycles); synthesized and routed netlists proved by the equivalence checker in CI | R35 | closed |
| Reset rule | no port accepts a transfer while the logic behind it is in reset | met: sample and result ports closed within 3.5 ns of `rst_n`, AXI readies low after A2 and `stx_regs` reset only once the port is closed and idle; 0 of 24 accesses of the reset test's sweep accepted in reset | R35, reset test | closed |
| Reset | no control output unknown after reset; sweep; first access after reset | reset X check and 536 sweep cases pass on the routed netlist without delays; with its delays, at the slow and the fast corner, the reset test passes its checks and the sweep misses 0 of 536 cases, but both runs report timing checks, every one while a reset pin is low or just after `rst_n` rose | R36 | open: timing checks during resets (`signoff/pending`) |
| Mutants | 26 of 30 and 14 of 20 caught | pass, both draws; the reset test catches every mutant of `tests/mutants/resets.txt` | R35 sign-off | closed |
| Coverage | 90% of lines and branches | pass, 3 of 3 items | R35 sign-off | closed |
| DRC, LVS, IR drop, power | sign-off | pass: DRC 3 of 3 on the kit's main deck, LVS 12 of 12, IR drop 1.32 mV (0.11%), 149.45 mW | R35 | closed |

## Sign-off

Release 1.2 is judged by the sign-off command's whole run on R35, made by
`make signoff SIGNOFF_FLAGS=--record` in the working checkout at commit
2ca5f85 with the lock beside it. It ended `SIGNOFF PASS stx_top: 29
passed; not applicable: frozen, rebuilt, levels, faults, record`
(`runs/evidence/r35_signoff_whole.txt`), and wrote the rows `stx_top` of
`runs/signoff.csv`, against which later runs' record check holds their
figures. The same run on R36, the rebuild on the replacement machine from
the files of commit dd9aaba, ended with the same line and the same figures
(setup +0.0947 ns, hold +0.0933 ns, 149.45 mW), its own checks passing with
the same listed misses; its rows of `runs/signoff.csv` came out unchanged
(`runs/evidence/r36_signoff_whole.txt`). The release bars (`signoff run --release`) were not run: the
project's own open items below would not pass them.

| Checks | Result (R35) |
|---|---|
| lock, design, size, bench, structure, mutants, coverage, gatesim | pass; lock 2 of 2, bench 12 of 12 |
| placement, grid, macros, routing, antenna, parasitics, corners | pass |
| slack, electrical, constrained, exceptions, sdc, crossings, clocks | pass; setup +0.095 ns, hold +0.093 ns; crossings 5 of 5, the crossing of `rst_n` into the reset sequencer's `hold` taken on its listed reason |
| equiv, rtl | pass; equiv 6 of 6, rtl 7 of 7, 1,689 of its 85,279 compare points (SRAM pins of the lanes) resting on 20,000 random cycles |
| power, IR drop, LVS, DRC | pass; 149.45 mW, IR drop 1.32 mV (0.11%), LVS 12 of 12, DRC 3 of 3 on the kit's main deck |
| goals | pass; hit interval x lanes 96, die 5,858,816 um2 |

The project's own checks of R35, run by the same `make signoff`, pass:
the `[[retimed]]` coverage (449 of 449 cloned registers), the scan chains
and the shift test through all 16 chains, loop latency (28 cycles), stage
balance (0 misses, worst stage 6.050 ns), the clock trees (0.009 ns apart,
SRAM leads 0.383 to 0.491 ns), the reset X check and 536 reset sweep cases
of the routed netlist without delays, and the structure of the core ready
synchronizer, with utilization (67.2%) and sinks per flop (three lane flops
at 25 and 26) as listed misses. `make flow` passes with the lane regions'
placed density (70.7% and 70.9%) as a listed miss. `make clock-offset`
gives the offset that the chip may leave between `clk` and `axi_clk`
(integration notes, section 3): `axi_clk` at most 0.101 ns late and 0.178
ns early over all corners.

With the routed netlist's delays (R36), the workload passes at both
corners with no timing check (`make sdf-sim-slow`, `make sdf-sim-fast`).
The reset test passes its checks and the reset sweep misses 0 of 536 cases
at both corners (`make tchk-slow`, `make tchk-fast`), and the 21 sweep
cases kept from release 1.0 miss none at either corner (`make cases-slow`,
`-fast`). The reset test, the sweep and the slow run of the 21 cases still
report timing checks, every one of the first two sorted while a reset pin
is low or just after `rst_n` rose, so their verdict stays a failure (open
item below).
The testbench changes AXI inputs only inside the port's input window, and
the sweep takes the clock's earliest arrival from the SDF step
(verification plan, section 5.3; `runs/evidence/r36_timed_runs.txt`).

Open items, in `signoff/pending` and the release note (`doc/release.rst`):

- Utilization is 67.2% without fill against 66%.
- Three lane flops drive 25 and 26 sinks after the routed repair, against
  24; the cloning step runs at placement and the routed repair's rebuilt
  logic added the loads.
- The lane regions reach 70.7% and 70.9% placed density against 70%.
- The timed reset runs report setup and recovery timing checks, all while a
  reset pin is low or within 13.1 ns after `rst_n` rose, none with both
  pins high and settled; the kit's cell models don't condition them on the
  reset pin, and the runs' verdict counts them (`sdf_resets`).
- The sign-off command's crossing check cannot see the synchronizer of the
  core's ready state (`tool:` row, tried again on R36 with the same result);
  `make sync-check` stands in.
- The global route counts 882 tracks over the cut capacities, with 0
  router markers.
- With a strong driver on the inputs, the hand-off views' timing models of
  `smp_first` and `smp_tag[15]` differ from flat timing by up to 127.8 ps at
  the slow corner, as in release 1.0. The views were built from R36 (the
  rebuild of R35), and `make views-check` passes on them
  (`runs/evidence/r36_views_check.txt`).

Run records are in `runs/` (table in `runs/index.rst`): the closure runs
R27 to R30 in `runs/r27_outline_channels.rst`, ECO 1 (R31, R32) in
`runs/r31_eco1_reset_crossing.rst`, and R33 to R36 in
`runs/r33_reset_sequence.rst`.

## Using the repository

`make test` is the test command, and CI runs it in three phases, each with
lanes of stages that run side by side: the model's unit tests and the unit
testbenches, beside synthesis and its sinks-per-flop check, beside the
throughput runs with two and five lanes; then the sign-off command's lock,
design, bench, mutant and coverage checks, beside the equivalence proof of
the synthesized netlist and the gate-level reset checks, beside the reset
test on the mutants of the reset logic, beside the flow through placement
(floorplan, scan chain and shift checks, early sign-off), the clock tree,
routing, the routed clock ECO and the routed repair; then the sign-off
command's placement, macro, grid, routing, antenna, slack, limit and
constraint checks, beside the `[[retimed]]` coverage check, the proof of
the routed netlist, its sinks, scan and synchronizer checks. A failure
passes only where `signoff/pending` lists it. A rehearsal on a clean clone
of commit dd9aaba with an empty home folder, on the replacement machine,
passed all 27 stages of the three phases in 5,789 s with other runs beside
it (`.ci/run` exit 0). A second rehearsal on a clean clone of commit
2f9ff17, which holds the final testbench (the input window of the reset
cases, test-mode pulse width, the sweep's clock-arrival rule), passed all
27 stages in 5,846 s (`runs/evidence/r36_ci_rehearsal_2.txt`); the commits
after it add the mean-arrival measure, which CI does not run, and
documents. The reset test on the mutants takes about 67 minutes of it. CI
needs about 15 GB
of free disk for its build folder, and the machine's memory runs short when
a whole sign-off runs beside it.

| Target | Does |
|---|---|
| `make signoff` | builds the layout to GDS, runs the sign-off command's whole run and then every own check of the routed database (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make sdf-sim-slow`, `make sdf-sim-fast` | the routed netlist with its delays: workload, reset test and reset sweep |
| `make cases-slow`, `-fast`, `make tchk-slow`, `-fast`, `make tchk-broken` | the 21 sweep cases that missed on release 1.0 with its delays; the timed reset runs with a logger of the reset pins, every timing check sorted by the pins' state (a check with both pins high fails, and the broken case must fail) |
| `make throughput` | the throughput run of the testbench with two and five lanes, each failing over 96/LANES cycles a strip hit |
| `make mutants-resets`, `make sync-check`, `make sync-check-broken` | the reset test on mutants of the reset logic, and the structure of the core ready synchronizer on the routed netlist (the broken case must fail) |
| `make clock-offset`, `make reset-timing`, `make mean-arrival` | slack between `clk` and `axi_clk` and the offset it allows, at each corner; reset pins to idle outputs; each clock's mean arrival at the registers, from which the port budgets count |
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
