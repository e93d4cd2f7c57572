.. ============================================================================
.. r21_fill_share.rst  Routed repair on the sign-off's wire capacitance
.. ============================================================================

===============================================
R21 Routed repair on the sign-off's capacitance
===============================================

R21 gives the routed repair six rounds and a fill share of 0.012, so that it
prices the wires near its target 12% heavier, as the sign-off extraction
does at the slow corner, and lowers its setup margin to 0.2 ns. It also
meant to rebuild the clk reset as a tree, but the script found one load: the
floorplan's repair had put an inverter pair behind the bypass multiplexer,
and only buffers were followed. Up to global routing R21 is therefore R20.

The repair began at -1.135 ns on its own extraction, -1.382 ns with the 12%,
and ended at -1.089 ns after five rounds, the worst ends being the reset's
recovery checks. The sign-off command's routed checks, now with the limits
of slew, load and fanout:

.. code-block:: text

   FAIL  electrical
     fail slew/func/slow_1p08V_125C: 74 pins over; worst
          u_ingress.u_bank0.g_word[6].u_gate.u_cell/SCE 3.958 ns (at most 2.507)
     fail slew/func/fast_1p32V_m40C: 86 pins over; worst
          u_ingress.g_cal[3].u_sram.u_macro/A_BIST_DIN[51] 1.047 ns (at most 0.38)
   FAIL  slack        31 of 39 items passed
     fail recovery/func/slow_1p08V_125C: -0.9064 ns; 158 of 2142 endpoints miss
     fail setup/func/slow_1p08V_125C: -0.68974 ns, u_cfd.mux_chan[1]$_DFF_PN0_/Q
          to u_cfd.t_low_q[3]$_DFFE_PP_/D; 52 of 56380 endpoints miss
     fail hold/func/slow_1p08V_125C: -0.35229 ns, u_ingress.cal_chan_q[0]$_DFF_P__clone10/Q
          to u_ingress.g_cal[2].u_sram.u_macro/A_BM[16]; 5 of 56378 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.11816 ns; 17 of 56378 endpoints miss

Two faults of the floorplan's scripts show in the slew items. The ties and
read registers past a north-facing SRAM pin edge were rounded down to a row
inside the halo, outside the calibration channel's region, and 228 ties of
``g_cal[1]`` and ``g_cal[3]`` ended on the SRAM's far side, their wires
running up to 3 mm round it. And a ``scan_en`` leaf, grouped on the global
placement and kept from the repairs, reached clock gates of
``u_ingress.u_bank0`` 1.6 mm away. R22 follows the reset through inverters;
R23 rounds away from the SRAM and releases the ``scan_en`` tree to the slew
repair at global route.
