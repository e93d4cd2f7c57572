.. ============================================================================
.. r05_place_closure.rst  Regions and timing at placement, two lanes
.. ============================================================================

=====================================
R05 Placement closed at two lanes
=====================================

This run placed the two-lane netlist after the reset-bypass fix (R04), with
the region plan and the placement repair changed as below. It meets the
functional clock at the slow corner under ideal clocks and placement
parasitics.

Two causes were found in R04 and a first rerun. The regions of channels 2
to 5 lay in a strip of 276 um above the queue stack, because the stack and
its halo take 374 um of the 650 um north band, and every channel slot had
the same 150 um width. The band is now 680 um deep (the strip needs 302 um at
60% fill), and the slots are sized by the cells of each channel. The setup
repair then stopped on the scan enable::

   [INFO LPN-0116] The worst path runs from scan_en to
   u_ingress.cal_q[1][21]/SCE, with slack -1.185.

In the flow's constraints ``scan_en`` is left free so that the hold repair
after the clock tree sees the shift paths, but its setup belongs to mode
``shift`` at 40 ns. It is now held at 0 for timing-driven placement and setup
repair and released before the database is written.

.. table:: Placement before and after (R04, R05)

   ================================  ============  ============
   Figure                            R04           R05
   ================================  ============  ============
   Placed cells, ties included       142,806       145,689
   Cell area                         -             2,751,325 um2
   Utilization                       59.3%         59.7%
   Setup WNS, clk (slow)             -0.20 ns      +0.049 ns
   Setup WNS, axi_clk (slow)         -1.10 ns      +2.682 ns
   Setup TNS                         -3.49 ns      0
   Hold WNS, clk (slow, fast)        -             -0.453, -0.188 ns
   Regions over 70%                  4             0
   ================================  ============  ============

Hold is not repaired at placement; that follows the clock tree. The loop
stages are balanced: the worst stage is s07 (the determinant, 6.052 ns) and
the shortest s28 (the start-time update, 5.299 ns), 0.753 ns apart against
the 1.5 ns allowed (``evidence/r05_stage_balance.txt``). The iterative
dividers keep their state in s09 and s20 registers, so those carry the paths
of stages 9 to 18 and 20 to 27. The early sign-off of the constraints on
this placed DEF gave SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passing.

Not checked at this stage: the clock tree, hold repair, routing, congestion
and IR drop. The thinnest margins are the end channel slots (ingress_7 at
69.6%, ingress_0 at 68.1%) and the multiplier bands (53.9% under a 55%
blockage).
