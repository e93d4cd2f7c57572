.. ============================================================================
.. r08_clock_tree.rst  Clock trees, hold repair and a first global route
.. ============================================================================

=============================================
R08 Clock trees and a first global route
=============================================

The R06 placement was taken through the clock tree stage and a first global
route. Both trees keep the kit's fanout limit of 8 on every net. After the
tree the SDC is read again, so that the port budgets count from the mean
arrival, and setup and hold are repaired at the slow and fast corners with
a hold margin of 0.1 ns.

.. table:: Clock tree stage (R06, R08)

   ================================  ==================  ==================
   Figure                            R06, placement      R08, after tree
   ================================  ==================  ==================
   Cells                             144,103             156,071
   Setup WNS / TNS, slow             -0.051 / -0.231 ns  -0.344 / -16.53 ns
   Setup WNS, fast                   -                   +2.043 ns
   Hold WNS, slow / fast             -0.400 / -0.161 ns  +0.209 / +0.100 ns
   Hold buffers                      -                   2,238
   Mean insertion, clk / axi_clk     -                   2.936 / 2.828 ns
   Gap between the trees             -                   0.108 ns (limit 0.150)
   SRAM clock leads                  -                   0.334 to 0.464 ns
   ================================  ==================  ==================

Each SRAM's clock pins get a buffer of their own, fed from the net of the
``clk`` tree that puts them 0.3 to 0.5 ns ahead of their partner registers,
and a delay chain at the root of ``axi_clk`` brings that tree to the depth
of ``clk`` (it was about 2 ns earlier). The clock report
(``evidence/r08_clock_report.txt``) holds both figures to their limits.

Setup misses by 0.344 ns after the tree. The worst paths run from stage 6
to stage 7 of the lanes, where about 1.3 ns of the tree is not shared
between launch and capture, and the 5% derate applies to it. A tree without
a skew bound gave -0.155 ns with 650 ps of skew and twice the hold buffers;
a buffer distance of 160 um made the tree 4.3 ns deep and gave -0.53 ns.

Global routing, with the layer adjustments of 0.65 on Metal2, 0.50 on
Metal3 and 0.15 above, overflowed by 214,594 tracks on 80,764 gcell edges
(``tools/logs/groute_overflow.txt``)::

   [WARNING GRT-1285] 1542 nets must cross the edge of the area from
   (1555.2, 964.8) to (2246.4, 1058.4) um, but at these settings the router
   counts 524 tracks across it, so the route can't finish. Macros there:
   u_queue.u_sram_even.u_macro, u_queue.u_sram_odd.u_macro.

The overflow lies in the north band around the queue stack: in the 80 um
channel between the two queue SRAMs, whose pins face each other, west of
the stack among the constant-fraction unit and the queue control, over the
SRAMs, and below the calibration stacks. The south band is clean. A flat
adjustment of 0.05 still left 41,669 tracks, so the fix lies in the
floorplan: the queue SRAMs must turn their pins toward the logic or stand
further apart, and the north band's central regions must be less dense.
Detailed routing, fill, GDS and sign-off were therefore not run.
