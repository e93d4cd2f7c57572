.. ============================================================================
.. index.rst  Runs of the Omegna-STX implementation
.. ============================================================================

====
Runs
====

1 Table of runs
===============

Every run that decided something is listed below with the stage it reached.
Timing is at the slow corner (1.08 V, 125 C) in ``func`` with 5% derate and
0.2 ns setup uncertainty, under ideal clocks and placement parasitics until
the clock tree is built. Area is the standard-cell area without macros. A
dash marks a figure that the stage does not give.

.. table:: Runs

   =====  ===========================  ===========  ========  ==========  ========  ========  =====  ==============  ==========================================
   Run    Design                       Stage        WNS (ns)  TNS (ns)    Hold      Overflow  DRC    Area (um2)      Record
   =====  ===========================  ===========  ========  ==========  ========  ========  =====  ==============  ==========================================
   R01    LANES 4, first synthesis     synthesis    -3.63     -7566       -         -         -      3,479,501       ``r01_first_synthesis.rst``
   R02    LANES 4                      placement    -3.56     -3329       -0.53     -         -      4,192,436       ``r02_place_four_lanes.rst``
   R03    LANES 2                      synthesis    -         -           -         -         -      2,208,416       ``r03_two_lanes.rst``
   R04    LANES 2, new outline         placement    -1.10     -3.49       -         -         -      -               ``r04_place_two_lanes.rst``
   R05    LANES 2, regions, scan_en    placement    +0.049    0           -0.453    -         -      2,751,325       ``r05_place_closure.rst``
   R06    R05 with stitched chains     placement    -0.051    -0.231      -0.400    -         -      2,728,116       ``r06_scan_stitched.rst``
   R07    R06 netlists                 equivalence  -         -           -         -         -      -               equivalence document, section 4
   R08    R06 with clock trees         global rt.   -0.344    -16.53      +0.100    214,594   -      -               ``r08_clock_tree.rst``
   =====  ===========================  ===========  ========  ==========  ========  ========  =====  ==============  ==========================================

2 Checks seen failing
=====================

Each check that the project writes was run once on a bad input. The records
are in ``checks.rst``.
