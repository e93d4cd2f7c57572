.. ============================================================================
.. equivalence.rst  Equivalence of the netlists with the RTL
.. ============================================================================

=====================================
Omegna-STX netlist equivalence
=====================================

1 Checks
========

The synthesized netlist is compared with the RTL (``rtl/stx_pkg.sv``, then
the other files of ``rtl/`` in name order) by the equivalence checker. The
reference is the RTL read flat and unoptimized. Registers are matched by the
checker and need not pair one to one, and the eight SRAM macros are
compared at their pins. The stages that synthesis writes beside the netlist
guide the search, but nothing in them is taken on trust.

The placed and the final routed netlists are each compared with the copy of
the synthesized netlist that ``equiv-synth`` has just proved, register by
register, so that the two proofs chain to the RTL. Their copies go without
``scan_out``, without the cells that drive nothing (fill, tap, antenna), and
with each clone of the cloning step folded into its original (section 4).
The checks are listed below.

.. table:: Equivalence checks

   =================  ===================================  ===========================
   Target             Netlist, compared with               Inputs held
   =================  ===================================  ===========================
   ``equiv-synth``    ``build/flow/synth/stx_top.v``,      none
                      the RTL
   ``equiv-placed``   ``build/scan/3_place.v``, the        ``scan_en`` = 0,
                      proved synthesized netlist           ``test_mode`` = 0
   ``equiv-final``    ``6_final.v`` of the flow, the       ``scan_en`` = 0,
                      proved synthesized netlist           ``test_mode`` = 0
   =================  ===================================  ===========================

A check passes only when the checker proves the two designs equal. A
difference, an undecided point, a run past its one-hour budget, a clone that
can't be folded and a tool that cannot run all fail the target. Each run is
kept in ``build/equiv`` under the target's name. The tool commands are in
``tools/equiv.mk``.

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

``equiv-synth-broken``, ``equiv-placed-broken`` and ``equiv-final-broken``
swap the two inputs of the first ``sg13g2_nand2b_1`` that drives a flop's D
pin in a copy of the netlist. They pass only if the checker proves that copy
different. Folding a clone skips the first cycle after power-up of a clone
whose flop has no reset, where clone and original may differ.

4 Results
=========

The results below were taken on the netlists of the flow run on commit
2eefd4c's RTL: the synthesized netlist, and the placed netlist with its
stitched chains that the placement of that run wrote. The reference was
read from the same RTL, because the register block has changed since. Each
check ran on four threads, on a machine shared with other runs.

The placed netlist was first compared with the RTL directly, with the
synthesis stages as hints. The stages describe the way from the RTL to the
synthesized netlist alone. Against the placed netlist (scan flops, the
``scan_en`` tree, repair buffers and resized cells) they spent their share
of the run and left 5,132 points undecided, and the checker then found no
relation between the registers in 291 s. The same ending was seen with the
synthesized netlist placed among the hints (1,411 s), and a run with no
hints was stopped after 18 minutes. A run with both resets named had given
no answer after 15 minutes.

The placed netlist is now compared with the copy of the synthesized netlist
that ``equiv-synth`` proves equal to the RTL in the same make call, so the
two proofs chain. The layout keeps every register and its instance name, so
this step is register by register, and it takes seconds. The final netlist
is checked the same way, after its fill, decap, tap and antenna cells are
taken out of the copy.

Clones were tried on copies of the placed netlist made by a script, one of
them with its SCE pin on a ``scan_en`` buffer of its own, as the flow's
clones have. In the
comparison with the synthesized netlist, with registers free, the checker
merged some clones into their originals and found no partner for others,
also with both resets named. Register by register, a clone has no partner
at all. A clone named ``<original>_clone<k>`` is
therefore folded into its original in the copy when its cell differs at
most in drive strength and each of its inputs comes from the original's net
through buffers and an even or odd number of inverters alike, or from a tie
of the same value. All clones are first taken as folded, and those whose
inputs then differ are dropped until none is left, which folds rings of
clones that feed one another through their scan inputs. A clone on such a
ring must have a reset, or the check stops, because a difference at
power-up could otherwise circulate.

The repairs after cloning resize, rebuffer and swap the buffer and inverter
copies that the cloning step made, so that a copy's name no longer says
what it computes: in the routed netlist of run R17 the copy
``u_queue._07784__clone1`` gives the complement of its original's value,
as the repairs put three inverters in front of the original. A copy is
therefore folded into a net of the same root and parity that no copy
drives, and one without such a net stays in the copy as plain logic, which
the checker compares as any other gate. Where the repairs rebuilt the D
logic of a clone (two clones of ``s07_numb[42]`` in R17), the clone stays
with its outputs open and a copy of its original's register under the
clone's name joins the proved synthesized netlist, so that the checker
proves the two D inputs equal. A clone whose clock or reset input differs
from its original's stops the check.

The results are given below.

.. table:: Equivalence results

   ==========================  ==================================  ======================  ======  ========
   Target                      Netlist                             Result                  Wall    Memory
   ==========================  ==================================  ======================  ======  ========
   ``equiv-synth``             synthesized                         proved, 2,536 points    77 s    2.5 GB
   ``equiv-placed``            placed                              proved, 79,731 points,  3 s     0.4 GB
                                                                   register by register
   ``equiv-placed``            placed, 7 flop clones and one       proved, 8 clones        3 s     0.4 GB
                               inverter copy                       folded
   ``equiv-final``             routed, run R17                     proved, 79,833 points,  4 s     0.5 GB
                                                                   1,499 clones, 2,746
                                                                   copies folded
   ``equiv-final``             routed, run R23                     proved, 2,034 clones,   3 s     0.4 GB
                                                                   3,611 copies folded
   ``equiv-placed-broken``     placed, one gate's inputs swapped   different, 1 point      3 s     0.4 GB
   ``equiv-final-broken``      as ``equiv-final``, one gate's      different, 1 point      3 s     0.4 GB
                               inputs swapped
   ``equiv-final-clone-``      routed R17, one clone's D pin on    different, 1 point      4 s     0.5 GB
   ``broken``                  another register's net
   ==========================  ==================================  ======================  ======  ========

The wall times of the layout checks do not include ``equiv-synth``, which
runs first, so ``equiv-placed`` takes about 90 s in all. Memory is the peak
resident size of the checker.

``equiv-final`` was also run on the broken copy as its netlist, and failed
as it should. The checker proved the copy different (exit 1), with the data
pin of ``gen_lane[0].u_lane.s05_sfd[12]`` as the one point that differs and
the swapped gate (``gen_lane[0].u_lane._26980_``) named first among the
cells to mend.

``equiv-final-clone-broken`` moves one clone's D pin to another register's
net before the fold, which then leaves that pin to the checker: on the R17
routed netlist the checker proved the copy different at
``gen_lane[0].u_lane.bus_even[0]$_DFF_P__clone1``. A copy with a clone's
reset pin moved stopped the fold before the checker ran, and so did the two
rebuilt clones of R17 when the fold was run without its witness registers.

Folding takes each clone to power up as its original does, so the first
cycle after power-up of a clone without a reset is not compared. The
witness registers of rebuilt clones are proved in the functional mode only
(``scan_en`` = 0), as the whole check is. The failing case of the
synthesized netlist was not run again, and on that copy the checker had
given no answer after 964 s.
