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
