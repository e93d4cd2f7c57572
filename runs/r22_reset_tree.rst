.. ============================================================================
.. r22_reset_tree.rst  Reset tree by location
.. ============================================================================

=============================================
R22 Reset tree by location
=============================================

The clk reset is rebuilt after cloning as a tree by location
(``flow/reset_tree.tcl``), now followed through the inverters that the
floorplan's repair put behind the bypass multiplexer: 2,091 reset pins, 262
buffers and inverters removed, four levels.

.. table:: Routed repair and sign-off (R21, R22)

   ======================================  ==========  ==========
   Figure                                  R21         R22
   ======================================  ==========  ==========
   Setup WNS on the global routes (ns)     -1.263      -0.794
   Routed repair, start, with 12% (ns)     -1.382      -2.017
   Routed repair, end, with 12% (ns)       -1.089      -0.058
   Sign-off setup WNS, slow (ns)           -0.690      -0.180
   Sign-off recovery WNS, slow (ns)        -0.906      met
   Sign-off hold WNS, slow (ns)            -0.352      -0.360
   Sign-off hold WNS, fast (ns)            -0.118      -0.081
   Endpoints missing setup                 52          21
   Pins over a slew limit, slow            74          70
   ======================================  ==========  ==========

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 70 pins over; worst
          u_ingress.u_bank1.g_word[12].u_gate.u_cell/SCE 3.011 ns (at most 2.507)
     fail slew/func/fast_1p32V_m40C: 82 pins over; worst
          u_ingress.g_cal[1].u_sram.u_macro/A_BIST_DIN[0] 0.8532 ns (at most 0.38)
   FAIL  slack        32 of 39 items passed
     fail hold/func/slow_1p08V_125C: -0.35982 ns, u_ingress.cal_chan_q[0]$_DFF_P__clone10/Q
          to u_ingress.g_cal[3].u_sram.u_macro/A_BM[15]; 18 of 56378 endpoints miss
     fail setup/func/slow_1p08V_125C: -0.17989 ns, u_cfd.mux_chan[1]$_DFF_PN0_/Q
          to u_cfd.t_high_q[4]$_DFFE_PP_/D; 21 of 56380 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.081212 ns; 11 of 56378 endpoints miss

The recovery checks of the reset are met. The hold misses into the
calibration SRAMs come from their clock taps: the last delay buffer of
``g_cal[3]``'s tap, a ``buf_2`` left outside the closed channel, drives
0.19 pF to the clock pin with 0.85 ns of slew, and the SRAM's hold time is
then 1.23 ns. R24 makes the tap's delay buffers ``buf_8``. The remaining
setup misses run from the constant-fraction unit's channel register through
the middle drain select.
