.. ============================================================================
.. r13_sram_ties.rst  Own ties at the SRAM pins, Metal3 capacity
.. ============================================================================

=============================================
R13 Ties at the SRAM pins
=============================================

Every constant SRAM pin now gets a tie cell of its own in the row past the
halo on its pin side, after global placement, and the buffers and ties
left without loads are removed: 1,296 pins tied, 141 cells removed. Metal3
keeps 55% of its tracks for global routing instead of 50%.

.. table:: Before and after (R12, R13)

   ================================  ==================  ==================
   Figure                            R12                 R13
   ================================  ==================  ==================
   Setup WNS / TNS after the tree    -0.065 / -0.173 ns  -0.067 / -0.668 ns
   Global route overflow (tracks)    63,802              48,537
   Nets past the worst edge          2,679 of 2,602      617 of 577
   ================================  ==================  ==================

The strip over the queue stack passes. The west calibration channel was
short again, with 617 nets for 577 tracks. 141 of the nets that crossed its
edge were the new ties of its SRAMs, which the legalizer had moved out of
the channel: the channel's region stays closed to every cell that is not its
member, and the ties were not. They now join the channel's region.

The floorplan check failed the lane regions (70.6% and 70.5%, limit 70%)
and the multiplier bands (56.3% and 56.1%, limit 55%), while the pairing
column stood at 48.5%. The pairing column now takes its plain share of the
south band, and the multiplier bands are sized for 75% of their blockage's
density instead of 80%. Detailed routing was not run.
