.. ============================================================================
.. r03_two_lanes.rst  Synthesis at two lanes and the outline
.. ============================================================================

=====================================
R03 Synthesis at two lanes, outline
=====================================

Synthesis with ``LANES`` = 2 and the corrected clock periods gave 125,251
cells, 25,737 of them registers, with 2,208,416 um2 of cells and 664,232 um2
of macros. The outline was derived from these figures by ``flow/outline.py``.

.. table:: Outline from R03

   ================================  ===================
   Step                              Value
   ================================  ===================
   Cell area after synthesis         2,208,416 um2
   Scan flops (+17.0%)               +374,761 um2
   Tree and repair (+20%)            +516,635 um2
   Final cells                       3,099,812 um2
   Macros                            664,232 um2
   Core at 66%                       3792.96 x 1508.22 um
   Die                               3808.32 x 1523.34 um (2.5000:1)
   ================================  ===================

The timing estimate of synthesis still ended on the AXI ready outputs, from
``u_regs.clk_ready`` through the reset-bypass multiplexer (see R04).
