.. ============================================================================
.. design_review.rst  Review findings of the Omegna-STX plan
.. ============================================================================

=============================
Omegna-STX design review
=============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone by reading.
Each finding below is a case that failed in the plan as it then stood. The
fix is carried by the specification and the RTL, and the last column names
the test or run that covers it. Runs of the top-level testbench are named by
their plusargs (``test=...``). A finding marked *layout* needs a routed
database and is covered in the first full pass.

.. table:: Findings of the first review

   ====  ========  =====================================================  ======================================================  ============================================
   No.   Severity  Failing case                                           Fix                                                     Test or run
   ====  ========  =====================================================  ======================================================  ============================================
   R1    serious   A sink that raises ``res_ready`` only after            Result entries are reserved at dispatch, and            ``test=workload`` with the sinks
                   ``res_valid`` deadlocks lanes that start only while    ``res_ready`` only drains them                          ``after_valid``, ``odd`` and ``random``
                   ``res_ready`` is high
   R2    serious   A lone strip end waits in the pairing table for a      Paired and single are flags of the descriptor           ``test=channels``: 20 windows with one end
                   partner that never comes                                                                                       above threshold give 20 single results
   R3    serious   Over-long windows held each bank until the next        A window completes at its 20th cell; later cells are    ``test=framing``: one window then 2,000
                   ``smp_first``, so the last window was never processed  framing errors                                          idle cycles; 19- and 21-cell windows
   R4    serious   Times relative to each channel's own first cell lost   All channels use the nominal time of the first cell     ``test=framing``: unequal first-cell
                   the calibration between the ends of a strip            as their origin                                         calibration, equal arrival, position 0
   R5    serious   Dividing numB by numA gave another shift than solving  a = numA/det and b = numB/det, then s = 256b/a; the     model unit tests; ``test=channels``;
                   for A and B first, and the amplitude-only pass fed     amplitude-only pass divides SyF by SFF                  lane unit bench (every round's a, b, s)
                   no divider
   R6    serious   An ``axi_rst_n`` edge just before a ``clk`` edge       Hand-off registers clear only synchronously; reset      gate-level reset sweep (*layout*)
                   could clear half of a request and write 0 to CTRL      states cross through two-stage synchronizers
   R7    serious   A ``clk`` reset in mid-request hung the AXI port or    Ready signals fall with the synchronized reset state;   ``test=resets``; AXI unit bench
                   let it accept into logic in reset                      an outstanding request answers SLVERR
   R8    serious   A partner with no crossing was dropped and left its    Every kept pulse reaches the pairing unit, with a       ``test=channels``: partner peaking at its
                   mate in the table until a tag wrap joined it wrongly   no-crossing flag                                        first sample for 20 windows, tag wrap
   R9    serious   A 21st cell after the bank had drained                 As R3                                                   As R3
   R10   serious   Division by a zero or negative determinant, or an      Each division is checked; a failed round keeps t0 and   model unit tests; ``test=channels``
                   overflowing quotient, had no rule                      takes the amplitude-only form
   R11   serious   The north band could not hold its logic                Channels 0, 1, 6 and 7 under the corner stacks;         floorplan check: density per region
                                                                          70% density per region
   R12   serious   Tie cells and growth were left out of the area         Ties counted; 15 to 20% growth budgeted                 first synthesis and placement records
   R13   serious   The queue read registers drove 128 sinks               The fill bus is registered again at each lane           sinks-per-flop script on the first synthesis
   R14   minor     ``smp_cell`` addressed the SRAMs straight from the     Every sample input is registered at the port            port clock check at the slow corner
                   port                                                                                                           (*layout*)
   ====  ========  =====================================================  ======================================================  ============================================

The second reading found the cases below. Each held for the plan as it stood.

.. table:: Findings of the second review

   ====  ========  ====================================================  =======================================================  ============================================
   No.   Severity  Failing case                                          Fix                                                      Test or run
   ====  ========  ====================================================  =======================================================  ============================================
   C1    serious   The template index dropped the time remainder, so a   The grid pitch is 16 units, and stage 3 forms            model unit test: start 1000 settles
                   noiseless pulse settled 8 units early or oscillated   F + floor(r D / 256) before the sums                     within 2 units; lane unit bench
   C2    serious   Chi-square as yy - A yF - B yF' measured the          The exact quadratic form of the sums is used, so         model unit test: perfect pulse of odd
                   truncation of A, about 1,440 for a perfect pulse      truncation enters only as squares                        amplitude gives a small chi-square
   C3    serious   Ends from two windows with one tag were joined        Ends match by result entry number; the tag is data       ``test=channels``: two windows with one tag
   C4    serious   A ``clk`` reset inside an SRAM's address hold window  A ``clk`` reset invalidates both memories, and software  ``test=resets`` reloads both memories
                   could disturb stored calibration or template words    reloads them before enabling
   C5    serious   Clearing ``CTRL.enable`` in mid-window could leave    ``smp_ready`` is low while disabled; clearing drops      ``test=framing``: enable cleared in
                   the datapath busy for ever and refuse every write     and counts the open window; discard to ``smp_first``     mid-window, then memory writes accepted
   C6    serious   An idle front end accepted a transfer into registers  The synchronized ready state is cleared                  ``test=resets``; AXI unit bench
                   in reset, and a waiting write ran after the reset     asynchronously by the ``clk`` reset; ``stx_regs``
                   while SLVERR was returned                             accepts only after it has seen ``req`` low
   ====  ========  ====================================================  =======================================================  ============================================
