.. ============================================================================
.. r25_channel_clock.rst  Clock buffers inside the calibration channels
.. ============================================================================

=============================================
R25, R26 Clock buffers inside the channels
=============================================

Both runs try to clear the two clock misses of R24 in the calibration
channels: 353.7 ps of clock pin slew at the typical corner on 44 capture
registers, and SRAM clock leads of 0.194 and 0.187 ns at ``g_cal[0]`` and
``g_cal[1]``. Both start from R24's placement (``make gds`` from the clock
tree stage on, eight threads) with one new step after the tree,
``channel_clock_buffers``. Neither is the layout of this pass: R26 missed
setup at sign-off, and R24 stays. The step and its place in the clock tree
stage are kept in ``runs/r26/`` (``channel_clock.tcl`` and
``cts_post.diff``), outside the flow.

Cause in R24
------------

The tree builder sets a leaf buffer amid its sinks. For the capture
registers that point lies in the channel, under its placement blockage, and
the legalizer moves the buffer to the nearest free row, which is south of
the lower SRAM (y = 1,111 to 1,134 um, against a channel at 1,297 to
1,377 um). The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so
no wire crosses an SRAM northwards: each such leaf net runs round the
SRAM's open end into the channel. The last buffer of each calibration
SRAM's clock tap stood at the same place (y = 1,134 um), for the same
reason.

What the step does
------------------

- R25: each clock buffer whose loads all lie in a channel (SRAM pins on its
  edge count as in) is moved to the middle of its loads, joins the
  channel's region, and is legalized there with the blockage soft for that
  one legalization, then made firm. It runs before and after the SRAM clock
  taps and after their second trim. Its second call also moved four
  buffers of level 11 of the tree, whose loads were by then the moved
  leaves.
- R26: as R25, but only buffers that drive registers or SRAMs alone are
  moved, so the tree above the leaves stays put, and a leaf with loads on
  both sides first gets a twin on the same parent net for the loads outside
  (six leaves; one whose parent already had eight loads was left).

Results
-------

.. table:: R24 and the two runs with clock buffers in the channels

   ============================================  ============  ============  ============
   Figure                                        R24           R25           R26
   ============================================  ============  ============  ============
   Buffers moved into the channels               0             54            46
   Setup WNS after the tree, estimated (ns)      +0.025        -0.052        -0.033
   Routed repair, end, with 12% (ns)             -0.045        -0.145        -0.248
   Routed repair, end, plain (ns)                +0.061        -0.051        -0.089
   Sign-off setup WNS, func slow (ns)            met           +0.020        -0.084
   Sign-off hold WNS, fast (ns)                  met           +0.081        +0.087
   Clock pin slew, typical (ps, limit 150)       353.7         285.4         96.2
   Clock pins over 150 ps, typical               44            6             0
   clk mean insertion, slow, extracted (ns)      2.751         2.936         2.774
   Gap between the trees (ns, limit 0.150)       0.112         0.294         0.136
   Lead of ``g_cal[0]`` / ``g_cal[1]`` (ns)      0.194/0.187   0.157/0.172   0.381/0.365
   Lead of ``g_cal[2]`` / ``g_cal[3]`` (ns)      0.327/0.316   0.290/0.323   0.296/0.384
   Lead of ``u_sram_odd`` (ns)                   0.376         0.374         0.242
   ============================================  ============  ============  ============

Sign-off figures are from the sign-off command's routed checks on each run
(R24: its whole run). Insertion delays and leads are from
``scripts/clock_report.tcl`` on the routed, extracted DEF.

.. code-block:: text

   R25  PASS  slack        39 of 39 items passed
        OPEN  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 285.41 ps (at most 150),
               u_ingress.cal_q[3][59]$_DFF_P_/CLK; 6 of 27803 pins over
   R26  FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.083519 ns (at least 0),
               u_cfd.mux_chan[1]$_DFF_PN0_/Q to u_cfd.t_high_q[10]$_DFFE_PP_/D;
               11 of 56380 endpoints miss, by 0.2387 ns in all
        FAIL  clocks       16 of 18 items passed
          fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row

What they show
--------------

- Clock slew: with the leaves in the channels, every capture register's
  clock pin is within the limit (R26). In R25 the six pins left over hung
  on a leaf that also drove two clones of the channel select south of the
  SRAM; the twin of R26 cleared them.
- SRAM leads: with the tap's last buffer in the channel beside the capture
  registers' leaves, the west leads came to 0.381 and 0.365 ns (R26).
- The tree of ``clk`` came out 0.185 ns later in R25 at every register,
  although the tree stage's estimates were the same as R24's (2.549 ns):
  the routed net of the level-1 buffer ``clkbuf_1_0_0_clk``, between
  (911, 771) and (1895, 767) um in the middle of the die, was 1,578 um long
  against 1,080 um in R24. The trunk's routes are not held between runs,
  so a change anywhere can lengthen them.
- R26's setup miss is on the middle-select path of the constant-fraction
  unit, far from the channels: three nets of 230 to 256 fF behind an
  ``a22oi_1`` and a ``nand2_2``, with slews up to 1.25 ns. The routed repair
  had stopped gaining from its third round (-0.248 ns with the fill share
  in rounds 3 to 5). The lead of the odd queue SRAM fell to 0.242 ns, its
  clock pin 0.16 ns later than in R24.

Next
----

The step clears the clock slew and the west leads, but the run-to-run
spread of the routed trunk and of the middle-select path is larger than
what it gains. A run with it needs the trunk's routes held (routed first,
or as special nets from a run that met the gap) and an ECO stage that
sizes the middle-select drivers on the routed database; neither was
written in this pass.
