.. ============================================================================
.. r16_nand4_split.rst  Drain gates split by side in the layout
.. ============================================================================

=============================================
R16 Drain gates split by side
=============================================

R16 split every drain ``nand4`` whose inputs came two from one side of the
queue stack and two from the other into a ``nand2`` for each side and an
``or2``, after global placement's regions were set: 543 gates. It made the
detailed route worse.

.. table:: Global and detailed route (R15, R16)

   ==================================  ==========  ==========
   Figure                              R15         R16
   ==================================  ==========  ==========
   Setup WNS after the tree (ns)       -0.090      -0.168
   Global route overflow (tracks)      75,887      52,583
   Tightest spot, share of capacity    150%        151%
   Markers after round 3               4,302       10,039
   Markers after round 5               1,348       3,008
   ==================================  ==========  ==========

The tightest spot moved 70 um west and stayed as full. 71 ``nand4`` gates
were still there, each joining one select from the west banks, two from the
strip over the queue stack and one from the east banks, which the split
could not take apart. Synthesis had built the channel select as one AND-OR
tree over all eight channels, with the bank select folded into its first
level, so that its gates join channels from every side. The split was taken
out of the flow, and the select is now built by side in the RTL (R17): each
side selects its own channel in a kept module, and the constant-fraction
unit chooses among three words. Detailed routing was stopped after round 5.
