.. ============================================================================
.. verification.rst  Top-level testbench and test plan
.. ============================================================================

=====================================
Omegna-STX top-level verification
=====================================

1 Testbench
===========

The top-level testbench ``stx_tb`` holds one instance of ``stx_top``, named
``dut``, and works through its ports alone. It follows the specification
and the interface specification, and every result it expects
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
   ``clk`` reset                   ``smp_ready`` and ``res_valid`` are low at every ``clk`` edge
                                   from the fall of ``rst_n`` until it ends, no sample or result
                                   is transferred then, and the three AXI readies are low from
                                   the third ``axi_clk`` edge after the fall; with the probe of
                                   the reset sequence compiled in (section 5.4), no AXI transfer
                                   is accepted while ``stx_regs`` is in reset or until the readies
                                   have fallen and risen again after it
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
                                        be held over the reset and answer OKAY. The memories are
                                        reloaded and the traffic after the reset is compared bit
                                        for bit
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
read back. After ``rst_n`` each must hold its reset value and the cut
access, which is with ``stx_regs`` when ``rst_n`` falls, must be answered
OKAY with its data before the register reset; after ``axi_rst_n`` each must
hold its programmed value and the access must get no answer. Without
delays only the order of the reset against the ``clk`` edges matters, so
the 100 ps steps fall into two classes. All 536 cases pass on the
synthesized netlist and on the routed netlist without delays, each in
under a minute, and ``make reset-xcheck`` finds the seven outputs known on
both. A copy whose ``req_wdata[0]`` is cleared asynchronously by the
``axi_clk`` reset misses 67 cases, every write with the reset at 6.7 ns or
later, with ``CTRL`` read as 0.

5.3 Timing-annotated runs
-------------------------

``make sdf-sim-slow`` and ``make sdf-sim-fast`` run the routed netlist with
its own delays: an SDF is written from the netlist and the sign-off
command's parasitics of the corner (maximum delays at the slow corner,
minimum at the fast one), with the SRAMs' timing models and every timing
check of the cells reported. Each runs the workload test, the reset test
and the reset sweep above, and fails on a bench error or a timing check
after the first 45 ns, during which both resets are held and the reset
sequence resets the registers from their unknown power-up state. Section
5.4 gives the results.

In the routed netlist the clock reaches the registers about 2 ns after its
edge at the ports (the constraints count the port budgets from the mean
arrival), so two rules of the benches apply to these runs. The testbench
changes an AXI input only inside the port's input window: a task that
starts a transfer at an arbitrary time, such as the one-period ``rst_n``
pulse with its write, waits for the ``clk`` fall after an ``axi_clk`` edge
when it stands in the first part of the period. And a reset pin that falls
less than the clock's arrival after the port edge that hands a request to
``stx_regs`` is, inside the block, before that edge: the reset sequence may
then close the registers to the request first, and they refuse it whole.
The SDF step measures the earliest arrival of ``clk`` and ``axi_clk`` at
the corner (``scripts/clock_arrival.tcl``; 1,619 ps at the slow corner and
731 ps at the fast one on R46) and passes it to the sweep, which counts a
cut access answered SLVERR (a read with data 0) with the fall inside that
arrival apart, and misses it otherwise. Without the figure every cut
access must be answered OKAY, as in the runs without delays.

5.4 Reset test and runs
-----------------------

The reset test checks the reset figures of the specification (sections 5.2
and 5.4): ``smp_ready`` and ``res_valid`` low 3.5 ns after ``rst_n`` falls,
every AXI output idle 3.0 ns after ``axi_rst_n`` falls, the readies low
after A2 and rising 7 ``axi_clk`` edges after a release 0.5 ns after an
``axi_clk`` edge once the registers have been in reset for three ``clk``
edges (up to 4 more otherwise), and 7 edges after ``axi_rst_n`` ends. It
counts, edge by edge, the answers of the table "Answers to a ``clk`` reset"
for a read and a write cut at each phase, a lone AW and a lone W, reads and
writes offered after A0 and after A1 with ``rst_n`` low for one to ten
``clk`` periods and a sweep of the fall over six ``clk`` intervals before the
acceptance, a one-period ``rst_n`` pulse with a write of ``NOISE_THR`` taken
at A1 (answered SLVERR, the register keeping its reset value), a read of
``ID`` and a write of ``NOISE_THR`` offered in the first ``axi_clk`` cycle
after one-period pulses that fall 0.7, 2.5, 4.3 and 6.1 ns after A0 and end
before A1 (taken at A2, held over the register reset, answered OKAY two
edges after the readies rise, the write kept), the rule
that no write answered OKAY after the fall is undone, ``rst_n`` pulses
around a write, back-to-back accesses across a reset, ``axi_rst_n`` at each
step of a request, both resets together and a few ns apart in either order,
short ``rst_n`` pulses with ``test_mode`` high, and an access offered in the
first cycle after each reset ends. It also runs a stream of reads with two
outstanding and a write offered beside it, which must be answered within 10
``axi_clk`` edges of its handshake while the reads go on, and a write that
waits with its turn across an ``axi_clk`` reset, after which every read
must be answered. Last, it sweeps a ``rst_n`` fall around the reopening of
the readies after an ``axi_rst_n`` reset: ``axi_rst_n`` rises 3.8 ns after
an ``axi_clk`` edge, a read of the counter ``CHI_FLAGS``, a write of
``CHI_THR`` or a write of ``CHI_FLAGS`` is offered from B1, the first edge
after the release, and ``rst_n`` falls 1.2 ns after the ``clk`` edge that
follows each of B1 to B12, low for one or three ``clk`` periods (72 cases).
Each answer must be as the table gives for the edge that took the access:
SLVERR with read data 0 three edges after a take at A0 or A1 (two after the
issue), OKAY for an access issued before A1, held after A2 or taken after
the reset. The sweep fails unless some access is taken at A1.

The bench sees the design at its ports alone. ``tb/stx_tb_probe.sv`` binds
a probe into ``stx_top`` that gives the bench the register and datapath
resets, ``core_run``, ``core_ready``, ``clk_ready``, ``req``, the front
end's reset and its write turn. The project's runs (``make bench``, ``make
bench-sim``, ``make mutants-resets``) compile it in, and then also check
that no AXI transfer is accepted while ``stx_regs`` is in reset, that
``stx_regs`` is reset only with the readies low and no request with it
(1 ns after the register reset falls, unless the front end is itself in
reset or ``test_mode`` is high), that ``core_run`` rises at least
two ``axi_clk`` edges after ``core_ready`` falls, and that every fall of
``clk_ready`` is seen as ``core_ready`` low before ``clk_ready`` rises. The
sign-off command's bench leaves the probe out and keeps the port checks.

The runs below are made on the RTL and its synthesized netlist.

.. table:: Runs of the RTL and the synthesized netlist

   ========================================================  ============================================================
   Run                                                       Result
   ========================================================  ============================================================
   bench, eight runs, with the probe (``make bench``)        pass, 8 of 8
   same, four-state simulator (``make bench-sim``)           pass, 8 of 8
   the same without the probe, as the sign-off bench         pass, 8 of 8
   unit bench of the front end (``make axi-sim``)            pass, seeds 1 to 3
   reset X check, synthesized netlist                        pass; only ``res_data`` unknown
   reset sweep, synthesized netlist, no delays               536 cases, 0 misses
   throughput, two and five lanes (``make throughput``)      47.87 and 19.19 cycles a strip hit, limits 48 and 19.2
   ========================================================  ============================================================

``make mutants-resets`` builds the mutants of the reset logic in
``tests/mutants/resets.txt`` and runs the reset test on each, with the probe
compiled in. The reset test catches every mutant that finished: the
second stage of ``u_axi.u_core_sync`` stuck at 1, that synchronizer one
stage short, ``u_axi.u_run_sync`` one stage short, the register reset
without waiting for the front end, ``write_turn`` stuck at 0, ``hold`` set
only at a ``clk`` edge, ``clk_ready`` set on ``req`` low alone (caught by the
probe's handshake check), the registers ignoring ``hold_s``, the stream
ports left open, and ``hold`` cleared after one edge of the register reset.
The mutant that keeps ``write_turn`` over an ``axi_clk`` reset is caught too
(a read answered after the write that came after it), and so are
``held_lost``, which drops a held read at a reset (no read response),
``busy_unseen`` and ``busy_early``, which open the readies without waiting
for ``busy_seen`` (readies 4 edges after ``axi_rst_n`` instead of 7, and
the reopening sweep), and ``hold_three``, which clears ``hold`` after three
edges of the register reset (``core_run`` rising one edge after
``core_ready`` falls): 15 of 15 on the RTL of release 1.5
(``runs/evidence/r46_mutants_resets.txt``). The mutants build and run six at
a time, each writing one result line; the target fails on a survivor, an
edit that changes nothing or a missing result, and was seen to fail on a
list holding both (``runs/evidence/mutants_resets_probe.txt``).

The timing-annotated reset runs (``make tchk-slow``, ``make tchk-fast``)
run the reset test and the sweep on the routed netlist with a logger of the
reset pins. The test-mode pulses of the reset test are as long as the run's
shortest allowed pulse, one ``clk`` period (specification, section 5.2),
because the reset trees of the routed netlist filter shorter ones. With
the routed clock arriving after the port edge, a ``rst_n`` fall just after
A0 can reach the front end before that clock edge, so in these runs the
one-period pulse cases take either outcome that section 5.4 of the
specification allows: a write taken at A1 refused, or held and served, and
an access offered after A1 taken at A2 and held, or taken once the readies
rise. On R46 the reset test passes its checks at both corners (``BENCH
PASS``), and the sweep misses 0 of 536 cases at both corners
(``runs/evidence/r46_timed_runs.txt``).

Both runs report timing checks, so their verdict is a failure: 725 (reset
test) and 680 (sweep) at the slow corner, 119 and 27 at the fast corner.
The sort puts every one while ``rst_n`` or ``axi_rst_n`` was low, or within
14.1 ns (slow) and 2.0 ns (fast) after ``rst_n`` rose,
and none with both pins high and settled: setup checks on registers whose reset
is asserting, and recovery checks where test-mode pulses release the
registers' reset straight from the pin at arbitrary times. The kit's cell
models check setup and recovery whatever the reset pin holds, and no model
or report of the project tells these apart from a real miss yet;
``signoff/pending`` keeps them open (``sdf_resets``).

6 Mutants
=========

The sign-off command draws mutants of the RTL and runs every run on each.
Its two draws need 26 of 30 and 14 of 20 mutants caught. The survivors are
listed below with the reason why no run reaches them.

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
