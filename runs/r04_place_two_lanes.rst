.. ============================================================================
.. r04_place_two_lanes.rst  Placement of the two-lane design
.. ============================================================================

=====================================
R04 Placement at two lanes
=====================================

The R03 netlist was placed in the new outline. The placed design was timed
again in the sign-off timer's own tool, with placement parasitics and the
``func`` constraints, to see what sign-off will see.

.. table:: Placement at two lanes (R04)

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   Placed cells, ties included     142,806
   Utilization                     59.3%
   Worst setup, clk group          -0.20 ns (``u_ingress.smp_ready``)
   Worst setup, axi_clk group      -1.10 ns (``s_axi_wready``)
   Total negative slack            -3.49 ns
   Floorplan check                 5 misses
   ==============================  ==================

The ``axi_clk`` path ran from ``u_regs.clk_ready`` through an a21oi gate to
``s_axi_wready``::

   6.67  ^ u_regs.clk_ready/CLK (sg13g2_sdfrbpq_1)
   6.99  ^ u_regs.clk_ready/Q
   7.14  v _09506_/Y (sg13g2_a21oi_2)
   7.25  ^ _09510_/Y (sg13g2_nor2b_1)
   7.53  ^ s_axi_wready (out)
  -1.10    slack (VIOLATED)

Synthesis had built the reset synchronizer's bypass multiplexer as a
multiplexer plus a consensus term (stage2 and clk_ready), to avoid a glitch.
With ``test_mode`` held at 0 the multiplexer's bypass arc is cut, but the
consensus gate still joins ``clk_ready`` to the output, a path that can
never switch. The bypass is now one kit multiplexer instance that synthesis
keeps as it is, and synthesis cuts its bypass arc as the sign-off timer does
by case analysis.

The floorplan check failed on the densities of the regions of channels 2 to
5 (85.9, 91.0, 87.0 and 85.4% against 70%), which the narrower two-lane die
had squeezed, and on a multiplier blockage at 55.0% against 55%.
