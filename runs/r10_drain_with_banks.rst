.. ============================================================================
.. r10_drain_with_banks.rst  Drain multiplexers placed with their banks
.. ============================================================================

===========================================
R10 Drain multiplexers with their banks
===========================================

The drain offers all 3,840 bits of a bank to the constant-fraction unit,
which selects one channel's 480. Synthesis builds the bank select and the
channel select as AND-OR trees, and the placement regions put every one of
their cells, named after ``u_cfd``, beside the queue stack. Each bank word
thus crossed the north band.

Placement now traces the drain from the bank registers through the
combinational cells and puts every cell whose inputs come from one channel,
or from the channels under one calibration stack, with those banks. 3,884
cells moved, the bank select of each channel.

.. table:: Before and after (R09, R10)

   ================================  ==================  ==================
   Figure                            R09                 R10
   ================================  ==================  ==================
   Setup WNS at placement            +0.075 ns           +0.059 ns
   Setup WNS / TNS after the tree    -0.003 / -0.003 ns  -0.022 / -0.038 ns
   Global route overflow (tracks)    161,874             97,187
   Nets past the worst edge          2,924 of 2,130      2,667 of 2,130
   ================================  ==================  ==================

The strip over the queue stack still overflowed. A count of the nets that
cross its edge in the tree's DEF gave 2,975, of which 807 were outputs of
the channel select's first level (``a22oi``, two channels each, combined by
``nand4`` gates over channels 0 to 3 and 4 to 7, which no region can hold)
and 256 were tie nets of the queue SRAMs' constant pins, whose tie cells
belong to no region and had been placed over the stack. Detailed routing
was not run.
