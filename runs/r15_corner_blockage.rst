.. ============================================================================
.. r15_corner_blockage.rst  Partial blockages at the queue stack's corners
.. ============================================================================

=============================================
R15 Blockages at the queue stack's corners
=============================================

The first detailed route (R14) fell from 29,353 markers to 1,208 in eight
rounds and then by about 5% a round, with 1,085 of them within 200 um of
the queue stack's north-west corner. The global router had named the same
spot as its tightest (1497.6, 1065.6 um, 150% of what detailed routing can
fill). R15 put partial blockages at 35% over both upper corners of the
stack for global placement, and added the routed timing repair after
detailed routing.

.. table:: Detailed route rounds (R14, R15)

   ======  ==========  ==========
   Round   R14         R15
   ======  ==========  ==========
   0       29,353      26,242
   1       18,817      12,882
   3       13,736      4,302
   5       2,157       1,348
   6       1,526       1,048
   ======  ==========  ==========

The blockages left the global router's tightest spot where it was, at
150%, and 1,155 of the 1,348 markers after round 5 still lay there, between
x 1420 and 1560 um and y 1080 and 1140 um. The cells there stood at 32%
density, so cells were not the cause. 55 of them were ``nand4`` gates of the
drain's channel select, each joining the selects of channels 0 and 1 from
under the west calibration stack with those of channels 2 and 3 from the
strip over the queue stack, so that 1,920 wires met at the corner. The
blockages were taken out again, and R16 splits those gates by side.
