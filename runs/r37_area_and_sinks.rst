.. ============================================================================
.. r37_area_and_sinks.rst  Runs R37 to R39: utilization, sinks, region density
.. ============================================================================

======================================================
R37 to R39: utilization, sinks and lane density
======================================================

1 Cause
=======

R35, the layout of release 1.2, and R36, its rebuild, met timing but left
three of the specification's layout targets open. Utilization was 67.2%
against 66%, three lane flops drove 25 and 26 sinks against 24 after the
routed repair, and the lane regions stood at 70.7% and 70.9% placed density
against 70%. The RTL is that of release 1.2 and was not changed.

A count of R36's cells by origin showed where the area above 66% (67,500
um2) went. Hold cells took 98,700 um2 (8,150 cells), the ``scan_en`` tree's
3,239 leaf buffers, all ``buf_4``, 46,900 um2, and the cloning step 1,976
clones, each with copies of the buffers and inverters in front of its
sinks. The flops over the sink limit came from the routed repair, which
rebuilds cones of logic behind late flops after the cloning step has run.
The lane regions were full while the multiplier bands inside them stood at
49%.

2 Fix
=====

Five changes to the flow, none to the RTL.

* A ``scan_en`` leaf is sized by its longest leg: ``buf_1`` up to 50 um,
  ``buf_2`` up to 150 um, ``buf_4`` beyond, which keeps the calibration
  channels' long legs under the slew limit (``flow/scan_stitch.tcl``).
  In R38 3,082 leaves are ``buf_1``, 136 ``buf_2`` and 21 ``buf_4``.
* Hold is repaired to 0.05 ns over the constraints' 0.05 ns of hold
  uncertainty, in place of 0.1 ns (``HOLD_SLACK_MARGIN``, and the routed
  repair).
* The cloning step clones flops over 22 sinks in groups of 18, and flops
  over 64 sinks, the broadcast selects, in groups of 16 as before
  (``flow/clone.tcl``, whose procedures moved to ``flow/clone_procs.tcl``).
* The multiplier bands are sized for a fill of 0.78 in place of 0.75, which
  gives the lane regions around them room.
* A sink ECO on the routed database clones any flop that the routed repair
  took over 24 sinks, places and routes the edit, and repairs the new cells
  alone (``flow/route_sinks.tcl``). On R36's routed database it cloned the
  three flops in one pass and left the largest count at 24
  (``tools/logs/route_sinks_trial_r36.txt``). R38 and R39 had no flop over
  the limit, so it made no edit there.

R37 carried the first two changes. Its utilization fell to 66.2%, and the
sign-off's setup fell to +0.010 ns on the drain select's clones into the
constant-fraction unit, so these keep groups of 16 in R38. R38 carried all
five. R39 repeated R38 from the clock tree on, with 0.05 ns more hold
uncertainty at the ten SRAM clock pins in the repairs (``runs/r39/``),
because R38's worst hold end was a template SRAM's data input. R39's hold
rose to +0.068 ns, but setup fell to +0.015 ns, so R38 stays the layout and
the hook was not kept.

.. table:: Before and after (sign-off command's slack, electrical and clocks checks; own checks)

   ================================  ===========  ===========  ===========  ===========
   Figure                            R36          R37          R38          R39
   ================================  ===========  ===========  ===========  ===========
   Setup, slow corner (ns)           +0.095       +0.010       +0.200       +0.015
   Hold, fast corner (ns)            +0.093       +0.043       +0.017       +0.068
   Cell area without fill (um2)      3,216,507    3,158,504    3,110,936    3,116,624
   Utilization                       67.2%        66.2%        65.3%        65.4%
   Hold cells                        8,150        3,641        4,675        4,309
   Clones                            1,976        1,976        1,767        1,767
   Largest sink count                26           -            24           24
   Lane regions, placed density      70.7, 70.9%  70.1, 70.3%  68.8, 68.4%  68.8, 68.4%
   Global route overflow (tracks)    882          973          626          682
   ================================  ===========  ===========  ===========  ===========

.. code-block:: text

   R37  figures: period_ns=6.666 setup_slack_ns=0.010215 hold_slack_ns=0.043252
   R37  setup 0.010215  u_cfd.t_high_q[10]$_DFFE_PP_/D  from u_ingress.drain_bank$_DFFE_PN0P__clone352/Q
   R38  figures: period_ns=6.666 setup_slack_ns=0.19955 hold_slack_ns=0.016864
   R38  hold 0.016864  gen_lane[0].u_lane.u_template.u_macro/A_DIN[28]  from gen_lane[0].u_lane.tpl_data[28]
   R39  figures: period_ns=6.666 setup_slack_ns=0.014978 hold_slack_ns=0.068229
   R38  PASS: utilization 65.3% without fill, limit 66.0%
   R38  flop outputs over 24  0
   R38  floorplan_check: 0 misses

3 Release run
=============

R38 was rebuilt by ``make route`` from the committed flow, from the
floorplan on, and its final DEF came out byte for byte the same. Its whole
sign-off (``make signoff SIGNOFF_FLAGS=--record``) ended ``SIGNOFF PASS
stx_top: 29 passed`` with the project's own checks passing and no listed
miss (``evidence/r38_signoff_whole.txt``). With its routed delays the
workload passes at both corners with no timing check, the reset test passes
its checks and the sweep misses 0 of 536 cases at both corners, and their
timing checks all fall while a reset pin is low or within 12.5 ns after
``rst_n`` rose (``evidence/r38_timed_runs.txt``). The clock offset, reset
and mean-arrival measures are in ``evidence/r38_measures.txt``.

4 Not met or not checked
========================

* ``make views-check`` fails on R38's views at one port: the timing models
  give ``s_axi_awvalid`` a hold requirement 28.4 ps (slow), 17.8 ps
  (typical) and 13.4 ps (fast) smaller than flat routed timing, against 20
  ps (``evidence/r38_views_check.txt``). The cause was not found.

* R37's sink counts were not checked; it was judged on utilization and
  timing alone.
* The sink ECO has run on R36's routed database only, by hand in a copy of
  the route stage's environment, where the layout tool's own setup figure went from
  -0.11 to -0.14 ns. Its effect on a sign-off run has not been seen.
* Global routing still overflows (626 tracks on R38), with no router marker
  after detailed routing.
* The spread between the routed repair's timing and the sign-off
  extraction's differs from run to run (R36 -0.108 against +0.095, R37
  -0.117 against +0.010, R38 +0.052 against +0.200), so a layout's margin is
  known only from the sign-off run.
