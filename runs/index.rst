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
the clock tree is built. From R09 on, WNS, TNS and hold (fast corner) are
those after the tree, because the global routes were either overflowed or
not repaired, and overflow is the router's count against the reduced layer
capacities. DRC is the detailed router's marker count. Area is the
standard-cell area without macros. A dash marks a figure that the stage
does not give. From R17 on, timing is the sign-off command's on the routed,
extracted layout (setup at the slow corner, hold at the fast one).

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
   R09    queue pins out, events reg.  global rt.   -0.003    -0.003      +0.088    161,874   -      2,835,481       ``r09_queue_pins_out.rst``
   R10    drain cells with banks       global rt.   -0.022    -0.038      +0.100    97,187    -      2,914,306       ``r10_drain_with_banks.rst``
   R11    band 760, clones             global rt.   -0.150    -1.044      +0.100    76,029    -      2,900,673       ``r11_band_760.rst``
   R12    channel 120, clone places    global rt.   -0.065    -0.173      +0.100    63,802    -      -               ``r12_clone_placement.rst``
   R13    ties at SRAM pins            global rt.   -0.067    -0.668      +0.100    48,537    -      -               ``r13_sram_ties.rst``
   R14    columns, soft channels       detail rt.   -0.166    -1.775      +0.100    0 short   1,208  -               ``r14_first_route.rst``
   R15    corner blockages             detail rt.   -0.090    -0.303      +0.100    75,887    968    -               ``r15_corner_blockage.rst``
   R16    drain nand4 split            detail rt.   -0.168    -1.385      +0.100    52,583    3,008  -               ``r16_nand4_split.rst``
   R17    select by side (RTL)         routed       -1.417    -117.3      -0.017    52,241    0      3,123,490       ``r17_select_by_side.rst``
   R18    middle select in channel 3   detail rt.   -0.342    -15.57      +0.100    51,744    -      -               ``r17_select_by_side.rst``
   R19    estimates by rules           routed       -1.392    -16.86      -0.155    33,949    0      3,102,689       ``r19_estimates_by_rules.rst``
   R20    vias at LEF resistance       routed       -0.877    -4.736      -0.061    57,847    0      3,150,932       ``r20_via_resistance.rst``
   R21    routed repair fill share     routed       -0.690    -9.624      -0.118    57,847    0      3,157,143       ``r21_fill_share.rst``
   R22    reset tree                   routed       -0.180    -1.623      -0.081    51,733    0      3,129,178       ``r22_reset_tree.rst``
   R23    ties past halo, scan_en      routed       -0.056    -0.293      -0.015    36,608    0      3,163,800       ``r23_ties_past_halo.rst``
   R24    SRAM taps of buf_8           routed       met       0           met       52,259    0      3,144,021       ``r24_sram_taps.rst``
   R25    clock leaves in channels     routed       +0.020    0           met       35,978    0      3,118,997       ``r25_channel_clock.rst``
   R26    R25, leaves only, twins      routed       -0.084    -0.239      met       45,963    0      -               ``r25_channel_clock.rst``
   R27    locked outline, clock nets   routed       -0.095    -0.467      met       1,330     0      -               ``r27_outline_channels.rst``
   R28    ten repairs, clock ECO       routed       +0.010    0           met       1,330     0      3,149,958       ``r27_outline_channels.rst``
   R29    clock ECO on scaled wires    routed       -         -           -         1,330     0      -               ``r27_outline_channels.rst``
   R30    clock ECO by window middle   routed       +0.026    0           met       1,330     0      3,150,116       ``r27_outline_channels.rst``
   R31    ECO 1, sibling's clock leaf  ECO, routed  +0.026    0           met       -         0      -               ``r31_eco1_reset_crossing.rst``
   R32    ECO 1, leaves with room      ECO, routed  +0.026    0           met       -         0      3,150,354       ``r31_eco1_reset_crossing.rst``
   R33    release 1.1 RTL, whole flow  routed       -0.008    -           met       977       0      -               ``r33_reset_sequence.rst``
   R34    CFD pace, reset sequence     routed       -0.057    -0.129      met       1,448     0      -               ``r33_reset_sequence.rst``
   R35    review's fixes, any-gain     routed       +0.095    0           met       882       0      3,216,507       ``r33_reset_sequence.rst``
   R36    R35 rebuilt, new machine     routed       +0.095    0           met       882       0      3,216,507       ``r33_reset_sequence.rst``
   R37    scan leaves, hold 0.05 ns    routed       +0.010    0           met       973       0      3,158,504       ``r37_area_and_sinks.rst``
   R38    clones by 18, bands, sinks   routed       +0.200    0           met       626       0      3,110,936       ``r37_area_and_sinks.rst``
   R39    R38, SRAM hold margin        routed       +0.015    0           met       682       0      3,116,624       ``r37_area_and_sinks.rst``
   R40    held transfers (RTL)         routed       -         -           -         725       0      -               ``r40_held_transfers.rst``
   R41    clones on the global routes  global rt.   -         -           -         -         -      -               ``r40_held_transfers.rst``
   R42    R41, reset branches, repair  routed       -0.002    -0.002      +0.041    642       0      -               ``r40_held_transfers.rst``
   R43    R42, buffer upsized by name  routed       +0.006    0           +0.041    642       0      -               ``r40_held_transfers.rst``
   R44    R43, clock branches          routed       -         -           -         716       0      -               ``r40_held_transfers.rst``
   R45    R43, far clock leaves buf16  routed       +0.027    0           +0.043    623       0      3,099,295       ``r40_held_transfers.rst``
   R46    busy_seen (RTL), edits       routed       +0.076    0           +0.059    524       0      3,103,466       ``r46_reopen_reset.rst``
   =====  ===========================  ===========  ========  ==========  ========  ========  =====  ==============  ==========================================

From R27 on, overflow is counted against the cuts of 0.30, 0.10, 0.05 and
0.05 on Metal2 to Metal5 (0.65, 0.45, 0.15 and 0.15 before). R30 is the
layout of the closure pass of release 1.0, R35 that of release 1.2 (R36
is its rebuild on a replacement machine, with the same figures), R38
that of release 1.3, R45 that of release 1.4 and R46 that of release 1.5. R40 and R44 were judged
by the layout tool's routed timing alone, and R41 at the global routes.

``signoff.csv`` holds the main figures of the sign-off command's whole runs
on R46 (rows ``stx_top``) and on R32 (rows ``stx_top_eco1``); the command
wrote them (``signoff run signoff/stx_top.toml --record``, through ``make
signoff SIGNOFF_FLAGS=--record``, and the same for
``signoff/stx_top_eco1.toml`` at release 1.1) for its record check, which
holds later runs within 2% of them. R31 and R32 are ECOs on R30's routed database, and their
global routes are incremental, so they have no overflow figure of their own.

2 Checks seen failing
=====================

Each check that the project writes was run once on a bad input. The records
are in ``checks.rst``.
