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

*Routed layout of run R45 (release 1.4), drawn by `make unit-picture`:
cells coloured by unit, the eight SRAMs in dark blue (calibration stacks in
the north corners, the queue pair at the centre of the north band, the
templates on the south edge), clock tree buffers dark grey, the other
buffers, ties and repair cells light grey, and the TopMetal1 supply straps
as thin vertical lines. Pins: samples north, results east, AXI, resets,
test and clocks west.*

## Release

Release 1.4 is the routed layout R45, made by the whole flow from new RTL.
The AXI front end keeps a transfer that it holds when its readies fall for
a `clk` reset and serves it once the reset has ended, so an access offered
in the first `axi_clk` cycle after a one-period `rst_n` pulse that ends
before A1, which the still-open readies take at A2, is served normally
where release 1.3 answered it SLVERR. The flow now also clones on the
global routes the flops that the repairs take over 22 sinks, gives such a
clone's reset a new tree branch and a far clock leaf a stronger driver, and
upsizes by name on the routed database the buffers that the sign-off
extraction finds short (`flow/route_last.tcl`, none needed in R45). The
release notes are `doc/release.rst`, and the run record is
`runs/r40_held_transfers.rst`.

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

Figures are those of run R45, unless the run column says otherwise. Timing
is the sign-off command's on the routed, extracted layout, in both modes at
the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, with 5%
derate and 0.2 ns setup and 50 ps hold uncertainty.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 6.667 ns at the slow corner, setup met in every mode and corner | met, +0.027 ns; slack check 39 of 39 items | R45 | closed |
| Hold | met at every corner | met, +0.043 ns at the fast corner (template SRAM address inputs) | R45 | closed |
| Slew, load, fanout | Liberty's and the SDC's limits, 8 loads | met, 19 of 19 items | R45 | closed |
| Clock trees | within 150 ps of each other; SRAM clock 0.3 to 0.5 ns ahead | 0.015 ns apart; SRAM leads 0.321 to 0.450 ns; sign-off clocks check 16 of 16 (clock pin slew at most 139.9 ps, limit 150) | R45 | closed |
| Throughput | hit interval x lanes at most 96 | 48.00 x 2 = 96.0; throughput run 47.87 cycles with two lanes and 19.19 with five (limit 19.2) | sign-off bench, `make throughput` | closed |
| Lanes | 2 to 5, placed count nearest 105,000 | 2 | R01, R04 | closed |
| Placed cells | about 105,000 (ceiling 210,000) | 168,893 without fill, 3,099,290 um2 | R45 | closed |
| Outline | 2.5:1, long side north, die at most 5,858,900 um2 | 3827.04 x 1530.90 um, 5,858,816 um2 | R45 | closed |
| Utilization | 66% after tree and repair | 65.1% without fill | R45 | closed |
| Region density | at most 70% per floorplan region after placement | at most 67.7% (lane 0), floorplan check 0 misses | R45 | closed |
| Loop latency | at most 32 cycles | 28 cycles in both lanes of the routed netlist | R45 | closed |
| Stage balance | every loop stage within 1.5 ns of the worst | 0 misses, routed and extracted; worst stage 6.210 ns | R45 | closed |
| Sinks per flop | at most 24 after repair | largest 22 on the routed netlist (1,765 clones at placement, 22 flops cloned again on the global routes; the routed sink ECO found no flop over); the placed database has 3 flops over 24 (28, 28, 25), listed (`sinks_placed`) | R45 | closed on the layout |
| Scan | 16 chains, each in one clock domain | chain check and shift test of all 16 chains pass on the routed netlist | R45 | closed |
| Routing | no violation | 0 router markers, 0 antenna violations | R45 | closed |
| Global routing | no overflow before detailed routing | 623 tracks over the cut capacities | R45 | open |
| Equivalence | netlists equal to the RTL | sign-off equiv 6 of 6 and rtl 7 of 7 (918 of 27,735 registers rest on 64 random runs of 20,000 cycles); synthesized and routed netlists proved by the equivalence checker in CI | R45 | closed |
| Reset rule | no port accepts a transfer while the logic behind it is in reset | met: sample and result ports closed within 3.5 ns of `rst_n`, AXI readies low after A2 and `stx_regs` reset only once the port is closed and idle; 0 of 24 accesses of the reset test's sweep accepted in reset; but a `rst_n` fall around the reopening after an `axi_rst_n` reset can reset `stx_regs` with the port open (design review, finding H1) | reset test; R45 for the 3.5 ns; review | open: H1 |
| Reset | no control output unknown after reset; sweep; first access after reset | reset X check and 536 sweep cases pass on the routed netlist without delays; with its delays, at the slow and the fast corner, the reset test passes its checks, and the sweep misses 0 of 536 cases at the slow corner and 2 of 536 at the fast one (listed below), but both runs report timing checks, every one while a reset pin is low or just after `rst_n` rose; an access in the first cycle after a one-period `rst_n` pulse is served (reset test) | R45 | open: timing checks during resets (`signoff/pending`) |
| Mutants | 85% of 30 and 70% of 20 caught | pass: 27 of 30 and 17 of 20; the reset test catches all 12 mutants of the reset logic (`tests/mutants/resets.txt`, CI rehearsal on this RTL) | R45 sign-off; CI rehearsal | closed |
| Coverage | 90% of lines and branches | pass: 99.78% of lines, 98.75% of branches | R45 sign-off | closed |
| DRC, LVS, IR drop, power | sign-off | pass: DRC 3 of 3 on the kit's main deck, LVS 12 of 12, IR drop 1.19 mV (0.10%), 144.18 mW | R45 | closed |

## Sign-off

Release 1.4 is judged by the sign-off command's whole run (version 1.6d)
on R45, made by `make signoff SIGNOFF_FLAGS=--record` in the working
checkout at commit 4d01ff5 with the lock beside it. It ended `SIGNOFF PASS
stx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record` (`runs/evidence/r45_signoff_whole.txt`), and wrote the rows
`stx_top` of `runs/signoff.csv`, against which later runs' record check
holds their figures. The release bars (`signoff run --release`) were not
run: the open items below would not pass them.

| Checks | Result (R45) |
|---|---|
| lock, design, size, bench, structure, mutants, coverage, gatesim | pass; lock 2 of 2, bench 12 of 12, mutants 27 of 30 and 17 of 20 |
| placement, grid, macros, routing, antenna, parasitics, corners | pass |
| slack, electrical, constrained, exceptions, sdc, crossings, clocks | pass; setup +0.027 ns, hold +0.043 ns; crossings 5 of 5, the crossing of `rst_n` into the reset sequencer's `hold` taken on its listed reason |
| equiv, rtl | pass; equiv 6 of 6, rtl 7 of 7, 918 of 27,735 registers' next states resting on 64 random runs of 20,000 cycles |
| power, IR drop, LVS, DRC | pass; 144.18 mW, IR drop 1.19 mV (0.10%), LVS 12 of 12, DRC 3 of 3 on the kit's main deck |
| goals | pass; hit interval x lanes 96, die 5,858,816 um2 |

The testbench changed after that run in two checks of the timed reset runs
only (below); `make signoff-function` ran the lock, design, bench, mutant
and coverage checks again on it: 5 of 5 passed (bench 12 of 12, mutants 2 of 2, coverage 99.78% of lines and 98.75% of branches).

The project's own checks of R45, run by the same `make signoff`, pass with no listed miss:
the `[[retimed]]` coverage (448 of 448 cloned registers), the scan chains
and the shift test through all 16 chains, sinks per flop (largest 22),
loop latency (28 cycles), stage balance (0 misses, worst stage 6.210 ns),
utilization (65.1%), the clock trees (0.015 ns apart, SRAM leads 0.321 to 0.450 ns), the reset X check and
536 reset sweep cases of the routed netlist without delays, and the
structure of the core ready synchronizer. `make flow` passes the
floorplan check with no miss. `make clock-offset` gives the offset that
the chip may leave between `clk` and `axi_clk` (integration notes,
section 3): `axi_clk` at most 0.101 ns late and 0.148 ns early over all
corners.

With the routed netlist's delays (R45), the workload passes at both corners with no timing check (`make sdf-sim-slow`, `make sdf-sim-fast`). The reset test passes its checks at both corners (`make tchk-slow`, `make tchk-fast`; at the fast corner on the testbench before the change below), and the 21 sweep cases kept from release 1.0 miss none at either corner (`make cases-slow`, `-fast`). The reset sweep misses 0 of 536 cases at the slow corner and 2 of 536 at the fast one (open item below). The reset test, the sweep and the slow run of the 21 cases (21 setup checks) report timing checks, all of the first two while a reset pin is low or just after `rst_n` rose, so their verdict stays a failure. The testbench changes AXI
inputs only inside the port's input window, and the sweep takes the
clock's earliest arrival from the SDF step (verification plan, section
5.3; `runs/evidence/r45_timed_runs.txt`). The first timed reset run at the
slow corner failed two checks of the testbench that expected one outcome
where the specification allows two: with the routed clock arriving 2.2 ns
after the port edge, a `rst_n` fall 0.7 to 1 ns after A0 reaches the front
end before that edge, so the readies close one edge earlier; a write taken
at A1 is then held and served instead of refused, and an access offered
after A1 waits for the readies instead of being taken at A2. Both checks
now take either outcome in runs with delays, and keep the single outcome
in the runs without.

Open items, in `signoff/pending` and the release note (`doc/release.rst`):

- The placed database of R45 has 3 flop outputs over the 24-sink limit
  (28, 28 and 25), taken over it by the placement repairs after the
  cloning step; the global-route step clones them, and the routed netlist's
  largest count is 22. `make sinks-placed` fails on it and passes only as
  the listed miss `sinks_placed`.

- After an `axi_rst_n` reset the readies reopen one `axi_clk` edge before
  the front end reports itself busy, so a `rst_n` fall around that edge can
  reset `stx_regs` with the port open and a transfer can be accepted into
  it in reset (design review, finding H1, found by the review of the held
  transfers in a random soak). The fault is older than release 1.4 and was
  left; the integration notes give the reset order that avoids it.
- The timed reset runs report setup and recovery timing checks, all while a
  reset pin is low or within 14.1 ns after `rst_n` rose, none with both
  pins high and settled; the kit's cell models don't condition them on the
  reset pin, and the runs' verdict counts them (`sdf_resets`).
- The sign-off command's crossing check cannot see the synchronizer of the
  core's ready state (`tool:` row, tried again with version 1.6d on R45
  on 2026-12-24 and 2026-12-25 with the same result,
  `runs/evidence/r45_crossing_retry_2.txt`); `make
  sync-check` stands in.
- The global route counts 623 tracks over the cut capacities, with 0
  router markers.
- `flow/route_last.tcl` holds one named edit, the buffer that R42's
  sign-off found short; in R45 the routed repair had already made it a
  `buf_8`, so the step reports it and leaves it.
- The timed reset sweep of R45 at the fast corner misses 2 of 536 cases: with `rst_n` falling 0.5 ns after the port edge that hands a read or a write to `stx_regs`, the access is refused whole (SLVERR), and the sweep excuses that only for a fall inside the earliest clock arrival of any register, 496 ps on R45. The cause is taken to be that bound, which R45's earliest `clk` register, 1.3 ns ahead of its tree's mean, sets below the arrival at the front end; this was reasoned from the figures and not checked on the netlist. That register is a flop clone that the global-route step hung on a clock net above the register tree's leaves, one of 18 such clones clocked 0.38 to 1.28 ns ahead of the mean (`make early-registers`).
- `make views-check` fails on R45's views at two ports at the slow corner: the timing models give `s_axi_awvalid` and `s_axi_arvalid` a hold requirement 31.6 and 29.4 ps smaller than flat routed timing (limit 20 ps), so they are optimistic there, as at `s_axi_awvalid` on R38; the cause was not found, and hold into these pins should be timed on the netlist with its SPEF.

Run records are in `runs/` (table in `runs/index.rst`): the closure runs
R27 to R30 in `runs/r27_outline_channels.rst`, ECO 1 (R31, R32) in
`runs/r31_eco1_reset_crossing.rst`, R33 to R36 in
`runs/r33_reset_sequence.rst`, R37 to R39 in
`runs/r37_area_and_sinks.rst`, and R40 to R45 in
`runs/r40_held_transfers.rst`.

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
the same final DEF (`runs/evidence/r45_ci_rehearsal_2.txt`). The reset
test on the twelve mutants builds the whole bench for each, six at a time
(`RESETS_MUTANT_JOBS`), and took 2,126 s there; in a row they outlasted
CI's three hours. The routed sign-off checks are the longest stage (2,886
s). CI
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
