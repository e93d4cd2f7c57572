.. ============================================================================
.. r31_eco1_reset_crossing.rst  Functional ECO 1 on R30, reset crossing
.. ============================================================================

=============================================
R31 and R32 Functional ECO 1, reset crossing
=============================================

1 Fault
=======

The timing-annotated runs of R30 (release 1.0) missed reset sweep cases at
both corners. Every miss is a ``rst_n`` case whose cut access was never
answered.

.. code-block:: text

   sweep: MISS rst_n     write  12.1 ns: the cut access got no answer
   sweep: MISS rst_n     read   11.8 ns: the cut access got no answer
   sweep:     rst_n   write    134       6
   sweep:     rst_n    read    134       9
   sweep: 536 cases, 15 misses, 0 setup errors, 81 protocol errors   (slow)
   sweep: 536 cases, 6 misses, 0 setup errors, 32 protocol errors    (fast)

``clk_ready_sync`` is the output of ``u_ready_sync``, whose stages are
cleared asynchronously by ``clk_ready``, and ``rst_n`` clears that flop at
once. The front end read ``clk_ready_sync`` as data in ``req``, the cancel
flags, the channel buffers, the readies and the answer registers, over
paths about 1 ns apart. When it fell near an ``axi_clk`` edge, ``req``
cleared while ``s_axi_rvalid`` or ``s_axi_bvalid`` did not rise, and the
access was lost. The 21 cases are kept in
``tests/cases/reset_sweep/r30_misses.txt``.

2 Fix
=====

The RTL and testbench of release 1.0 stay frozen. ``eco/eco1_rtl.patch``
brings ``clk_ready_sync`` into ``axi_clk`` through a two-stage synchronizer
(``u_axi.u_core_sync``, module ``stx_sync``). Every front-end register and
the readies read its output ``core_ready``. Every answer waits three
``axi_clk`` cycles and turns into SLVERR if ``core_ready`` falls meanwhile,
and ``stx_regs`` sets ``clk_ready`` again only once the front end has seen
the reset. The plan was given to a reviewer who had no part in it before
the patch was written; its seven findings (E1 to E7) and their fixes are in
the design review document, section 3. ``eco/eco1_tb.patch`` changes the
testbench to the specification's new reset figures and cases.

``make eco1-route`` applies both patches to a copy (each must apply with no
fuzz or offset), synthesizes it with the frozen script, and compares the
cones of the front end's registers and outputs with those of the frozen
netlist (``scripts/eco_cones.py``): 164 registers and 3 outputs changed, 7
registers are new, and their cones hold 432 cells. ``flow/eco1.tcl`` then
copies these cones into R30's final database, rewires the D pins and the
ready port buffers, removes what no longer drives anything, stitches the
new registers into the ``axi_clk`` scan chain after
``u_axi.s_axi_rresp[0]``, and places, routes and repairs only the new cells
and touched nets with every other cell locked, on eight threads. The
flow's finish and GDS steps follow.

3 Runs
======

R31 placed the seven new registers on the clock leaf of their sibling,
which then drove 13 sinks against the fanout limit of 8
(``clkbuf_leaf_6_axi_clk``), and its ``[frozen]`` table named cells that
the ECO does not move. R32 takes for each new register the nearest leaf of
``axi_clk`` with fewer than eight sinks, and lists in ``except`` only the
cells that the ECO removes.

The first whole sign-off run of R32 (``--record``) passed 27 checks and
failed three (``runs/evidence/r32_signoff_first.txt``).

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 269 s
           fail synchroniser/u_ready_sync.stage2: u_ready_sync.stage2, u_axi.u_core_sync.stage1:
           matches no crossing that an earlier entry has not taken
   ERROR equiv        5 of 6 items passed, 3400 s
           error registers: 260 of 27952 registers' next states are undecided:
           gen_lane[0].u_lane.s04_yd[11], ...
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 1335 (at most 1200)

The crossing check takes ``clk`` and ``axi_clk`` as one domain and leaves
reset-domain crossings out, so no entry can name the new synchronizer. It
gave way to ``make eco1-sync-check`` on the routed netlist, which fails on
R30's netlist (``runs/evidence/r32_sync_check_broken.txt``), and to a
``tool:`` row in ``signoff/pending``. The undecided registers lie in the
lanes, which the patched synthesis draws anew cell by cell although their
RTL is unchanged. The proof now compares the layout with the composed
netlist, R30's synthesis with the same edits as the layout's, and the
equivalence checker proves the routed netlist equal to it in 3 s
(``make eco1-equiv``). The checker left the composed netlist against the
patched RTL undecided (no relation between the registers was found with
R30's synthesis stages as hints), so that link rests on the sign-off
command's rtl check of the routed netlist against the patched RTL. The
goal on rerouted nets was set before the run and is kept; its estimate left
out the nets of the old cones that the ECO removes, about 500 of the 1,335.

A second whole run, at commit b1d458a, was cut off with the machine that
ran it, after 25 checks had passed, and its result is lost. R30 and R32
were then rebuilt on a new machine from the committed files (``make
eco1-netlist eco1-picture``, 25 minutes from an empty build folder for R30's
flow and the ECO), and the third whole run, in a clean worktree at commit
933bfd5 with the lock beside it, ended as below
(``runs/evidence/r32_signoff_whole.txt``). Its figures equal those of the
first run (setup +0.026398 ns, hold +0.092025 ns, 145.41 mW, 3,150,354
um2 of cells), so the rebuild gave R32 again, and the record check held all
18 of them.

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 244 s
   PASS  frozen       6 of 6 items passed, 590 s
           note: placement: frozen.except allows 500 changes
   PASS  equiv        6 of 6 items passed, 834 s
   PASS  rtl          7 of 7 items passed, 1558 s
           note: not a full proof: 1754 of 85429 compare points rest on 20000 random cycles
   OPEN  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 1335 (at most 1200) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN stx_top_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The crossing entry for the synchronizer was tried once more with the
current version of the sign-off command (1.6d), in a copy of the
configuration outside the repository, and again matched no crossing: the
command's crossing list of R32 holds only the two reset pins'
synchronizers (``runs/evidence/r32_crossing_entry_retry.txt``).

``make signoff`` from a clean clone of commit 90c7b68, with the lock beside
it and an empty build folder, rebuilt R30 and R32 (both routed DEFs bit for
bit equal to the working build's), and its whole runs ended ``SIGNOFF PASS
stx_top: 30 passed`` and ``SIGNOFF OPEN stx_top_eco1 (not signed off): 30
passed; open: goals``, with the own checks of both databases passing but
for utilization, their listed miss; it exited 0 in 6,176 s
(``runs/evidence/make_signoff_clean_1_1.txt``).

The timing-annotated runs on R32 were made with the ECO's own parasitics
(``make eco1-sdf-sim-slow``, ``eco1-sdf-sim-fast``). A first reset test at
the slow corner hung after a 1 ns ``rst_n`` pulse of the new short-pulse
cases, which the reset trees carry to some flops under their minimum pulse
width of 0.15 ns. The specification now gives the shortest reset pulse (one
``clk`` period), and the netlist runs leave shorter pulses out.

.. table:: R30 and the ECO

   ==================================  ==========================  ==========================
   Figure                              R30 (release 1.0)           R32 (ECO 1)
   ==================================  ==========================  ==========================
   Reset sweep with delays, slow       15 of 536 cases missed      0 of 536 missed
   Reset sweep with delays, fast       6 of 536 cases missed       0 of 536 missed
   R30's 21 missed cases, both         missed                      0 of 21 missed at each
   Reset test with delays, slow        one bench error             bench passes
   Reset test with delays, fast        not recorded here           bench passes
   Setup checks in the runs, slow      23 (resets), 2,882 (sweep)  141 (resets), 2,895 (sweep)
   Setup checks in the runs, fast      not recorded here           3 (resets), 759 (sweep)
   Setup slack, func, slow             +0.026 ns                   +0.026 ns
   Hold slack, fast                    +0.099 ns                   +0.092 ns
   Placed cells without fill           166,469                     166,477
   Utilization without fill            66.02%                      66.02%
   Cells added, removed, moved         -                           508, 500, 0
   Nets rerouted                       -                           1,335 (goal 1,200)
   Frozen check                        -                           6 of 6: ports, pins, pin order,
                                                                   outline, placement (500
                                                                   removals by rule)
   Fill cells                          -                           2,220 removed, 2,161 placed
   ==================================  ==========================  ==========================

The timing-annotated runs above are those of the rebuilt R32 (``make
eco1-sdf-sim-slow``, ``eco1-sdf-sim-fast``, ``eco1-cases-slow``,
``eco1-cases-fast``). The workload passes at both corners with no timing
check. The reset test's bench passes at both corners, and the sweep passes
all 536 cases and R30's 21 at both corners with no miss, setup error or
protocol error. The reset test and the sweeps still report setup timing
checks, all on scan flops (``sg13g2_sdfrbpq_1`` and ``_2``), and the make
targets fail on any timing check, so these runs stay failing and are
listed (``signoff/pending``, ``sdf_resets``).

``make eco1-tchk-slow`` and ``eco1-tchk-fast`` run the reset test and the
sweep again with a logger of the reset pins bound into the benches and sort
every check by the pins' state at its time (``scripts/tchk_by_reset.py``).
Every check came while a reset pin was low, at most 7.44 ns (slow) and
2.91 ns (fast) after it fell, and none with both pins high
(``runs/evidence/r32_sdf_runs.txt``). Most lie in the domain being reset:
the reset tree reaches its flops over several ns, so some see their D
change from flops that are already cleared. In the other domain, at the
slow corner, the sweep shows the first stage of ``u_axi.u_core_sync``, which
takes the asynchronous fall by design, the second stage of
``u_ready_sync``, which ``clk_ready`` clears at the same time, and bit 13 of
``u_axi.s_axi_rdata``, 2.5 ns after ``rst_n`` fell, in the write case and
the read case whose reset falls 13.2 ns after the request. Its D changed
inside the setup window of an ``axi_clk`` flop that is not in reset; its
next state reads ``ack_rdata`` from the ``clk`` domain, which the reset
clears, and that is the likely path, which was not traced. The checks of
``u_ready_sync.stage2`` come 12 ps before it. The sweep's checks of both
cases passed (the cut read answered SLVERR with data 0, and every register
read back as expected). By the RTL, a read's data taken in that window is
replaced by 0 when ``core_ready`` falls inside the three-cycle answer wait,
before ``s_axi_rvalid`` shows it, and a write shows no read data; that
margin rests on the reset trees' difference, which no static measure gave
(section 4), so it is listed as a weakness (``signoff/pending``,
``sdf_resets``).
``make eco1-tchk-broken`` shows the sort failing on a report with
one check moved to a time when both pins are high.

4 Not checked
=============

- The kit's extra DRC rule sets were not run on R32's GDS.
- ``scripts/reset_timing.tcl`` gave the idle times of R30 (6.54 ns from
  ``rst_n`` to ``smp_ready``, 1.95 ns from ``axi_rst_n`` to
  ``s_axi_awready``, slow corner). Its measure of the reset trees'
  difference, on which the answer wait relies, gave no figure: on R32 at the slow corner it found no timing path from
  ``rst_n`` through the clear arcs to the inputs of the answer registers, and
  on R30 it was stopped unfinished. The wait's margin of about 20 ns rests
  on the design and on the timing-annotated sweeps.
