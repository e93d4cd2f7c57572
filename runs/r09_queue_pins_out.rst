.. ============================================================================
.. r09_queue_pins_out.rst  Queue SRAMs back to back, registered counter events
.. ============================================================================

===========================================
R09 Queue SRAMs back to back
===========================================

R08 left two faults: global routing overflowed around the queue stack,
where 1,542 nets had to leave the 80 um channel between the two facing
queue SRAMs by its ends, and setup after the tree missed by 0.344 ns.

The SRAMs block Metal1 to Metal4 and the grid's Metal5 straps cross them,
so a channel between two of them opens only at its ends. The queue SRAMs now
stand back to back with their pins outward: queue 1 (R0) faces the lanes,
queue 0 (MX) faces the channel pipelines, and each pin edge keeps a 20 um
strip past its halo for the read registers and ties. The stack is as tall
as before (374 um with halos).

The worst paths after the tree in R08 ran from the lanes' fit-fail event
to the 32-bit counters of ``stx_regs`` at the west end, 1.8 ns of wire and a
ripple increment in one cycle::

   Startpoint: gen_lane[0].u_lane.done_valid$_DFF_PN0_
   Endpoint: u_regs.counter[6][27]$_DFF_PN0_
                            -0.34   slack (VIOLATED)

Every counter event is now registered where it enters ``stx_regs`` and
counted one cycle later (specification, section 10.1).

.. table:: Before and after (R08, R09)

   ================================  ==================  ==================
   Figure                            R08                 R09
   ================================  ==================  ==================
   Setup WNS / TNS after the tree    -0.344 / -16.53 ns  -0.003 / -0.003 ns
   Hold WNS after the tree, slow     +0.209 ns           +0.170 ns
   Hold WNS after the tree, fast     +0.100 ns           +0.088 ns
   Global route overflow (tracks)    214,594             161,874
   Nets past the worst edge          1,542 of 524        2,924 of 2,130
   ================================  ==================  ==================

The overflow moved to the strip over the queue stack: 2,924 nets had to
cross the edge of the area from (1555.2, 1159.2) to (2246.4, 1523.3) um,
above queue 0, with 2,130 tracks across it (GRT-1285). Detailed routing was
not run.
