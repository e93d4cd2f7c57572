.. ============================================================================
.. r02_place_four_lanes.rst  Placement of the four-lane design
.. ============================================================================

===============================
R02 Placement at four lanes
===============================

The R01 netlist was placed on the plan's floorplan with an outline of
4630.08 x 1852.20 um, sized from R01 for 66% utilization after the tree and
repair. Every flop was swapped for its scan twin after the floorplan.

.. table:: Placement at four lanes (R02)

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   Placed cells, ties included     240,983
   Scan flops                      37,220
   Buffers                         24,264
   Tie cells                       6,745
   Utilization                     59.2%
   Worst setup slack (slow)        -3.562 ns
   Total negative slack            -3,329 ns
   Worst hold (slow, fast)         -0.53, -0.23 ns (not yet repaired)
   ==============================  ==================

The repair log ended on the AXI hand-off::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   The worst path runs from u_axi.req_addr[5] to u_regs.counter[6][0], with slack -3.556.

The timer also warned that ``clk`` and ``axi_clk`` have no common period in
reach. With 6.667 and 13.333 ns the two waveforms are not 1:2, so the timer
aligned a late ``axi_clk`` launch with an early ``clk`` capture, which made
the hand-off, a full ``clk`` period in the design, look 3.5 ns short. The
ready outputs (-2.8 ns) reached the ports through the reset bypass, because
the flow's constraints left ``test_mode`` free.

Fixes for the next run: the periods became 6.666 and 13.332 ns (exactly 1:2,
1 ps under the specification's), the flow holds ``test_mode`` at 0, and
``LANES`` went to 2 (R01).
