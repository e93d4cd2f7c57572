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

The cells by unit at two lanes are given below against the plan, whose
lane estimate is scaled to two lanes.

.. table:: Cells by unit against the plan (R03)

   ========================  =========  ==========  =========  ==========
   Unit                      Cells      Plan cells  Flops      Plan flops
   ========================  =========  ==========  =========  ==========
   Ingress                   16,579     26,000      9,714      8,600
   Constant-fraction unit    14,390     4,000       919        600
   Pulse queue               8,477      4,000       1,844      1,700
   Fit lanes (2)             70,558     33,000      10,124     6,200
   Pairing unit              11,220     4,000       2,198      900
   AXI, registers, top       3,717      5,000       938        1,500
   Total                     124,941    76,000      25,737     19,500
   ========================  =========  ==========  =========  ==========

These are the figures of the synthesis that followed R03 with the reset
bypass as one kit multiplexer (124,941 cells); R03 itself gave 125,251.

The timing estimate of synthesis still ended on the AXI ready outputs, from
``u_regs.clk_ready`` through the reset-bypass multiplexer (see R04).
