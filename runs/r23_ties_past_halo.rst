.. ============================================================================
.. r23_ties_past_halo.rst  Ties past the halo, scan_en freed
.. ============================================================================

=============================================
R23 Ties past the halo, scan_en freed
=============================================

The ties and read registers past a north-facing SRAM pin edge are now
rounded to the row away from the SRAM, so that they stand in the
calibration channel's region and not on the SRAM's far side, and the
``scan_en`` tree is released to the slew repair at global route.

.. table:: Routed repair and sign-off (R22, R23)

   ======================================  ==========  ==========
   Figure                                  R22         R23
   ======================================  ==========  ==========
   Setup WNS on the global routes (ns)     -0.794      -0.396
   Routed repair, end, with 12% (ns)       -0.058      -0.047
   Pins at a limit after the repair        195         5
   Sign-off setup WNS, slow (ns)           -0.180      -0.056
   Sign-off hold WNS, slow (ns)            -0.360      -0.138
   Sign-off hold WNS, fast (ns)            -0.081      -0.015
   Endpoints missing setup                 21          10
   Pins over a slew limit, slow            70          4
   ======================================  ==========  ==========

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
     fail slew/func/slow_1p08V_125C: 4 pins over; worst
          u_ingress.g_cal[0].u_sram.u_macro/A_CLK 0.9097 ns (at most 0.5952)
   FAIL  slack        32 of 39 items passed
     fail hold/func/slow_1p08V_125C: -0.1377 ns, u_ingress.cal_chan_q[0]$_DFF_P__clone10/Q
          to u_ingress.g_cal[2].u_sram.u_macro/A_BM[16]; 9 of 56378 endpoints miss
     fail setup/func/slow_1p08V_125C: -0.056077 ns, u_ingress.g_cal[0].u_sram.u_macro/A_DOUT[7]
          to u_ingress.cal_q[0][7]$_DFF_P_/D; 10 of 56380 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.014899 ns; 1 of 56378 endpoints miss

What is left sits at the calibration SRAMs' clock pins, whose slew breaks
the SRAM's limit (0.91 ns against 0.60) behind the taps' ``buf_2`` delay
buffers; it raises the SRAM's hold time and its read delay. The routed
netlist of R23 is proved equal to the RTL: 2,034 register clones and 3,611
buffer and inverter copies folded, exit 0 of the checker.
