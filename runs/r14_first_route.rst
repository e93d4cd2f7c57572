.. ============================================================================
.. r14_first_route.rst  First global route without overflow
.. ============================================================================

=============================================
R14 First global route without overflow
=============================================

With the ties in their channels' regions, the pairing column at its plain
share and the multiplier bands at 75%, the floorplan check passes (lanes
69.2%, multiplier bands 53.0% and 53.1%, pairing 58.6%).

Global routing first stopped at the placement check after its repairs::

   [WARNING DPL-9532] 516 of them are fixed and lie under a placement
   blockage, first u_ingress.cal_q\[0\]\[0\]$_DFF_P_.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockages over the calibration channels keep the repairs' buffers out
until the tree is built, and now turn soft ahead of global routing. The
second run routed with no gcell edge short of free tracks, but its repairs
on the global routes inserted 4,426 hold buffers and left setup at
-6.761 ns (TNS -120.9 ns) at the slow corner::

   Startpoint: u_ingress.cal_data_q[11]$_DFF_P_
   Endpoint: u_ingress.g_cal[1].u_sram.u_macro
        1    0.63    2.32   10.10 ^ hold653977/X (sg13g2_dlygate4sd2_1)
                  1.52   11.62 ^ u_ingress.g_cal[1].u_sram.u_macro/A_DIN[11]
                          -6.76   slack (VIOLATED)

A delay cell drove 0.63 pF of wire into a calibration SRAM. The next paths
ran from the constant-fraction unit's channel select ``u_cfd.mux_chan`` to
its threshold registers (-1.79 ns), through the drain multiplexers that
now stand beside the banks. The global route no longer repairs, and the
routed database is repaired instead.

.. table:: Tree and global route (R13, R14)

   ================================  ==================  ==================
   Figure                            R13                 R14
   ================================  ==================  ==================
   Setup WNS / TNS at placement      -                   +0.019 / 0 ns
   Setup WNS / TNS after the tree    -0.067 / -0.668 ns  -0.166 / -1.775 ns
   Hold WNS after the tree, slow     +0.169 ns           +0.114 ns
   Global route overflow (tracks)    48,537              72,482
   Gcell edges short of free tracks  50                  0
   ================================  ==================  ==================

The overflow count is taken against the reduced capacities of the layer
adjustments and rose with the larger lane columns, but no edge is short of
the tracks that detailed routing can use, which the router reads as
routable.
