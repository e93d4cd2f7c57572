.. ============================================================================
.. r33_reset_sequence.rst  Runs R33 to R35: reset sequence and CFD pace
.. ============================================================================

==========================================================
R33 to R35: the sequenced core reset and the CFD's pace
==========================================================

1 Cause
=======

Release 1.1 had three faults of the design. A stream of reads with two
outstanding held an accepted write unanswered for ever, because a held read
always won the issue. The AXI readies stayed high at A1 and A2 after
``rst_n`` fell, so transfers were accepted while ``stx_regs`` and the
datapath were already in reset (16 of 24 accesses of the reset test's
sweep). With five lanes a strip hit took 22.3 cycles against 19.2, because
the constant-fraction unit took 17 + 9k cycles a window for k kept
channels. The hand-off also gave no offset that the chip may leave between
``clk`` and ``axi_clk``.

The testbench runs that show each fault, on the RTL of release 1.1, failed
as below (top-level bench, and the throughput run with five lanes).

.. code-block:: text

   ERROR 6287000 resets: write beside the reads answered 427 edges after its handshake, at most 10 expected
   sweep: 16 of 24 accesses accepted with the register reset asserted
   throughput: hit interval 22.24 cycles with 5 lanes, limit 96/5 = 19.20 (19.40 over this span)

2 Fix
=====

The RTL changes are one layout, made by the whole flow: the release 1.1 RTL
(release 1.0's with ECO 1's patches) became the source, and the fixes went
on top of it.

* A write that has waited through one read goes next (``write_turn``).
* ``u_core_reset`` sequences a ``clk`` reset: ``hold`` takes ``rst_n`` at once
  and closes the sample and result ports, its synchronized copy resets the
  datapath and makes ``stx_regs`` refuse requests, the AXI front end closes
  after A2 and cancels what it holds, and ``stx_regs`` is reset only once the
  front end is closed and idle. The answer wait of release 1.1 is gone. The
  plan was reviewed before its RTL was merged (design review, section 4).
* The constant-fraction unit passes a pulse every 8 cycles, frees a bank at
  its last load and divides in 5 cycles where the step allows, 70 cycles a
  window of eight kept channels.

The layout needed three changes. The port-buffer item of R33 failed on
``scan_in[12]`` and ``scan_in[14]``, which had no hold buffer, so scan
stitching puts a buffer at every ``scan_in`` pin. R34's routed repair
stopped at its third round for too little gain with 17 ends missing setup,
so it routes a round for any gain. The reset tree of the datapath starts at
the sequencer, and its first stages are kept off the ends of the scan
chains. R35 is the layout of release 1.2.

.. code-block:: text

   R33  FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[12], scan_in[14]
   R33  FAIL  slack        fail setup/func/slow_1p08V_125C: -0.008219 ns
   R34  FAIL  slack        fail setup/func/slow_1p08V_125C: -0.056614 ns, u_ingress.s5_bank -> u_ingress.bank_keep[1][5]; 6 of 56306 endpoints miss
   R35  PASS  slack        39 of 39 items passed; setup +0.095 ns, hold +0.093 ns

3 Results
=========

The routed checks of the sign-off command (``make routed-check``) gave the
figures below for the three layouts.

.. table:: Runs R33 to R35

   =====  =========================================  =========  =========  ========  ===============  =============
   Run    RTL                                        Setup      Hold       Overflow  Cell area (um2)  Electrical
   =====  =========================================  =========  =========  ========  ===============  =============
   R33    release 1.1                                -0.008 ns  met        977       -                fail, 2 ports
   R34    and CFD pace, first reset sequence         -0.057 ns  met        1,448     -                pass
   R35    and the review's fixes of the sequence     +0.095 ns  +0.093 ns  882       3,216,507        pass
   =====  =========================================  =========  =========  ========  ===============  =============

The whole sign-off of R35 ended ``SIGNOFF PASS stx_top: 29 passed``
(``runs/evidence/r35_signoff_whole.txt``); the project's own checks, the
timing-annotated runs and their misses are given in the release note of
release 1.2 and in the README.

4 Not met or not checked
========================

* Three lane flops of R35 drive 25 and 26 sinks against 24 after the routed
  repair, whose rebuilt logic took them over the limit
  (``signoff/pending``, ``sinks_per_flop``).
* Utilization is 67.2% without fill, against 66%; the routed repair of R35
  added cells over R30's (``signoff/pending``, ``utilization``).
* The global route of R35 counts 882 tracks over the cut capacities.
* The crossing of ``rst_n`` into ``u_core_reset.hold`` is taken by the
  sign-off command on its reason alone (scheme other), and is covered by the
  reset test and the reset sweep.
* The offset between the clocks and the reset figures are those of R35 and
  change with every layout.

5 R36: the rebuild, and the timed reset runs
============================================

R36 is R35 rebuilt by ``make route`` from the committed files on a
replacement machine (eight threads, 17 minutes from synthesis to the routed
database). Its figures are those of R35: setup +0.0947 ns, hold +0.0933 ns,
3,216,507 um2 of cells, 882 tracks of global-route overflow; the whole
sign-off ended ``SIGNOFF PASS stx_top: 29 passed`` and left the recorded rows
of ``signoff.csv`` unchanged (``runs/evidence/r36_signoff_whole.txt``).

The timed reset test of R35 had hung after a one-period ``rst_n`` pulse. A
short run of those cases alone (``+test=pulses``) on R36 with an SDF from
the flow's own parasitics gave the same failure in 35 s, and a monitor of
the sequencer's and the front end's registers showed the cause: the bench
offered the write 1 ns after the ``axi_clk`` edge at the ports, the clock
reached the front end 2.65 ns after that edge, so the front end took the
write at that same edge while the bench, counting at the port edges, saw no
handshake and kept offering it. The reset sequence ran as designed. The
bench now waits for the port's input window in such tasks, and the
sweep accepts a cut access refused whole when ``rst_n`` falls inside the
clock's earliest arrival (2,123 ps slow, 915 ps fast, measured by the SDF
step). With the sign-off parasitics the reset test passes its checks and
the sweep misses none of 536 cases at both corners; the timing checks that
both runs still report all fall while a reset pin is low or just after
``rst_n`` rose (``runs/evidence/r36_timed_runs.txt``).

The sign-off command's crossing check was tried again on R36 for the
synchronizer of the core ready state, as its tool row asks; it still
matches no crossing (``runs/evidence/r36_crossing_retry.txt``).

