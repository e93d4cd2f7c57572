.. ============================================================================
.. r20_via_resistance.rst  Vias at the LEF's resistance
.. ============================================================================

=============================================
R20 Vias at the LEF's resistance
=============================================

R19's routed repair read setup -0.012 ns and the sign-off extraction
-1.392 ns. R20 gives every cut the technology LEF's resistance (20 ohms for
Via1 to Via4, 4.0 and 2.2 for the top vias) in the estimates of every stage
and in the database, in place of the platform's 2 ohms. The routed repair
now aims 0.3 ns over setup, and the timing report after it reads the
extracted wires.

.. table:: Global route, routed repair and sign-off (R19, R20)

   ======================================  ==========  ==========
   Figure                                  R19         R20
   ======================================  ==========  ==========
   Setup WNS after the tree (ns)           +0.014      +0.072
   Setup WNS on the global routes (ns)     -0.766      -1.263
   Setup WNS after the routed repair (ns)  -0.012      -0.611
   Sign-off setup WNS, slow (ns)           -1.392      -0.877
   Sign-off recovery WNS, slow (ns)        met         -0.653
   Sign-off hold WNS, fast (ns)            -0.155      -0.061
   Endpoints missing setup                 87          30
   Endpoints missing hold, fast            225         17
   ======================================  ==========  ==========

The layout tool's timing and the sign-off's now differ by about 0.3 ns on
the worst path where they differed by 1.4 ns. The rest comes from the
sign-off extraction's wire capacitance, which it scales by 1.12 at the slow
corner over the rules' nominal value; the project's clock report had missed
the same factor (``b25cabf``).

.. code-block:: text

   FAIL  slack        31 of 39 items passed
     fail recovery/func/slow_1p08V_125C: -0.65252 ns, u_rst_sync_clk.stage2$_DFF_PP0_/Q
          to u_ingress.drain_bank$_DFFE_PN0P__clone107/RESET_B; 97 of 2142 endpoints miss
     fail setup/func/slow_1p08V_125C: -0.87671 ns, u_cfd.mux_chan[1]$_DFF_PN0_/Q
          to u_cfd.t_low_q[9]$_DFFE_PP_/D; 30 of 56380 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.061151 ns, u_ingress.cal_chan_q[0]$_DFF_P__clone10/Q
          to u_ingress.g_cal[2].u_sram.u_macro/A_BM[16]; 17 of 56378 endpoints miss

With the vias priced, the recovery checks of the clk reset fail: the
repairs had strung the reset out as chains of up to 25 buffers. The worst
setup path passes a ``buf_2`` that drives 0.52 pF from the middle drain
select towards the constant-fraction unit (1.05 ns, then 2.05 ns in the
``a21oi_1`` behind it). The hold misses are SRAM inputs of the calibration
memories.

R21 rebuilds the reset net as a tree by location after cloning and gives
the routed repair six rounds and a fill share of 0.012, which puts 12% on
the wire capacitance near the target.
