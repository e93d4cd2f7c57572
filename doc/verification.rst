.. ============================================================================
.. verification.rst  Top-level testbench and test plan
.. ============================================================================

=====================================
Omegna-STX top-level verification
=====================================

1 Testbench
===========

The top-level testbench ``stx_tb`` holds one instance of ``stx_top``, named
``dut``, and works through its ports alone. It was written from the
specification and the interface specification, and every result it expects
comes from the reference model in ``model/``. An AXI4-Lite master
(``stx_tb_axi``) configures the block and reads its counters, a sample source
plays a stream of cells, and a result sink (``stx_tb_sink``) takes the result
beats under one of several ready policies.

``clk`` runs at the period given by ``+period_ns`` and ``axi_clk`` at twice
that period. Both are driven from one process, so their rising edges fall in
the same time step. The testbench changes its inputs on falling ``clk``
edges and samples the ports on rising ones. Both resets are asserted before
the first clock edge, and no output is judged until four cycles later, so a
random start state of the design is never mistaken for a fault.

A run is a sequence of phases. Each phase writes the seven thresholds, loads
the whole calibration memory (2,048 words) and template memory (256 words)
if the phase uses another set or a ``clk`` reset has come since the last
load, clears the counters and sets ``CTRL.enable``. The stream is then
played, the results are drained, ``CTRL.enable`` is cleared, ``STATUS`` is
polled until ``busy`` is 0, and the eight counters are compared with the
model. The lane count is read from the ``ID`` register, and no expectation
depends on it.

1.1 Checks
----------

The checks below are made in every run. A run fails on the first stalled
cell or on the watchdog, and otherwise counts every error and ends with
``BENCH PASS`` or ``BENCH FAIL``.

.. table:: Checks of every run

   ==============================  ==================================================================
   Check                           Rule
   ==============================  ==================================================================
   Results                         Every complete result equals one expected result of its phase,
                                   compared as a multiset, none missing and none extra
   Counters                        All eight equal the model's after every phase
   Result beats                    A beat stays valid and unchanged until it is taken, a first beat
                                   is followed by a second, and only a ``clk`` reset cuts a result
   ``clk`` reset                   ``smp_ready``, ``res_valid`` and the three AXI readies are low
                                   at every edge while ``rst_n`` is low
   ``CTRL.enable`` cleared         ``smp_ready`` is low from 4 cycles after the write's response
                                   until enable is set again
   AXI responses                   One response for every request, held unchanged until taken, and
                                   none while ``axi_rst_n`` is low
   Unknown outputs                 No control output is unknown after reset (four-state simulator)
   Stalls and watchdog             A cell waits at most 40,000 cycles (60,000 under back-pressure,
                                   400,000 where it is offered across a reset and a reload), and
                                   a run ends after 600,000 cycles
   ==============================  ==================================================================

2 Stimulus and expected results
===============================

``tests/gen_cases.py`` builds every run's stimulus with the pulse, template
and calibration generators of ``model/shapes.py``, runs the model on it, and
writes four files into ``tests/cases/<run>/``. The files are committed, and
each carries a header that says it was generated. ``make cases`` writes them
again, and the same files result every time. The generator also checks each
case against the purpose it serves, for example that every R8 partner
peaks at its first stored sample, that the R4 windows give position 0, and
that each division corner of R10 occurs.

The testbench reads the files below with ``$readmemh``, from the project root.

.. table:: Case files

   ================  ==================================================================
   File              Contents, one hex word a line
   ================  ==================================================================
   ``phases.hex``    Number of phases, then 24 words for each phase
   ``memories.hex``  Memory sets of 2,048 calibration words and 256 template words
   ``cells.hex``     Stream operations of every phase, 128 bits each
   ``results.hex``   Expected results of every phase, first beat in bits 127 to 64
   ================  ==================================================================

A phase record holds the words below.

.. table:: Phase record

   ========  ==================================================================
   Word      Contents
   ========  ==================================================================
   0 to 6    ``NOISE_THR`` to ``RING_PERIOD``, in address order
   7         Memory set
   8 to 15   Expected counters, ``WINDOWS`` to ``CHI_FLAGS``
   16, 17    First operation and number of operations
   18, 19    First expected result and number of results
   20, 21    A calibration word and a template word that the phase's first pulse
             reads, the targets of refused and partial writes
   ========  ==================================================================

A stream operation is one of the three kinds below, given by bits 127 to 124.

.. table:: Stream operations

   ====  ==========  ==============================================================
   Kind  Name        Fields
   ====  ==========  ==============================================================
   0     Transfer    Bit 121 marks the 20th cell of a window, bit 120 is
                     ``smp_first``, then ``smp_cell`` (119:112), ``smp_tag``
                     (111:96) and ``smp_data`` (95:0)
   1     Idle        ``smp_valid`` low for bits 31:0 cycles. If bit 32 is set, the
                     phase must have delivered bits 95:64 results by the end
   2     Disable     Clear ``CTRL.enable``, wait for ``busy`` 0, rewrite a threshold
                     and one word of each memory (all must answer OKAY), set enable
   ====  ==========  ==============================================================

Cells that are not the first of a window carry random tags, because only
the first cell's tag counts. While ``smp_valid`` is low the source drives
random data on the sample bus.

3 Runs
======

The table lists the runs, each named by its plusargs, with what it covers
and the design-review findings it answers.

.. table:: Runs

   ===================================  ===========================================================  ===========
   Run                                  Covers                                                       Findings
   ===================================  ===========================================================  ===========
   ``test=workload +sink=after_valid``  100 windows with all eight channels firing, sent back to     R1
                                        back so the lanes saturate. The sink raises ``res_ready``
                                        only in the cycle after ``res_valid``
   ``test=workload +sink=odd``          The same, ``res_ready`` high on odd cycles only              R1
   ``test=workload +sink=random``       The same, ``res_ready`` high at random half the time         R1
   ``test=resets``                      ``axi_rst_n`` alone three times in mid-traffic: during a     R7, C4, C6
                                        read, during a refused write, and idle, each followed by an
                                        access in the first cycle after release, with the datapath
                                        and configuration checked untouched. Then ``rst_n`` alone:
                                        in mid-traffic between the two beats of a result and
                                        between AR and R, with a write and a sample offered in the
                                        first cycle after release; between AW/W and B, with a read
                                        in the first cycle after; with W offered during the reset
                                        and AW after it; and with W alone, then AW alone, taken
                                        before the reset and the other half after it, which must
                                        answer SLVERR. The memories are reloaded and the
                                        traffic after the reset is compared bit for bit
   ``test=backpressure``                ``res_ready`` held low for thousands of cycles until         R1
                                        entries, queue and banks are full and ``smp_ready`` stalls,
                                        gaps of 2,500 to 4,000 cycles in ``smp_valid`` (one inside
                                        a window), refused writes while disabled but busy, and a
                                        second phase on the memories as they were left
   ``test=framing``                     Stray cells after enable, 19-, 21- and 22-cell windows, a    R3, R4, R9,
                                        21-cell window followed at once by a good one, a one-cell    C5
                                        window, one window then 2,000 idle cycles that must give
                                        its results, a 21st cell after that gap, ring wrap with
                                        ``RING_PERIOD`` of 0x10030, five R4 windows, and
                                        ``CTRL.enable`` cleared in mid-window and between windows
   ``test=channels``                    Every channel firing, 20 windows with single-ended strips,   R2, R5, R8,
                                        amplitude-only ends, chi-square flags from double pulses,    R10, C3
                                        20 windows with a partner peaking at its first sample
                                        across a tag wrap, two windows with one tag, a clean full
                                        fit and an amplitude-only pulse with ``CHI_THR`` at their
                                        chi-square and one below it, then the division corners
   ``test=registers``                   Reset values, field widths, byte strobes, read-only          R7
                                        registers, memory reads, unmapped addresses, partial
                                        strobes on memory, a read and a write waiting together,
                                        AW and W apart, every configuration write refused while
                                        running, counters preloaded near and at 0xFFFFFFFF, and
                                        ``WINDOWS`` read and written against its increments
   ===================================  ===========================================================  ===========

3.1 Throughput
--------------

Each workload run prints ``FIGURE hit_interval`` and ``FIGURE lanes``. The
interval is the mean number of ``clk`` cycles between complete results,
taken from the quarter point of the run to the last result before the source
has sent its last cell, so the lanes are full over the whole span. The
specification asks for a hit interval times lanes of at most 96.

3.2 Division corners
--------------------

The corners of ``test=channels`` are found by trial with the model, each in
one channel of a window. Two phases set ``CFD_OFFSET`` to -2600 and 900, so
that the first round starts late or early.

.. table:: Division corners

   =================  ==================================================================
   Corner             Case in the model
   =================  ==================================================================
   One in range       Exactly one sample within the template span in the first round
   None in range      No sample in range, so every sum is 0
   Negative det       The narrowed determinant is below 0 with two or more samples
   a not positive     The fit amplitude is 0 or below, or overflows
   b overflow         The amplitude-times-shift quotient overflows
   Shift overflow     A tiny numA against a large numB, so the shift overflows
   Late failure       The first round succeeds and a later one fails
   Amplitude zero     An amplitude-only pulse whose amplitude form gives 0
   =================  ==================================================================

3.3 Counter against increment
-----------------------------

A read or a write of a counter in the very cycle of an increment cannot be
aimed from the ports. ``test=registers`` reads ``WINDOWS`` back to back while
windows complete and writes it once in mid-stream. Each value must lie
between the windows completed 16 cycles before the request and those
completed by the response, counted from the value written where a write came
first. The final value is bounded the same way.

4 Running
=========

The targets below run the testbench. The run list is the one the sign-off
configuration gives.

.. table:: Targets

   ===============  ==================================================================
   Target           Action
   ===============  ==================================================================
   ``bench``        Builds the testbench in Verilator under ``build/tb/`` as the
                    sign-off bench check does, runs every run, prints the time of each
   ``bench-sim``    Runs every run in the team's four-state simulator
   ``cases``        Writes ``tests/cases`` again from the model
   ``cases-check``  Fails if the committed cases differ from what the model gives now
   ===============  ==================================================================

``BENCH_PLUSARGS`` adds plusargs to every run (``+seed=N`` reseeds the
testbench). ``SIM_RANDOM_START=1`` starts every register and memory of a
Verilator run from random bits, as the netlist runs of sign-off do. A
failing run that is listed in ``tb/pending`` is reported but does not fail
``bench``.

All eight runs together take about 6 s in Verilator, against the 40 s that
sign-off allows.

5 Limits
========

The findings below are covered elsewhere, because the ports do not show
them: R6 (a reset sweep across the ``axi_clk`` period) needs a gate-level
simulation (section 5.2), and the loop latency of R5 is measured on the
netlist (section 5.1). Template and calibration writes are checked by their
effect on the results, because neither memory can be read.

5.1 Loop latency
----------------

``make loop-latency`` (``scripts/loop_latency.py``) measures the fit loop on
a gate-level netlist named by ``LOOP_NETLIST``, the synthesized one by
default and the routed one in ``make signoff``. It walks the register graph
of each lane with ``scan_en`` low and takes the stage of each register from
its prefix. The scheduler's count is the chain of last-sample flags from the
issue registers to the write enable of the start-time register ``s28_t0``.
The datapath count follows the paths that advance one stage at a time, with
the dividers of stages 9 and 20 given their steps from the RTL, because a
graph walk can't count a state register's iterations. The check fails when
the datapath takes more than 32 cycles or differs from the scheduler, when
the start time is written after the slot's next issue (33 cycles after its
last sample) or read by another stage than stage 1, when a stage is skipped
or repeated outside the trees that stages 6 and 7 share, and when it can't
read the netlist. Both lanes of the synthesized netlist take 28 cycles.
``make loop-latency-broken`` shortens one lane's flag chain and must see the
check fail. The datapath count equals the start time's stage number whenever
such a chain exists, so the independent count is the scheduler's.

5.2 Gate-level resets
---------------------

Two runs check the resets on a netlist in the four-state simulator, with the
kit's cell models and the SRAMs' functional models, named by
``GATE_NETLIST`` (the synthesized netlist by default). The netlist runs
without delays, so the testbench drives and samples on clocks that lead the
block's by 1 ns.

``make reset-xcheck`` starts every register and SRAM output at X and holds
both resets for 8 ``clk`` cycles, with ``scan_en`` and ``test_mode`` at 0 and
every input known. ``smp_ready``, ``res_valid`` and the ready and valid
outputs of the AXI channels must be low during the reset, and known at every
``clk`` edge from the second edge of their own clock after the release,
through 64 cycles and one read of ``ID``. On the synthesized netlist all
seven are known; only ``res_data``, which has no reset, stays X.
``make reset-xcheck-broken`` leaves the reset pin of the ``s_axi_bvalid`` flop
open, and the run must fail naming that output.

``make reset-sweep`` covers R6. Each reset (``axi_rst_n``, then ``rst_n``)
falls at 134 offsets, 0 to 13.3 ns in 100 ps steps, after the ``axi_clk``
edge on which a request passes to the ``clk`` domain, once during a write of
1 to ``CTRL`` and once during a read of ``CHI_THR``, with both resets pulsed
and every register programmed before each case. All 18 registers are then
read back. After ``rst_n`` each must hold its reset value and the cut access
must answer SLVERR; after ``axi_rst_n`` each must hold its programmed value
and the access must get no answer. All 536 cases pass on the synthesized
netlist in under a minute. A copy whose ``req_wdata[0]`` is cleared
asynchronously by the ``axi_clk`` reset misses 67 cases, every write with
the reset at 6.7 ns or later, with ``CTRL`` read as 0. Without delays only
the order of the reset against the ``clk`` edges matters, so the 100 ps
steps fall into two classes; with the delays of the synthesized netlist
(an SDF written by hand, not by a make target) all 536 cases passed in
55 minutes. On the routed netlist of run R24, without delays, all 536 cases
pass in 51 s, and ``make reset-xcheck`` finds the seven outputs known as on
the synthesized netlist.

5.3 Timing-annotated runs
-------------------------

``make sdf-sim-slow`` and ``make sdf-sim-fast`` run the routed netlist with
its own delays: an SDF is written from the netlist and the sign-off
command's parasitics of the corner (maximum delays at the slow corner,
minimum at the fast one), with the SRAMs' timing models and every timing
check of the cells reported. Each runs the workload test, the reset test
and the reset sweep above, and fails on a bench error or a timing check
after the first 15 ns, during which both resets are held. On the routed
layouts of runs R27 and R30 every cell, interconnect and timing-check entry
was annotated, and the results were as follows.

.. table:: Timing-annotated runs on the routed netlists of R27 and R30

   ======  ===========  ==========================================  ==========================================
   Corner  Run          R27                                         R30
   ======  ===========  ==========================================  ==========================================
   slow    workload     pass, no timing check fails (194 s)         pass, no timing check fails (201 s)
   slow    resets       fail: one bench error, 28 setup checks      fail: one bench error, 23 setup checks
   slow    sweep        fail: 15 of 536 cases, 81 protocol errors   fail: 15 of 536 cases, 81 protocol errors
   fast    workload     pass, no timing check fails (174 s)         pass, no timing check fails (193 s)
   fast    resets       pass                                        pass
   fast    sweep        fail: 7 of 536 cases, 33 protocol errors    fail: 6 of 536 cases, 32 protocol errors
   ======  ===========  ==========================================  ==========================================

The sweep misses are a fault of the design, which a run without delays
cannot show. Every one is a ``rst_n`` case whose outstanding access is never
answered (R27, slow: writes with the reset at 12.0 to 12.5 ns, reads at
11.7 to 12.5 ns). ``clk_ready_sync`` falls asynchronously with ``rst_n`` and feeds
several ``axi_clk`` registers as data, over paths about 1 ns apart: in the
traced read case ``u_axi.req`` sees the fall 0.80 ns before its clock edge
and clears, while the D input of ``s_axi_rvalid`` changes 0.12 ns after the
same edge, and the SLVERR answer is lost. The fix belongs in the AXI front
end (a registered copy of the ready flag on ``axi_clk`` feeding both), and
it is not made in this release, whose RTL is frozen.

The other misses are checks of the testbench that take a reset to act at
once: ``res_valid`` is checked 3.33 ns after ``rst_n`` falls, where the
routed netlist takes 5.70 ns at the slow corner (2.30 ns fast), and the
ready outputs of the AXI channels take up to 3.43 ns. The 28 setup checks
of the reset test (R27) fall 5.4 to 6.1 ns after a ``clk`` reset is
asserted, during the reset. These misses stay in the list of open items
(``signoff/pending``, ``sdf_resets``).

5.4 Release 1.1 (ECO 1)
-----------------------

ECO 1 changes the reset behaviour of the AXI front end (specification,
sections 5.2 and 5.4), and its testbench is the frozen one with
``eco/eco1_tb.patch`` applied. The reset test of release 1.0 checked that
``res_valid`` is low 3.33 ns after ``rst_n`` falls. That figure had no basis
in the specification, and the routed netlist of R30 needs 5.70 ns, so it was
dropped. The reset test now checks the specification's reset figures: every
core output idle 8.0 ns after ``rst_n`` falls, every AXI output idle 2.5 ns
after ``axi_rst_n`` falls, and the readies rising 5 and 4 ``axi_clk`` edges
after each reset ends. It also counts, edge by edge, the answers of the
table "Answers to a ``clk`` reset" for a read and a write cut at each phase,
a lone AW and a lone W, ``rst_n`` pulses of under one ``clk`` period and of a
few cycles around a write, back-to-back accesses across a reset,
``axi_rst_n`` in each cycle of the answer wait, both resets together and a
few ns apart in either order, and an access offered in the first cycle
after each reset ends. The gate-level sweep gained ``+cases=FILE``, which
runs listed cases, and ``+pulse_ps=N``, which makes the reset a pulse of N
ps. After every write it checks ``CTRL`` against the answer: a write
answered SLVERR must leave it unchanged, and one answered OKAY must have
set it. The 21 cases that missed on R30 with its delays are kept in
``tests/cases/reset_sweep/r30_misses.txt``.

The runs below were made on the patched RTL and netlists. Those without
delays were run in the simulator as the make targets run them.

.. table:: Runs of release 1.1

   ========================================================  ============================================================
   Run                                                       Result
   ========================================================  ============================================================
   sign-off bench, eight runs (``make eco1-function``)       pass, 12 of 12 items
   unit bench of the front end (``make eco1-axi-sim``)       pass, seeds 1 to 3
   reset sweep, synthesized netlist, no delays               536 cases, 0 misses
   reset sweep, ``+cases`` of the R30 misses                 21 cases, 0 misses
   reset sweep, ``+pulse_ps=300`` and ``1000``               536 cases each, 0 misses
   reset sweep, ``+cases`` of a missing file                 fails, as it must
   frozen testbench on the patched RTL                       fails (12 errors): the readies now stay high up to A2
   ========================================================  ============================================================

``make eco1-mutants-resets`` builds four mutants of the new logic from
``tests/mutants/eco1_resets.txt`` and runs the reset test on each. All four
fail it: the second stage of ``u_axi.u_core_sync`` stuck at 1 (a ready is
high during the core reset), the synchronizer one stage short (the readies
rose 4 edges after release, 5 expected), the answer wait one cycle short
(the first access answered 5 edges after it was taken, 6 expected), and
``clk_ready`` set on ``req`` low alone (a write after a 1 ns ``rst_n`` pulse
was answered SLVERR yet changed ``NOISE_THR``). The sign-off command's own
draw on the patched RTL caught both of its mutants in the new logic (the
second stage stuck at 1, and ``core_ready`` inverted in the cancel of a lone
W), each first by ``test=framing``, and left the survivors listed below.

The routed netlist of R32 was simulated with its own delays at the slow
and the fast corner, as section 5.3 did for R30, with the reset test's
``+min_reset_pulse_ns`` set to one ``clk`` period (specification, section
5.2), since the reset trees can take a shorter pin pulse under the flops'
minimum width.

.. table:: Timing-annotated runs of R32

   ========================================  ==============================  ==============================
   Run                                       Slow corner                     Fast corner
   ========================================  ==============================  ==============================
   workload (``make eco1-sdf-sim-*``)        pass, no timing check           pass, no timing check
   reset test                                bench passes, 141 setup         bench passes, 3 setup checks
                                             checks
   reset sweep, 536 cases                    0 misses, 2,895 setup checks    0 misses, 759 setup checks
   R30's 21 missed cases                     0 misses, 329 setup checks      0 misses, 132 setup checks
   (``make eco1-cases-*``)
   ========================================  ==============================  ==============================

The make targets fail on any timing check, so the reset runs fail and are
listed (``signoff/pending``, ``sdf_resets``). Every check is a ``$setup``
on a scan flop. ``make eco1-tchk-slow`` and ``eco1-tchk-fast`` rerun the
reset test and the sweep with a logger of the reset pins bound into the
benches (``tests/diag``) and sort the checks by the pins' state
(``scripts/tchk_by_reset.py``): every check came while a reset pin was low,
at most 7.44 ns (slow) and 2.91 ns (fast) after it fell, and none with both
pins high. Nearly all lie in the domain being reset, whose reset tree
reaches its flops over several ns. Outside it, at the slow corner, lie the
first stage of ``u_axi.u_core_sync`` (a synchronizer's first stage, which
takes the asynchronous fall by design), the second stage of
``u_ready_sync`` (cleared by ``clk_ready`` at the same time) and bit 13 of
``u_axi.s_axi_rdata``, whose D changed 2.5 ns after ``rst_n`` fell in the
write and the read case with the reset 13.2 ns after the request. The
sweep's checks of both cases passed. That flop is not in reset. By the RTL
a read's data taken in that window is replaced by 0 when ``core_ready``
falls inside the three-cycle answer wait, before ``s_axi_rvalid`` shows it,
and a write shows no read data; that margin rests on the difference of the
reset trees, which no static measure gave, so it is listed as a weakness. ``make eco1-tchk-broken`` shows the sort
failing on a report with one check moved to a time when both pins are high.
The figures are in ``runs/evidence/r32_sdf_runs.txt``.

6 Mutants
=========

The sign-off command draws mutants of the RTL and runs every run on each.
At the first landing it caught enough of both draws (26 of 30 and 14 of 20
are needed). Seven mutants survived the first draw. Three of them led to
better tests: the low bit of the slope register, which the test templates
never set until their slopes were taken from the unrounded points, and the
front end's cancel of a lone W or a lone AW at a ``clk`` reset, which now has
its own cases in ``test=resets``. The draw after the reset synchronizer
gained its test-mode clear added two survivors in the synchronizer that
carries the ``axi_clk`` reset state into the ``clk`` domain. The survivors
are listed below with the reason why no run reaches them.

.. table:: Survivors and why the runs do not reach them

   ==================================================  ==================================================================
   Mutant                                              Reason
   ==================================================  ==================================================================
   ``u_ingress.cal_data_q[30]`` stuck at 1 at a        Bit 30 is bit 18 of a cell time. Relative times keep only the low
   calibration SRAM data input                         16 bits of the sum, so cell-time bits 16 to 19 never reach a result
   ``gen_lane[k].u_lane.s04_dd[4]`` stuck at 0         The slope-square sum loses 16 for some samples. Its low bits reach
                                                       a result only through a carry into the narrowed sum (SDD / 2^16)
                                                       or through b squared times SDD in the chi-square, which is about
                                                       one pulse in 4,000, beyond the short runs
   ``gen_lane[k].u_lane.sums_final`` stuck at 1        The chi-square unit then loads the sums of every round; the last
                                                       load is still the last round's, so only power changes
   ``gen_lane[k].lane_tpl_wr_en`` without reset        The copy follows ``tpl_wr_en`` one cycle later, so it can differ
                                                       only in the first reset cycle, and a ``clk`` reset invalidates the
                                                       template memory anyway
   ``u_axi_state_sync.stage2`` without reset, or       ``stx_regs`` then sees an ``axi_clk`` reset up to two ``clk``
   ``u_axi_state_sync.stage1`` stuck at 1              cycles late or leaves it one cycle early. The front end is itself
                                                       in reset then and issues nothing new until its own release and
                                                       the two ``axi_clk`` stages of ``clk_ready``, and a request already
                                                       passed completes either way, so no port shows the difference
   ``u_queue.rsv_valid_q`` stuck at 0 as the load      The reservation fields are then loaded again each cycle from the
   condition of the reservation fields                 same queue slot, which holds them unchanged
   ==================================================  ==================================================================
