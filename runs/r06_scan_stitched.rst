.. ============================================================================
.. r06_scan_stitched.rst  Placement with the scan chains stitched
.. ============================================================================

=====================================
R06 Placement with stitched chains
=====================================

The flow now stitches the 16 scan chains by location at the end of global
placement, builds the ``scan_en`` buffer tree over them, and joins them to
the scan ports (``doc/scan.rst``). The netlist was synthesized again for two
changes: the reset synchronizer holds its stage clear off in ``test_mode``,
and the flow's constraints take ``scan_en`` out of setup repair.

The first shift test, on a stitched copy of the R05 placement, failed chain
15 with 807 of 1,602 bits wrong. The two stages of ``u_ready_sync`` are
cleared by ``clk_ready``, a flop of chain 1, so the scan data passing through
that flop cleared them. The ``test_mode`` bypass only selected the
synchronizer's output. The clear is now ``rst_in_n | test_mode``.

.. table:: Placement without and with the chains (R05, R06)

   ================================  ============  ============
   Figure                            R05           R06
   ================================  ============  ============
   Placed cells, ties included       145,689       144,103
   Utilization                       59.7%         59.3%
   Setup WNS, clk (slow)             +0.049 ns     -0.051 ns
   Setup TNS, clk                    0             -0.231 ns (8 ends)
   Setup WNS, axi_clk (slow)         +2.682 ns     +2.641 ns
   Hold WNS, clk (slow, fast)        -0.453,       -0.400,
                                     -0.188 ns     -0.161 ns
   Stage balance, worst to shortest  0.753 ns      0.718 ns
   Regions over 70%                  0             0
   ================================  ============  ============

Scan figures: 25,737 scan flops in 16 chains (15 of 1,704 or 1,705 ``clk``
flops, one of 167 ``axi_clk`` flops), 427 mm of chain wire, a ``scan_en``
tree of 3,698 buffers in 6 levels with no net over 8 loads, 120 clock gates
with ``scan_en`` on their test enable, and no chain ending on a
synchronizer's first stage. The shift test passes on every chain, and fails
chain 3 when one SCD there is taken from two flops back. The early sign-off
of the constraints gives SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passing.

The setup miss of 0.051 ns lies within the 0.33 ns allowed at placement. Not
checked here: the clock tree, hold repair, routing and IR drop.
