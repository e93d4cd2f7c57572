.. ============================================================================
.. r11_band_760.rst  Deeper north band, ties at SRAM pins, flop clones
.. ============================================================================

===========================================
R11 North band 760 um and flop clones
===========================================

The strip over the queue stack must pass its wires out sideways, so its
capacity grows with its height. The north band was deepened from 680 to
760 um, which the lanes (54% full) could give. Tie cells that drive SRAM
pins alone are put at their pins after global placement (63 cells). The
flop-cloning step ran for the first time in the flow: 426 flops cloned,
1,014 clones, 6,054 buffers and inverters copied, the largest sink count
968 before and 24 after.

.. table:: Before and after (R10, R11)

   ================================  ==================  ==================
   Figure                            R10                 R11
   ================================  ==================  ==================
   Setup WNS / TNS at placement      +0.059 / 0 ns       -0.017 / -0.031 ns
   Hold WNS at placement, slow       -0.532 ns           -0.495 ns
   Setup WNS / TNS after the tree    -0.022 / -0.038 ns  -0.150 / -1.044 ns
   Hold WNS after the tree, fast     +0.100 ns           +0.100 ns
   Cells after the tree              157,481             155,702
   Global route overflow (tracks)    97,187              76,029
   ================================  ==================  ==================

The strip over the queue stack no longer overflows. The worst edge is now
the calibration channel's: 591 nets must leave the area from (0.0, 1303.2)
to (784.8, 1523.3) um with 450 tracks (GRT-1285), because the channel
between the facing calibration SRAMs is closed at the core's edge and opens
only at its inner end.

Setup after the tree is worse by 0.13 ns. The worst paths end at clones of
``gen_lane[0].u_lane.s07_numb[42]``, which stand at the centre of their
sinks, about 450 um from their D logic::

   Startpoint: gen_lane[0].u_lane.s06_nfd[12]$_DFF_P_
   Endpoint: gen_lane[0].u_lane.s07_numb[42]$_DFF_P__clone1
                            -0.15   slack (VIOLATED)

The repairs may also clone gates behind a flop, which put five flop outputs
back at 25 to 27 sinks in a trial of the cloning step. Detailed routing was
not run.
