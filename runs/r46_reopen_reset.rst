.. ============================================================================
.. r46_reopen_reset.rst  R46, readies held until the clk domain sees the front end busy
.. ============================================================================

==================================================================
R46: readies held until the ``clk`` domain sees the front end busy
==================================================================

1 Fault
=======

Release 1.4 (R45) reopened the AXI readies after an ``axi_rst_n`` reset one
``axi_clk`` edge before ``axi_busy`` rose, and ``u_core_reset`` saw
``busy_s`` two ``clk`` edges after that (design review, finding H1). With
``rst_n`` falling in the ``clk`` period before B5, the first edge that
could take a transfer, ``hold_s`` rose while ``busy_s`` was still low, and
the register reset went through just after A2. The readies were still open
at A2, and a request issued there went to ``stx_regs`` as it entered reset:
it was answered SLVERR at A5 instead of A4, and ``stx_regs`` was reset a
second time once ``busy_s`` fell.

2 Mend and test
===============

The front end registers ``busy_s`` (``busy_seen``) and opens its readies
only with it high, so the readies rise 7 ``axi_clk`` edges after
``axi_rst_n`` instead of 4, and ``busy_s`` is high whenever the port is
open or a request is with ``stx_regs`` (commit 80d17a7; specification,
sections 5.2, 5.4 and 10.7).

The reset test gained a sweep of the case: ``axi_rst_n`` rises 3.8 ns after
an ``axi_clk`` edge, a read of ``CHI_FLAGS``, a write of ``CHI_THR`` or a
write of ``CHI_FLAGS`` is offered from B1, and ``rst_n`` falls one ``clk``
period and 1.2 ns after each of B1 to B12, low for one or three ``clk``
periods. The probe gained the check that ``stx_regs`` is reset only with
the readies low and no request with it. With ``busy_seen`` alone, the test
still failed 15 times on an older check of the bench: where ``rst_n`` falls
before B2 to B4, the register reset starts at an ``axi_clk`` edge, and
``core_run`` rose one edge after ``core_ready`` fell instead of two. The RTL
of release 1.4 fails that check in the same cases. ``hold`` now clears
after four requested edges of the register reset instead of three, which
leaves the rise of the readies after ``rst_n`` unchanged (7 or 8 edges, up
to 15 after a short pulse, as the reset test checks).

.. table:: Reset test on the RTL before and after the mend (``make bench-sim BENCH_RUNS=test=resets``)

   ====================================  ============  ===========================================================
   RTL                                   Result        Errors
   ====================================  ============  ===========================================================
   release 1.4, LANES = 2 and 5          fail, 35      the case of the fault (taken at A1, answered at A5, register
                                                       reset with a request at 3 ``clk`` edges), the readies 4
                                                       edges after ``axi_rst_n``, ``core_run`` one edge after
                                                       ``core_ready``
   release 1.4 with the four-edge hold   fail, 20      the case of the fault, the readies 4 edges after
                                                       ``axi_rst_n``
   ``busy_seen`` with a three-edge hold  fail, 15      ``core_run`` one edge after ``core_ready``
   mended, LANES = 2 and 5               pass          none
   ====================================  ============  ===========================================================

The logs are in ``evidence/r46_reopen_test.txt``. Three reset mutants were
added (``busy_unseen``, ``busy_early``, ``hold_three``), and ``make
mutants-resets`` caught all 15 (``evidence/r46_mutants_resets.txt``).

3 Runs
======

R46 ran the flow of release 1.4 unchanged on the new RTL. After the clock
tree the layout tool's timing read -0.094 ns against its margin (R45:
-0.219 ns), and the global route left 524 tracks over the cut capacities
(R45: 623). The placement cloned 435 flops and the global-route step 5
more; the generated ``[[retimed]]`` entries of the configuration were
written again for this layout (437 of 437 cloned registers covered).

The sign-off command's slack run on the routed database missed setup at
one end of 55,909 by 35.6 ps (``u_ingress.port_cell[2]`` to
``u_ingress.win_offset[11]``, slow corner): a repair inverter (``inv_2``)
drove 271 fF at a slew of 0.85 ns into a ``nand2_1``, which took 1.18 ns.
With the sign-off's own extracted wires and constraints, replacing the two cells gave that end +0.38 ns and the slow
corner's worst end +0.08 ns. ``flow/route_last.tcl`` now upsizes both by
name on the routed database (``inv_4`` and ``nand2_2``); R42's edit, which
made no change in R45, left the list. The route stage, run again, gave
setup +0.076 ns and hold +0.059 ns in the command's slack run.

4 Release run
=============

R46 is the layout of release 1.5. The first whole sign-off run
(``make signoff SIGNOFF_FLAGS=--record`` at commit c0a0c6d) passed 28
checks and failed rtl (``evidence/r46_signoff_first.txt``):

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2361 s
           fail registers: 793 of 27587 registers' next states differ from the RTL
           fail macros: 16 of 2052 macro inputs differ from the RTL

The generated ``[[retimed]]`` entries listed the clones of ``issue_index``
in lane 0 and of ``issue_slot`` in lane 1, and the check then found no
partner for the rest of each lane's slot scheduler (``slot_round``,
``slot_store``, ``spare_state``, ``slot_busy``, ``issue_store_select``,
``s01_slot``), so that what they feed, the template SRAMs' addresses among
it, was reported different. R45's configuration had listed lane 0's
``issue_slot`` and, by hand, ``slot_busy``. The configuration now lists the whole scheduler in
both lanes (commit d03ea58); the rtl check alone then passed, 7 of 7, with
888 of 84,941 compare points on random cycles. The equivalence checker
proves the synthesized netlist equal to the RTL and the routed netlist
equal to the synthesized one (``make equiv-synth``, ``make equiv-final``).

The second whole run, at commit d03ea58, ended as below
(``evidence/r46_signoff_whole.txt``).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 206 s
   PASS  placement    3 of 3 items passed, 270 s
   PASS  crossings    5 of 5 items passed, 508 s
   PASS  antenna      1 of 1 items passed, 542 s
   PASS  bench        12 of 12 items passed, 548 s
   PASS  coverage     3 of 3 items passed, 935 s
   PASS  grid         7 of 7 items passed, 1061 s
   PASS  gatesim      16 of 16 items passed, 1367 s
   PASS  mutants      2 of 2 items passed, 1615 s
   PASS  parasitics   3 of 3 items passed, 1636 s
   PASS  electrical   19 of 19 items passed, 1638 s
   PASS  macros       15 of 15 items passed, 1653 s
   PASS  slack        39 of 39 items passed, 1670 s
   PASS  corners      12 of 12 items passed, 1673 s
   PASS  equiv        6 of 6 items passed, 1769 s
   PASS  power        4 of 4 items passed, 2046 s
   PASS  exceptions   3 of 3 items passed, 2484 s
   PASS  constrained  19 of 19 items passed, 2486 s
   PASS  clocks       16 of 16 items passed, 2487 s
   PASS  sdc          21 of 21 items passed, 2488 s
   PASS  ir           2 of 2 items passed, 2511 s
   PASS  rtl          7 of 7 items passed, 3131 s
   PASS  lvs          12 of 12 items passed, 3424 s
   PASS  routing      6 of 6 items passed, 3744 s
   PASS  drc          3 of 3 items passed, 3854 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS
   PASS
   PASS: fixed loop equal to the scheduler's count and within 32 cycles in every lane

The project's own checks of the same run passed with no listed miss:
437 of 437 cloned registers listed, scan check and shift test of the 16
chains (1,708 x 11, 1,707 x 4 and 171 on ``axi_clk``), largest sink count
22, loop latency 28 cycles, stage balance 0 misses (worst stage 6.031 ns),
utilization 65.2%, clock trees 0.021 ns apart with SRAM leads 0.350 to
0.440 ns, the reset X check and 536 reset sweep cases without delays, and
the core ready synchronizer's structure. ``make flow``'s floorplan check
misses on both lane regions, at 70.3% against 70% (R45: 67.7% and 67.4%):
the new RTL's synthesis gave 136,209 cells where release 1.4's gave
131,759, about 4,000 of them in the lanes, whose RTL did not change. It is
listed (``region_density``); the placement settings were left as they are.

With the routed netlist's delays (sign-off parasitics, ``make tchk-slow``,
``tchk-fast``, ``sdf-sim-slow``, ``sdf-sim-fast``, ``cases-slow``,
``cases-fast``), the workload passes at both corners with no timing check,
the reset test passes its checks at both corners, the reset sweep misses 0
of 536 cases at both corners, and the 21 kept cases miss none with no
timing check. The reset test and the sweep report 725 and 680 timing checks
at the slow corner and 119 and 27 at the fast one, all while a reset pin
is low or within 14.1 ns (slow) and 2.0 ns (fast) after ``rst_n`` rose
(``evidence/r46_timed_runs.txt``). The earliest clock arrival that the
sweep excuses a refusal within is 1,619 ps at the slow corner and 731 ps at
the fast one (R45: 1,048 and 496 ps); the earliest ``clk`` register is 0.68
ns ahead of the mean (R45: 1.3 ns), and the fast sweep's two misses of R45
do not recur.

The measures for the integration notes (``make clock-offset``, ``make
reset-timing``, ``make mean-arrival``, ``make early-registers``) are in
``evidence/r46_measures.txt``: ``axi_clk`` may lag ``clk`` by 0.125 ns and
lead it by 0.134 ns, where the new ``busy_s`` to ``busy_seen`` path and
the old ``axi_busy`` to ``u_busy_sync`` path set the hold slack at the
fast corner. ``make views`` built the views, and ``make views-check`` fails
on the hold of ``s_axi_awvalid`` (32.5 ps) and ``s_axi_wvalid`` (32.8 ps)
at the slow corner, limit 20 ps (``evidence/r46_views_check.txt``). The
crossing entry of the ``tool:`` row was tried again on R46 and matched no
crossing (``evidence/r46_crossing_retry.txt``).

5 Not met or not checked
========================

* Both lane regions are at 70.3% density after placement, against 70%
  (``region_density``). The flow was not changed for it, as that makes a
  new layout.
* The placed database has 2 flops over 24 sinks (26 and 25), cloned on
  the global routes (``sinks_placed``).
* The timed reset runs report timing checks during resets
  (``sdf_resets``); the views' hold models miss at two AXI inputs
  (``make views-check``), cause not found.
* The synthesis of the lanes changed although their RTL did not; the cause
  in the synthesis tool was not traced.
* R46 was not rebuilt on a clean clone; CI builds it from the RTL.
* The release bars and the kit's extra DRC rule sets were not run.
