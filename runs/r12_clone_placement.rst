.. ============================================================================
.. r12_clone_placement.rst  Wider calibration channel, clones near their D
.. ============================================================================

=============================================
R12 Calibration channel 120 um, clone places
=============================================

Three changes followed R11. The calibration channels are 120 um wide, as
591 nets had 450 tracks at their open ends. A clone whose D pin has less
than 0.8 ns of setup slack on the placed wires stands halfway between its
flop and its sinks. The repairs may not clone gates (``SKIP_GATE_CLONING``),
since a gate cloned behind a flop adds to the flop's sinks.

.. table:: Before and after (R11, R12)

   ================================  ==================  ==================
   Figure                            R11                 R12
   ================================  ==================  ==================
   Setup WNS / TNS at placement      -0.017 / -0.031 ns  +0.077 / 0 ns
   Setup WNS / TNS after the tree    -0.150 / -1.044 ns  -0.065 / -0.173 ns
   Hold WNS after the tree, slow     +0.171 ns           +0.162 ns
   Global route overflow (tracks)    76,029              63,802
   Gcell edges short of tracks       2,660               235
   Nets past the worst edge          591 of 450          2,679 of 2,602
   ================================  ==================  ==================

The calibration channels no longer overflow. The strip over the queue stack
was 3% short again. Of the 2,990 nets that cross its edge in the tree's
DEF, 252 were tie nets: synthesis drives the SRAMs' constant pins from a
few tie cells through buffer trees, and those belong to no region. Metal3
held half of the overflow (35,326 of 67,878 in the final congestion
report). Detailed routing was not run.
