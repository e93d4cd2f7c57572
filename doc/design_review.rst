.. ============================================================================
.. design_review.rst  Review and layout findings of Omegna-STX
.. ============================================================================

=============================
Omegna-STX design review
=============================

1 Findings
==========

The plan was reviewed before design work against the requirements and the
plan alone, and again later by reading the plan alone.
Each finding below is a case that failed in the plan as it then stood. The
fix is carried by the specification and the RTL, and the last column names
the test or run that covers it. Runs of the top-level testbench are named by
their plusargs (``test=...``). R6 and R14 needed a routed database, and the
runs named for them are those of the closing layout (R30) unless another
run is named.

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
   R6    serious   An ``axi_rst_n`` edge just before a ``clk`` edge       Hand-off registers clear only synchronously; reset      reset sweep of 536 cases on the synthesized
                   could clear half of a request and write 0 to CTRL      states cross through two-stage synchronizers            netlist, with an SDF written by hand, and
                                                                                                                                  on the routed netlist without delays (R24)
   R7    serious   A ``clk`` reset in mid-request hung the AXI port or    Ready signals fall with the synchronized reset state;   ``test=resets``; AXI unit bench
                   let it accept into logic in reset                      an outstanding request answers SLVERR
   R8    serious   A partner with no crossing was dropped and left its    Every kept pulse reaches the pairing unit, with a       ``test=channels``: partner peaking at its
                   mate in the table until a tag wrap joined it wrongly   no-crossing flag                                        first sample for 20 windows, tag wrap
   R9    serious   A 21st cell after the bank had drained                 As R3                                                   As R3
   R10   serious   Division by a zero or negative determinant, or an      Each division is checked; a failed round keeps t0 and   model unit tests; ``test=channels``
                   overflowing quotient, had no rule                      takes the amplitude-only form
   R11   serious   The north band could not hold its logic                Channels 0, 1, 6 and 7 under the corner stacks;         floorplan check of density per region, in CI
                                                                          70% density per region
   R12   serious   Tie cells and growth were left out of the area         Ties counted; 15 to 20% growth budgeted                 records R01 to R04; utilization of the
                                                                                                                                  routed layout, 66.02% (R30, see L27)
   R13   serious   The queue read registers drove 128 sinks               The fill bus is registered again at each lane           sinks-per-flop script on the synthesis in
                                                                                                                                  CI, and on the routed netlist (R30)
   R14   minor     ``smp_cell`` addressed the SRAMs straight from the     Every sample input is registered at the port            sign-off slack check at the slow corner with
                   port                                                                                                           the 2.7 ns sample budget (R30)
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

2 Findings of the layout
========================

The runs from placement to the routed layout found the cases below. Each
held for the flow or the RTL as it then stood. The second column names the
run that found the case, and the last the check that covers it now, with
the run in which that check was last made. A case whose check is marked
open is unresolved in this release, and L27 and L32 are listed with their
figures in the pending list of sign-off.

.. table:: Findings of the layout runs

   ===  ========  ====================================================  ==================================================  ===============================================
   No.  Found     Failing case                                          Fix                                                 Test or run
   ===  ========  ====================================================  ==================================================  ===============================================
   L1   R02       With periods of 6.667 and 13.333 ns the timer found   Periods of 6.666 and 13.332 ns in the constraints,  sign-off sdc and slack checks, both modes,
                  no common multiple in reach and paired a late         exactly 1:2                                         three corners (R30)
                  ``axi_clk`` launch with an early ``clk`` capture, so
                  the hand-off looked 3.5 ns short
   L2   R04       Synthesis built the reset bypass with a consensus     The bypass is one kit multiplexer, which synthesis  sign-off slack check with ``test_mode`` at 0
                  term that joined ``clk_ready`` to the AXI readies on  keeps                                               (R30)
                  a path that never switches (-1.10 ns)
   L3   R04       A north band of 650 um left the regions of channels   North band 680 um (R05), then 760 um (R11),         floorplan check, at most 70% in every region,
                  2 to 5 at 85 to 91% density                           channel slots sized by their cells                  in CI
   L4   R05       Setup repair stopped on ``scan_en`` to every SCE pin  ``scan_en`` held low for timing-driven placement    sign-off slack check in mode ``shift`` at 40 ns
                  (-1.185 ns), a path that belongs to mode ``shift``    and setup repair, and taken out of setup repair in  (R30)
                                                                        the flow's constraints
   L5   R06       Scan data passing through ``u_regs.clk_ready``        The synchronizer's stage clear is held off in       shift test of every chain on the placed netlist
                  cleared both stages of ``u_ready_sync``, and chain    ``test_mode``                                       in CI and on the routed netlist (R30)
                  15 failed the shift test
   L6   R08       The queue SRAMs faced each other across an 80 um      Queue SRAMs back to back with their pins outward,   floorplan check of macro orientation and place,
                  channel, open only at its ends, and 1,542 nets had    a 20 um strip past each pin edge's halo (R09)       in CI; no overflow there from R09; 0 router
                  524 tracks to leave it                                                                                    markers (R30)
   L7   R08       Lane events reached the 32-bit counters of            Every event is registered where it enters           counter checks of every bench run and
                  ``stx_regs`` over 1.8 mm of wire and a ripple         ``stx_regs`` and counted one cycle later (R09)      ``test=registers``; sign-off slack check (R30)
                  increment in one cycle (-0.344 ns)
   L8   R09       The drain multiplexers stood beside the queue stack,  Drain cells traced from the bank registers and      global route without overflow in that strip
                  so every bank word crossed the north band and the     placed with their banks (R10)                       from R13; 0 router markers (R30)
                  strip over the stack overflowed
   L9   R10       At a band of 680 um the strip over the queue stack    North band 760 um, taken from the lanes (R11)       as L8; floorplan check, in CI
                  could not pass its wires out sideways (GRT-1285)
   L10  R10, R12  The SRAMs' constant pins were driven from a few tie   Each constant SRAM pin gets its own tie in the row  as L8; floorplan check of the keep-outs, in CI
                  cells through buffer trees, whose nets crossed the    past the halo (R13), within the channel's region
                  strip over the queue stack (252 in R12)               (R14)
   L11  R11       The calibration channel is closed at the core's       Channel 120 um wide (R12)                           no overflow there from R12; 0 router markers
                  edge, and 591 nets had 450 tracks at its inner end                                                        (R30)
   L12  R11       Clones stood at the centre of their sinks, about      A clone with less than 0.8 ns of setup slack at D   sign-off slack check (R30)
                  450 um from their D logic (-0.15 ns)                  stands halfway between its flop and its sinks
                                                                        (R12)
   L13  R11, R17  The repairs cloned gates behind flops and rebuilt     No gate cloning in the repairs (R12); flops over    sinks-per-flop check of the routed netlist,
        R35, R40  logic, which took flop outputs back over 24 sinks     22 sinks cloned in groups of 18, 16 over 64 sinks   largest 22 with 1,765 clones at placement
                  (25 to 32 in R17; three lane flops at 25 and 26 in    (R38), and again on the global routes (R42); a      and 22 flops cloned on the global routes
                  R35, by the routed repair; eleven lane flops at 25    sink ECO on the routed database for any flop still  (R43)
                  to 33 in R40, by the repairs up to the global         over 24 (R38)
                  routes)
   L14  R13, R35  The repairs and clones took the lane regions to       Multiplier bands sized for 75% of their blockage,   floorplan check, in CI; lane regions 68.8% and
                  70.6% and the multiplier bands to 56.3%, over their   pairing column at its plain share (R14); bands for  68.4% (R38)
                  limits (R13); the lane regions stood at 70.7% and     78% (R38)
                  70.9% in R35
   L15  R14       Capture registers fixed under the channel blockages   The channel blockages turn soft ahead of global     sign-off placement check (R30)
                  failed the placement check at global route            routing
                  (DPL-0033)
   L16  R14       The hold repair on the global routes added 4,426      No repair on the global routes' hold; the routed    sign-off slack and electrical checks (R30)
                  delay cells, one driving 0.63 pF into a calibration   database is repaired instead
                  SRAM (-6.76 ns)
   L17  R14 to    Router markers gathered at the queue stack's          Channel select built by side in the RTL, in the     0 router markers from R17 (R30); top-level
        R16       north-west corner, where ``nand4`` gates of the       kept module ``stx_drain_select`` (R17)              bench on the RTL
                  drain select joined channels from both sides
                  (1,920 wires)
   L18  R17, R19  Estimates from the platform's wire values read setup  Estimates by the extraction rules (R19), vias at    sign-off slack check on the extracted routed
                  +0.019 ns where the sign-off extraction gave          the LEF's resistance (R20), routed repair with a    layout (R30)
                  -1.417 ns, and vias at a tenth of the LEF's           fill share of 0.012 (R21)
                  resistance hid a path with 111 Via4 cuts
   L19  R17, R21  Leaves of ``buf_2`` gave SCE pins 2.59 ns of slew,    Leaves of ``buf_4`` and the upper levels left to    sign-off electrical check, 19 of 19 items, and
                  and a ``scan_en`` leaf grouped on the global          the slew repair (R19); the tree released at global  scan check of the routed netlist (R38)
                  placement reached clock gates 1.6 mm away (3.958 ns)  route (R23); leaves sized by their longest leg
                                                                        (R37)
   L20  R17       The fold of clones ahead of the equivalence checker   Copies folded by root and parity, rebuilt clones    ``equiv-final`` in CI; routed netlist proved
                  stopped at an inverter copy that the repairs had      proved through witness registers                    (R24)
                  rebuffered
   L21  R19       A net and a cell with one name stopped the sign-off   SRAM ties get nets of their own name (R19); every   sign-off equiv, rtl and LVS checks read the
                  command's read of the routed netlist                  net that shares a cell's name takes the suffix      routed netlist (R24)
                                                                        ``_net`` (R24)
   L22  R20, R21  The repairs strung the ``clk`` reset into chains of   Reset tree by location after cloning, followed      sign-off slack check, recovery included
                  up to 25 buffers, and recovery missed by up to        through inverters (R22)                             (R22, R30)
                  0.91 ns
   L23  R21       Ties and read registers past a north-facing SRAM pin  Rounded to the row away from the SRAM (R23)         sign-off electrical check (R30)
                  edge were rounded into the halo, and 228 ties ended
                  on the SRAM's far side with wires of up to 3 mm
   L24  R22, R23  The last delay buffer of a calibration SRAM's clock   Delay buffers of ``buf_8`` (R24)                    sign-off electrical and slack checks (R30)
                  tap, a ``buf_2`` outside the closed channel, gave
                  the clock pin 0.85 to 0.91 ns of slew and the SRAM a
                  hold time of 1.23 ns
   L25  R24       Capture registers in the calibration channels saw     In the tree stage, every leaf and tap buffer whose  sign-off clocks check, clock pin slew at most
                  353.7 ps of clock pin slew at the typical corner      loads all lie in a channel is moved into it (R27),  100.7 ps at the typical corner (R30)
                  (limit 150 ps), because the blockage kept their       with length bounds on the clock nets
                  leaves outside and the leaf nets ran round the SRAM
   L26  R24       The SRAM clock leads of ``g_cal[0]`` and              As L25, and a clock ECO on the extracted routes     clock report of the routed layout, leads 0.310
                  ``g_cal[1]`` came to 0.194 and 0.187 ns on the        that trims the taps to the middle of the window     to 0.424 ns (R30)
                  routed layout (limit 0.3 to 0.5 ns), as the taps are  (R28 to R30)
                  trimmed on estimates
   L27  R17, R24  Utilization without fill reached 66.6% (R24) against  Die of 3827.04 x 1530.90 um, which 66% asked for    utilization check of the routed layout, 65.3%
        R35       66%, after the clones, the reset and ``scan_en``      at 2.5:1 with the cells of R24 (R27); hold margin   (R38)
                  trees and the repairs, and 67.2% in R35               0.05 ns and ``scan_en`` leaves by leg (R37),
                                                                        clones in groups of 18 (R38)
   L28  R25       The trunk's routes are not held between runs, so      Length bounds on the clock nets and the trunk on    clock report of the routed layout, gap
                  ``clk`` arrived 0.185 ns later at every register and  Metal4 and Metal5 (R27), a buffer at the root of    0.055 ns, ``clk`` trunk 151,089 um, longest
                  the trees were 0.294 ns apart                         an early tree in the clock ECO (R28)                trunk net 2,373 um (R30)
   L29  R24       The sign-off command's rtl check finds no partner     Every cloned register is listed under               retimed check, 447 of 447 cloned registers
                  for most register clones, so the registers behind     ``[[retimed]]`` in the sign-off configuration       covered (R30); sign-off rtl check, 7 of 7
                  them stay unmatched                                                                                       items (R30 whole run); ``equiv-synth`` and
                                                                                                                            ``equiv-final`` in CI

   L30  R27       Against the layer cuts of R12 the global route        Cuts of 0.30, 0.10, 0.05 and 0.05 on Metal2 to      open: global route overflow of 1,330 tracks
                  overflowed by 38,290 tracks west of and above the     Metal5 (R27)                                        against the new cuts, crowding up to 139% at
                  queue stack, where the data of channels 2 to 5                                                            the queue stack's north-west corner (R30), with
                  passes down to the constant-fraction unit                                                                 0 router markers
   L31  R27       Sign-off setup missed by 0.095 ns on paths in the     Ten rounds of routed repair in place of six (R28)   sign-off slack check, setup +0.026 ns and hold
                  constant-fraction unit whose nets reach 0.46 to                                                           +0.099 ns (R30), with next to no setup margin
                  0.47 pF
   L32  R27       With the routed netlist's own delays,                 Not fixed, as the RTL of this release is frozen.    open: timing-annotated reset sweep (R27, R30),
                  ``clk_ready_sync`` falls with ``rst_n`` into several  The AXI front end needs a registered copy of the    ``sdf_resets`` in the pending list;
                  ``axi_clk`` registers over paths about 1 ns apart,    ready flag on ``axi_clk`` to feed both paths        closed in release 1.1 by ECO 1, see section 3
                  so an access cut by the reset can lose its SLVERR
                  answer (15 of 536 sweep cases slow, 7 fast)
   ===  ========  ====================================================  ==================================================  ===============================================

3 Findings of ECO 1
===================

ECO 1 (release 1.1) changes the reset crossing of the AXI front end to close
L32. The change was reviewed on its plan, before the patch was written, by a
reviewer who had no part in it. Each finding below is a case that failed in
the plan, and the patch differs from the plan by the fixes listed. The
reviewer's grades high and medium are entered as serious, and low as minor
(E5, graded medium to low, is minor). The fix is carried by the patch and by
the specification (sections 5.2, 5.4 and 10.7).

.. table:: Findings of ECO 1

   ====  ========  =====================================================  ====================================================  ================================================
   No.   Severity  Failing case                                           Fix                                                   Test or run
   ====  ========  =====================================================  ====================================================  ================================================
   L32   serious   ``clk_ready_sync`` fell with ``rst_n`` into several    ``clk_ready_sync`` passes the two ``axi_clk`` stages  ``test=resets`` (release 1.1 testbench);
                   ``axi_clk`` registers over paths about 1 ns apart, so  of ``u_axi.u_core_sync``, and every other register    timing-annotated reset sweep at both corners
                   an access cut by the reset could lose its SLVERR       of the front end reads ``core_ready``                 (``make eco1-sdf-sim-slow``,
                   answer (section 2)                                                                                           ``eco1-sdf-sim-fast``)
   E1    serious   A ``rst_n`` pulse shorter than about 13 ns let         ``clk_ready`` is set only when ``req`` is low and     ``test=resets`` (release 1.1 testbench); reset
                   ``stx_regs`` leave reset and set ``clk_ready`` before  ``core_ready`` is low                                 sweep with ``+pulse_ps``
                   the front end saw ``core_ready`` fall. A ``CTRL``
                   write issued after the pulse was executed and
                   answered SLVERR
   E2    serious   Back-to-back reads or writes with ``rst_n`` falling    A held transfer is issued only once the waiting       ``test=resets`` (release 1.1 testbench)
                   just before the edge that takes ``ack``. The cancel    answer is taken, and is no longer cancelled by a
                   of the second held transfer fired at the edge that     reset (specification, section 5.4)
                   presented the waiting answer, so one response was
                   lost and the master hung
   E3    serious   An ``ack`` caught with half-cleared ``ack_rdata``      Answer wait of three cycles, checked at every edge    ``test=resets`` (release 1.1 testbench);
                   could be presented OKAY. The plan's timing condition   of the wait and at the presenting edge, which gives   timing-annotated reset sweep at both corners
                   left no margin and was not checked, and the            about 20 ns of margin. The reset trees' difference    (``make eco1-sdf-sim-slow``,
                   presenting edge was not named in the check             itself was not measured                               ``eco1-sdf-sim-fast``)
   E4    serious   For up to two ``axi_clk`` edges after ``rst_n`` falls  Readies fall synchronously with ``core_ready``. A      ``test=resets`` (release 1.1 testbench)
                   the readies stay high, and transfers are accepted      request issued in the window is refused, and a
                   while ``stx_regs`` is in reset, against the            transfer still held is served after the reset
                   requirement as written and the release 1.0             (specification, section 5.4). The reading of the
                   specification                                          requirement is listed as open for the customer
   E5    minor     The specification and the interface conflicts table    Specification sections 5.2, 5.4 and 10.7 and          ``test=resets`` (release 1.1 testbench)
                   still described readies that fall at once, and gave    interface sections 2, 3 and 5 updated
                   neither the longer answer latency nor the ready times
                   after a reset
   E6    serious   The new synchronizer flops stood bare in the front     The synchronizer is the wrapper module ``stx_sync``   ``test=resets`` (release 1.1 testbench)
                   end, not behind a wrapper, and could be cloned or      (``u_axi.u_core_sync``)
                   restructured
   E7    minor     An answer waiting when ``axi_rst_n`` falls could be    The answer wait registers are cleared asynchronously  ``test=resets`` (release 1.1 testbench)
                   presented after the release, an answer without a       with the valids by ``axi_rst_n``
                   transfer
   ====  ========  =====================================================  ====================================================  ================================================

The reviewer also listed the places where several registers still sample one
asynchronously changing signal. Their state in release 1.1 is as follows:

* ``rst_clk_n`` into the synchronous clear of ``ack``, ``ack_error`` and
  ``ack_rdata``, whose D inputs also depend on registers that the same reset
  clears asynchronously. This is covered by the answer wait and its timing
  condition (E3). The timing-annotated sweep of R32 at the slow corner
  shows the case: bit 13 of ``s_axi_rdata`` saw its D change 2.5 ns after
  ``rst_n`` fell, in two cases whose checks passed (``make eco1-tchk-slow``;
  the run record of R31 and R32).
* ``rst_axi_n`` into the synchronous clear of ``req``, ``req_write``,
  ``req_addr``, ``req_wdata`` and ``req_wstrb``. In functional mode it is
  masked, because ``axi_rst_sync_n`` falls first and blocks ``req_take``, and
  ``req`` is cleared at the next ``axi_clk`` edge. The masking relies on
  ``axi_rst_sync_n`` falling within one ``clk`` period, which timing analysis
  does not check. With ``test_mode`` high an ``axi_rst_n`` pulse shorter than
  one ``axi_clk`` period can leave ``req`` high with a corrupted payload. This
  case is open, as functional traffic with ``test_mode`` high is not
  specified.
* The clear of the ready flops into the loads of ``aw_addr``, ``w_data``,
  ``w_strb`` and ``ar_addr``, and the clear of ``req_take`` into the loads of
  ``cal_wr_*`` and ``tpl_wr_*``. Partial loads there are harmless, because the
  full flags and the write enables are cleared with them.

4 Findings of the reset sequence
================================

The second change of the AXI front end's reset (this release) closes the
port before ``stx_regs`` is reset: ``u_core_reset`` holds a ``rst_n`` event
in ``hold``, the front end closes its readies two ``axi_clk`` edges later,
and ``stx_regs`` is reset only once the front end is closed and idle, or in
reset. The plan of that change was reviewed before its RTL was merged by a
reviewer who had no part in it, with the requirements, the specification's
reset sections and the plan. Each finding below failed in the plan, and the
RTL differs from the plan by the fixes listed.

.. table:: Findings of the reset sequence

   ====  ========  =====================================================  ====================================================  ================================================
   No.   Severity  Failing case                                           Fix                                                   Test or run
   ====  ========  =====================================================  ====================================================  ================================================
   S0    serious   A read stream with two reads outstanding held an       A write that has waited through one read goes next    ``test=resets``, write-starvation case of the
                   accepted write unanswered for ever                     (``write_turn``)                                      top-level bench; AXI unit bench
   S1    serious   After a one-period ``rst_n`` pulse, a write accepted   ``stx_regs`` executes a request only while            ``test=resets``, short-pulse cases
                   at A1 was executed, answered OKAY, and undone by the   ``hold_s`` is 0, and answers SLVERR otherwise
                   register reset that followed
   S2    serious   The datapath's asynchronous reset reached the live     The datapath reset is asserted from ``hold_s`` at a   ``test=resets``; timing-annotated reset runs
                   ``stx_regs`` as data (``dp_idle``, counter events),    ``clk`` edge at which ``stx_regs`` already refuses
                   so ``ack_error`` and the write bus could split         requests; ``smp_ready`` and ``res_valid`` are gated
                                                                          by ``hold`` at the ports
   S3    minor     The calibration and template write copies in the top   Both copies take the register reset                   ``test=resets``, memory write at A1
                   level took the datapath reset, so a write accepted at
                   A1 was answered OKAY and never reached the SRAM
   S4    minor     With ``axi_clk`` stopped, or at power-up without       The specification requires both clocks to run while   specification, section 5.2
                   ``axi_rst_n``, the front end never closes and the      ``rst_n`` is low, and both resets at power-up
                   core stays in reset
   S5    minor     Flops of the sequencer have no reset, and a power-up   The power-up reset holds both pins low for 8 ``clk``  reset X check of the routed netlist
                   reset shorter than three ``clk`` periods left its      periods with both clocks running
                   loop unknown in four-state simulation
   S6    minor     ``core_run`` rising and ``core_ready`` falling could   ``hold`` clears only once the register reset has      ``test=resets``
                   meet at one edge, and a slow clear chain opened the    been requested on four ``clk`` edges
                   port while ``stx_regs`` was still in reset
   S7    minor     ``write_turn`` had no reset, and an ``axi_clk``        ``write_turn`` is cleared by the ``axi_clk`` reset    AXI unit bench
                   reset left it set with no write held, so no read was   and counts only with a complete write held
                   issued
   ====  ========  =====================================================  ====================================================  ================================================

The timing-annotated reset test of R35 failed in the short-pulse cases of
S1, and the failure was traced on R36 to the testbench, not to the fix: the
bench offered the write 1 ns after the port's ``axi_clk`` edge, before the
clock had reached the front end, so the block and the bench counted the
handshake at different edges. With transfers offered inside the port's
input window the cases pass at the slow and the fast corner (verification
plan, section 5.4).

5 Findings of the held transfers
================================

The front end keeps a transfer that it holds when the readies fall for a
``clk`` reset and issues it after the reset, where it was answered SLVERR
before. The change was reviewed before its layout by a reviewer who had no
part in it, with the requirements, the specification's reset sections, the
interface conflicts table and the RTL change. The reviewer worked the
short-pulse phases, random reset soaks of both domains and ``test_mode``
through simulation, and found the faults below.

.. table:: Findings of the held transfers

   ====  ========  =====================================================  ====================================================  ================================================
   No.   Severity  Failing case                                           Fix                                                   Test or run
   ====  ========  =====================================================  ====================================================  ================================================
   H1    serious   After an ``axi_rst_n`` reset the readies reopen one    The front end registers ``busy_s`` as ``busy_seen``   ``test=resets``: sweep of ``rst_n`` falls around
                   edge before ``axi_busy`` rises, and ``busy_s`` needs   and opens its readies only with it high (7 edges      the reopening after ``axi_rst_n``, and the probe
                   two ``clk`` edges more, so a ``rst_n`` fall in that    after ``axi_rst_n``); ``hold`` clears                 check that ``stx_regs`` is reset only with the
                   gap can reset ``stx_regs`` while the port is open. An  after four ``clk`` edges of the register reset, so    port closed and no request with it; both fail on
                   AR was accepted with ``stx_regs`` in reset, and        ``core_run`` still rises two edges after              release 1.4's RTL
                   ``stx_regs`` was reset 3 ``clk`` edges after the fall  ``core_ready`` falls when that reset starts at an
                   instead of 9                                           ``axi_clk`` edge
   H2    minor     The answers table said that an AR or a write held in   Section 5.4 sorts transfers by the state after A2:    ``test=resets``, cut-by-phase cases
                   the front end when ``rst_n`` falls is issued after     a request issued at A1 or A2 is refused, one still
                   the reset, but one whose way clears by A2 is issued    held is served after the reset
                   then and refused
   H3    minor     The new edge counts held only for a single held        Section 5.4 counts from L, the edge after which the   ``test=resets``, offered-in-reset and
                   transfer with no answer waiting                        link is back: a single held transfer is answered at   first-cycle-after-pulse cases
                                                                          L+3; otherwise transfers are served in the normal
                                                                          order
   ====  ========  =====================================================  ====================================================  ================================================
