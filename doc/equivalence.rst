.. ============================================================================
.. equivalence.rst  Equivalence of the netlists with the RTL
.. ============================================================================

=====================================
Omegna-STX netlist equivalence
=====================================

1 Checks
========

The synthesized netlist, and the placed netlist with its stitched scan
chains, are each compared with the RTL (``rtl/stx_pkg.sv``, then the other
files of ``rtl/`` in name order) by the equivalence checker. The reference is
the RTL read flat and unoptimized. Registers are matched by the checker and
need not pair one to one, and the eight SRAM macros are compared at their
pins. The stages that synthesis writes beside the netlist guide the search,
but nothing in them is taken on trust. The checks are listed below.

.. table:: Equivalence checks

   =================  ===================================  ===========================
   Target             Netlist                              Inputs held
   =================  ===================================  ===========================
   ``equiv-synth``    ``build/flow/synth/stx_top.v``       none
   ``equiv-placed``   ``build/scan/3_place.v``, without    ``scan_en`` = 0,
                      ``scan_out``                         ``test_mode`` = 0
   =================  ===================================  ===========================

A check passes only when the checker proves the two designs equal. A
difference, an undecided point, a run past its one-hour budget and a tool
that cannot run all fail the target. Each run is kept in ``build/equiv``
under the target's name. The tool commands are in ``tools/equiv.mk``.

2 What is not proved
====================

Both clocks are declared, so the checker's rule against pulses on clocks,
clears and ports is off. Glitches are therefore not checked, and the
crossings between ``clk`` and ``axi_clk`` are left to the crossing check of
sign-off. Where the RTL gives x (reads past the end of ``t0_now`` and
``pass_amp_only`` in each lane, whose three-entry arrays take a two-bit
index), any value in the netlist is accepted.

The placed netlist is compared in functional mode only. Shift, the
``scan_en`` tree, the reset bypass of ``test_mode`` and ``scan_out`` are
covered by the scan rules and the shift test (scan document, sections 5 and
6). ``scan_out`` is removed from the reference and from a copy of the
netlist, and ``scan_in`` is compared as an input that the design does not
read.

3 Failing cases
===============

``equiv-synth-broken`` and ``equiv-placed-broken`` swap the two inputs of
the first ``sg13g2_nand2b_1`` that drives a flop's D pin in a copy of the
netlist. They pass only if the checker proves that copy different.

4 Results
=========

The results of run R07, on the synthesized netlist of commit 2eefd4c's RTL
and the placed netlist of run R06, are given below.

.. table:: Equivalence results (R07)

   =======================  =========================  ========  =============
   Run                      Result                     Wall      Peak memory
   =======================  =========================  ========  =============
   ``equiv-synth``          proved, 2,536 points       70 s      2.6 GB
   ``equiv-placed``         undecided, no relation     291 s     2.6 GB
                            between the registers
   ``equiv-synth-broken``   undecided, no difference   964 s     3.0 GB
                            shown
   =======================  =========================  ========  =============

The synthesized netlist is proved equal to the RTL, and ``equiv-synth`` runs
in CI. The placed netlist is not yet proved: with no reset named, the checker
found no match between the registers of the two designs, and a run with both
resets named had not finished after 15 minutes. It stays open. On the broken
copy of the synthesized netlist the checker gave no answer rather than the
difference, so ``equiv-synth`` fails on that copy, but the failing case does
not show which gate differs, and a real fault can likewise end without an
answer.
