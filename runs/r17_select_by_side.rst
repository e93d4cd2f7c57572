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

Detailed routing ended its 24 rounds at 97 markers, and the rounds after
each antenna repair cleared them: 0 markers, 0 antenna violations. The
routed repair then took 133 s; its own extraction read setup from -0.162
to +0.003 ns with 90 cells resized, 7 buffers and 6 hold buffers added.
The sign-off command's routed checks read otherwise:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  slack        36 of 39 items passed
     fail setup/func/slow_1p08V_125C: -1.4168 ns, u_cfd.pending[5]$_DFFE_PN0P_/Q
          to u_cfd.peak_q[10]$_DFFE_PP__clone1/D; 217 of 55311 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.016562 ns; 3 of 55309 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.016566 ns; 3 of 55309 endpoints miss

The routing (6 of 6 items, no marker, open or short), exception,
constraint and SDC checks of the same run pass
(``evidence/r17_routed_checks.txt``). The run gave SIGNOFF FAIL, as the
pending list did not exist yet; its slack items are listed there now.

The setup misses run from the constant-fraction unit's channel state and
the bank select through the selects of both sides of the queue stack back
into the unit, about 3 mm of wire in one cycle. The project's checks on the
routed database gave the figures below.

.. table:: Routed database (R17)

   ==================================  ===========================================
   Figure                              Value
   ==================================  ===========================================
   Cells without fill, area            166,948, 3,123,490 um2
   Macros                              664,232 um2
   Utilization without fill            66.2% (limit 66%)
   Outline at 66% and 2.5:1            core 3802.08 x 1512.00 um, die
                                       3817.44 x 1527.12 um
   Loop latency                        28 cycles in both lanes
   Stage balance                       0 misses, worst stage 5.084 ns (s07)
   Sinks per flop                      20 outputs over 24, largest 32
   Scan chains                         pass, 1,499 clones beside the chains
   Mean insertion, clk / axi_clk       3.499 / 2.741 ns, 0.759 ns apart
   SRAM clock leads                    0.175 to 0.413 ns
   Reset check of the routed netlist   pass
   ==================================  ===========================================

The routed netlist is not yet proved: the fold of clones ahead of the
equivalence checker stops at an inverter copy whose input the repairs
rebuffered apart from its original's. The whole sign-off (DRC, LVS, IR
drop, power, the netlist benches) was not run on this layout.
