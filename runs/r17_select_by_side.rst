.. ============================================================================
.. r17_select_by_side.rst  Channel select by side in the RTL
.. ============================================================================

=============================================
R17 Channel select by side
=============================================

The constant-fraction unit now selects each side's channel in a kept
module (``stx_drain_select``): channels 0 and 1 under the west calibration
stack, 2 to 5 over the queue stack, 6 and 7 under the east stack. Synthesis
gave 130,730 cells (122,836 before), since the bank select is now a level
of its own, and 11,507 select cells stand with their banks.

.. table:: Tree, global and detailed route (R15, R17)

   ==================================  ==========  ==========
   Figure                              R15         R17
   ==================================  ==========  ==========
   Setup WNS at placement (ns)         -           +0.096
   Setup WNS after the tree (ns)       -0.090      +0.019
   Hold WNS after the tree, fast (ns)  +0.100      +0.100
   Global route overflow (tracks)      75,887      52,241
   Tightest spot, share of capacity    150%        143%
   Markers after round 5               1,348       855
   Markers after round 7               968         542
   ==================================  ==========  ==========

Setup after the tree is met for the first time. Most markers still lie at
the queue stack's north-west corner, where the strip over the stack meets
the constant-fraction unit. A trial (R18) that placed the select over
channels 2 to 5 in the region of channel 3 instead of channel 2 left the
tightest spot at 152% and setup after the tree at -0.342 ns, and was not
kept.
