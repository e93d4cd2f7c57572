.. ============================================================================
.. r24_sram_taps.rst  SRAM clock taps of buf_8
.. ============================================================================

=============================================
R24 SRAM clock taps of buf_8
=============================================

The delay buffers of the SRAM clock taps are ``buf_8``, up to ten, where
they were up to six ``buf_2``. The last of them drives the wire into a
calibration SRAM's closed channel. R24 is the layout of this pass: the
route stage was run again after it to rename 6,464 nets that shared their
names with cells (``e81f7f0``), with the same routed repair, round for
round, and the sign-off command's whole run is made on that database.

.. table:: Routed repair and sign-off's routed checks (R23, R24)

   ======================================  ==========  ==========
   Figure                                  R23         R24
   ======================================  ==========  ==========
   Setup WNS after the tree (ns)           -0.048      +0.025
   Setup WNS on the global routes (ns)     -0.396      -0.672
   Routed repair, end, with 12% (ns)       -0.047      -0.045
   Routed repair, end, plain (ns)          -0.046      +0.061
   Sign-off setup WNS, slow (ns)           -0.056      met
   Sign-off hold WNS, slow (ns)            -0.138      met
   Sign-off hold WNS, fast (ns)            -0.015      met
   Pins over a slew limit                  4           0
   ======================================  ==========  ==========

The sign-off command's routed checks on R24 passed slack in both modes at
the three corners, and the limits of slew, load and fanout; the slack check
named the three pending rows of setup and hold as having nothing under
them, and they were removed:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        39 of 42 items passed
     fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
          stx_top:slack:setup/func/slow_1p08V_125C: remove the row
     fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...
     fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row ...
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

The routed netlist of R24 is proved equal to the RTL: 2,034 register
clones and 4,355 buffer and inverter copies folded, 75 copies left to the
checker as logic, exit 0.

Whole sign-off
--------------

The sign-off command's whole run on R24 read the routed DEF and the GDS
merged with the SRAMs' GDS, in both modes at the three corners. The first
start (commit 4d7ed04) gave every check but DRC, whose extra rule sets 0
and 4 had not ended after more than two hours on one thread each when the
session had to stop. The configuration then left the extra rule sets out
of the whole run, as a release of over 10,000 cells leaves them out
(``[decks]`` in ``signoff/stx_top.toml``), and the run was made twice
more on the same layout (commit 1133959 for the configuration): once to a
verdict, which failed only the record check for want of
``runs/signoff.csv``, and once with ``--record``, which wrote that file.
The verdict of the last run (``evidence/r24_signoff_whole.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        12 of 12 items passed
   PASS  structure    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   OPEN  clocks       14 of 16 items passed
     fail slew/func/typ_1p20V_25C: 353.7 ps (at most 150),
          u_ingress.cal_q[3][43]$_DFF_P_/CLK; 44 of 27803 pins over
   PASS  sdc          21 of 21 items passed
   OPEN  rtl          4 of 6 items passed
     fail registers: 11190 of 27352 registers' next states differ from the RTL
     fail macros: 269 of 2052 macro inputs differ from the RTL
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
     note: the kit's extra rules were not run: decks.extra_rules is false
   PASS  goals        1 of 1 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN stx_top (not signed off): 27 passed; open: rtl, clocks;
     not applicable: frozen, rebuilt, levels, faults, record

Figures of the run (its ``report.json``): setup slack +0.220 ns, hold
slack +0.082 ns, 167,174 placed cells, cell area 3,144,021 um2,
utilization 66.57%, coverage 99.71% of lines and 98.54% of branches,
146.38 mW, IR drop 2.65 mV (0.22%), clock skew 0.600 ns, clock pin slew
353.7 ps at the typical corner.

The rtl rows were tried again with this version of the command (1.6d): the
check again found no partner for 1,910 register clones of the final
netlist and 55 registers of the RTL, with the same counts of registers and
SRAM inputs behind them, so the rows stay as tool rows.

The extra rule sets alone (``make signoff-drc-extra``): on the first start,
sets 1, 2, 3 and 5 ended with no marker after 20 to 52 minutes each; the
outcome of the run of their own is in the README's sign-off table.
That run (started 04:36) ended sets 1, 2, 3 and 5 and the main deck in 21
to 81 minutes and set 4 after 3 h 22 min, each with no marker in its report
file; set 0 was still running after 3 h 40 min, so the run has no verdict.

An earlier start (commit b9ff016) was stopped by the machine's
out-of-memory killer at 1,112 s, while the continuous integration ran
beside it; its structure check had failed on the AXI address bits 1 and 0,
which the interface document ignores and which are now allowed as unread
inputs.

The clock pins over the typical corner's 150 ps are those of capture
registers in the calibration channels, whose placement blockage keeps the
tree's buffers out: the leaf of ``u_ingress.cal_q[3][36]`` to ``[43]``, a
``buf_16``, stands south of ``g_cal[3]``, and its net runs 2.1 mm round the
SRAM into the channel. R25 and R26 moved such leaves into the channels,
which cleared these pins but cost setup elsewhere (``r25_channel_clock.rst``).
The rtl check found no partner for 1,965 of the
2,034 register clones, and so left 11,155 registers and 269 SRAM inputs
behind them unmatched (35 registers differ and 16 are undecided on the
clones' free outputs). The same command's equiv check of the routed netlist
against the synthesized one passes, and the equivalence checker proves the
synthesized netlist equal to the RTL and the routed one equal to the
synthesized; both rows stand in the pending list, the rtl rows as tool
rows.

The project's checks on the routed database (``make signoff``'s own part):

.. table:: Own checks on the routed database (R24)

   ==================================  ===========================================
   Check                               Result
   ==================================  ===========================================
   Scan chains, shift test             pass
   Sinks per flop                      pass, none over 24
   Loop latency                        pass, 28 cycles in both lanes
   Stage balance                       pass, worst stage 5.925 ns (s07)
   Utilization                         66.6% without fill (limit 66%), listed
   Clock trees                         0.112 ns apart; leads of ``g_cal[0]`` and
                                       ``g_cal[1]`` 0.194 and 0.187 ns, listed
   Reset X check, reset sweep          pass, also the sweep on the routed netlist
   ==================================  ===========================================
