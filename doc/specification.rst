.. ============================================================================
.. specification.rst  Omegna-STX design specification
.. ============================================================================

=========================================
Omegna-STX strip timing extractor
=========================================

1 Design
========

Omegna-STX is the digital back end of an eight-channel, 5 GS/s
switched-capacitor-array MCP digitizer. It takes one cell of all eight
channels per cycle from the sampling array north of it, corrects every
sample with a per-cell pedestal and cell time, drops channels without a
pulse, times each remaining pulse first by constant fraction and then by an
iterated, linearized template fit, joins the two ends of each of the four
strips, and sends hit time and position east.

The block is one flat level, ``stx_top``, in IHP SG13G2. The core clock
``clk`` runs at 150 MHz at the slow corner (1.08 V, 125 C), and the AXI4-Lite
port runs on ``axi_clk`` at 75 MHz, divided from the same source with aligned
rising edges. The four strips are read at both ends: channels 2k and 2k+1 are
the two ends of strip k.

The units are listed below in data-flow order. Their module names are used
by the constraints, the floorplan queries and the flow scripts.

.. table:: Units

   ============================  ======================  =========  =====================================================
   Unit                          Module                  Instances  Function
   ============================  ======================  =========  =====================================================
   Ingress                       ``stx_ingress``         1          Framing, calibration read, correction, baseline,
                                                                    noise threshold, two window banks
   Constant-fraction unit        ``stx_cfd``             1          Peak, fraction threshold, interpolated crossing
   Pulse queue                   ``stx_queue``           1          32 pulses in two two-port SRAMs, dispatch to lanes
   Fit lane                      ``stx_fit_lane``        LANES      Three interleaved pulses, template fit, chi-square
   Pairing unit                  ``stx_pairing``         1          Result entries, strip ends, hit time, result stream
   AXI front end                 ``stx_axi_slave``       1          AXI4-Lite protocol in the ``axi_clk`` domain
   Registers                     ``stx_regs``            1          Configuration, status, counters, memory write bus
   Wrappers                      ``stx_sram_cal``,                  Every SRAM macro, clock gate and synchronizer
                                 ``stx_sram_queue``,
                                 ``stx_sram_template``,
                                 ``stx_clock_gate``,
                                 ``stx_reset_sync``,
                                 ``stx_sync``
   ============================  ======================  =========  =====================================================

The lane count is ``stx_pkg::LANES``, accepted from 2 to 5. It is set to the
value that brings the placed cell count nearest 105,000, which is 2
(section 9).

2 Data formats
==============

Every quantity below is an integer in two's complement unless it is called
unsigned. Every narrowing (a right shift) floors, every division truncates
toward zero, and the final hit time and position round half up. The model in
``model/`` implements exactly these rules, and the RTL is compared with it bit
for bit.

.. table:: Formats

   =====================  =====  =========  ================================================================
   Quantity               Bits   Signed     Unit or meaning
   =====================  =====  =========  ================================================================
   Raw sample             12     no         ADC count
   Pedestal               12     no         ADC count, per cell and channel
   Cell time              20     no         1/256 of the nominal cell period, per cell and channel
   Corrected sample       13     yes        raw sample less pedestal
   Baseline               13     yes        floor of the mean of the first four corrected samples
   Stored sample ``y``    14     yes        corrected sample less baseline
   Window-relative time   16     yes        1/256 cell, from the nominal time of the window's first cell
   Template value F       16     yes        Q1.15
   Template slope D       16     yes        Q1.15 per cell (256 time units)
   Interpolated F         17     yes        Q1.15 with one guard bit
   Fit sums               40     yes        exact
   Narrowed sums          22     yes        fit sums shifted right (section 4.4)
   Amplitude ``a``        20     no         1/8 ADC count
   Amplitude-times-shift  21     yes        1/8 ADC count times cells, magnitude below 2^20
   Start time ``t0``      16     yes        1/256 cell, held within -4096 to 8191
   Chi-square             32     no         ADC count squared, saturating
   =====================  =====  =========  ================================================================

The time unit is 1/256 of the nominal cell period, 0.78125 ps at 5 GS/s.

3 Ingress
=========

3.1 Framing
-----------

A transfer takes place on a rising ``clk`` edge with ``smp_valid`` and
``smp_ready`` both high. Every sample input is registered at the port before
it is used. A window is the 20 transferred cells that begin with one that has
``smp_first`` set. Its event tag and first cell index are those of that cell.

The framer follows these rules, in this order, on each transferred cell:

1. While the framer is discarding, a cell without ``smp_first`` is dropped.
   The framer discards after a reset, after ``CTRL.enable`` changes from 0
   to 1, and after a framing error.
2. A cell with ``smp_first`` starts a new window. A window still open is
   cut short: it is dropped whole and counted in ``SHORT_WINDOWS``.
3. A cell without ``smp_first`` in an open window is added to it. The 20th
   cell completes the window, which is released at once to the bank's drain
   and counted in ``WINDOWS``.
4. A cell without ``smp_first`` after a window has completed is a framing
   error. It is counted once in ``FRAME_ERRORS`` and the framer discards up
   to the next ``smp_first``.

Clearing ``CTRL.enable`` drops an open window, counts it in
``SHORT_WINDOWS``, and lets complete windows drain. While ``CTRL.enable`` is
0, ``smp_ready`` is low.

3.2 Calibration and correction
------------------------------

The registered cell index addresses the four calibration SRAMs. SRAM k holds
channels 2k (bits 31 to 0) and 2k+1 (bits 63 to 32) of each cell. Each
32-bit half holds the pedestal in bits 11 to 0 and the cell time in bits 31
to 12. The SRAM output is registered with no logic in front of the register,
and the samples are delayed two cycles to meet it.

For each channel c and cell i of the window (i = 0 to 19, cell index ``n_i``,
first cell index ``n_0``):

.. code-block:: text

   corrected_i = raw_i - pedestal[n_i][c]                          (13 bits)
   baseline    = floor((corrected_0 + ... + corrected_3) / 4)
   y_(i-4)     = corrected_i - baseline,        i = 4 .. 19        (14 bits)
   wrap_i      = 1 if n_i < n_0, else 0
   t_(i-4)     = low 16 bits of
                 celltime[n_i][c] + wrap_i * RING_PERIOD - 256 * n_0

All eight channels share one origin, the nominal time of the window's first
cell, so the calibration difference between the two ends of a strip stays in
the times. The calibration must keep every relative time within the 16-bit
range. The peak of a channel is the largest of its 16 stored samples.

.. table:: Channel selection

   ===========================  =========================================================
   Condition                    Result
   ===========================  =========================================================
   peak <= NOISE_THR            the channel is dropped and counted in ``NOISE_DROPS``
   peak < AMP_THR               the pulse gets one amplitude-only pass
   both ends of strip k kept    both pulses are marked paired
   one end of strip k kept      the pulse is marked single
   ===========================  =========================================================

3.3 Window banks
----------------

There are two banks. Each holds 8 channels of 16 words of 30 bits (a stored
sample and its time), the peaks, the kept and amplitude-only masks, the tag
and the first cell index. One bank fills while the other drains into the
queue. The 16 words of a cell index are written together, through one clock
gate per word position. A bank is free again at the edge at which the
constant-fraction unit loads its last kept channel into its output register,
even if that pulse still waits there for the queue. ``smp_ready`` is high only while
``CTRL.enable`` is 1 and a bank is free or filling.

4 Timing chain
==============

4.1 Constant-fraction unit
--------------------------

The unit takes the kept channels of a full bank in channel order, so the two
ends of a strip follow each other, and passes one pulse every 8 cycles in
steady state, never two closer. The search of the next channel overlaps the
division of the one before. A division takes 5 cycles when the time step
between the two samples around the crossing is under 1024 units, since the
first three quotient digits are then zero, and 8 cycles otherwise. In the
testbench's throughput run (``test=throughput``) a window takes 70 cycles at
the sample port with eight kept channels, 38 with four, 23.9 with two and
the 20 cycles of its cells with one. Five lanes need a window of eight kept
channels at least every 76.8 cycles. For a channel with stored samples ``y_0 .. y_15`` and times
``t_0 .. t_15``:

.. code-block:: text

   p     = index of the first sample equal to the peak
   thr   = floor(peak * CFD_FRAC / 256)
   j     = largest index below p with y_j < thr
   if j exists:
       cross = t_j + trunc((thr - y_j) * (t_(j+1) - t_j) / (y_(j+1) - y_j))
   else:
       cross = t_k, k = smallest index with y_k >= thr;  no-crossing flag set
   start = clamp(cross - CFD_OFFSET, -4096, 8191)

The crossing arithmetic is carried in 18 bits, so it does not wrap. Every
kept pulse reaches the pairing unit, with or without a crossing.

4.2 Pulse queue
---------------

The queue holds 32 pulses. Each of its two two-port SRAMs holds 8 words of
every pulse: the even samples in SRAM 0 and the odd samples in SRAM 1, at
address 8 times the pulse slot plus the word pair index. A word holds the
sample in bits 13 to 0 and its time in bits 29 to 14. A pulse is written in 8
cycles and read in 8 cycles. Descriptors (tag, first cell, channel, start
time, amplitude-only, paired, single and no-crossing flags) are held in
registers. Pulses leave in the order they arrived.

A pulse that is single, or that is the first end of a pair, is dispatched
only once the pairing unit has reserved a result entry for it. The second
end of a pair is the next pulse in the queue and takes the same entry. The
entry number travels with the pulse, and the pairing unit matches ends by
entry number alone, so two windows with the same tag are never joined.

The read registers drive a fill bus that is registered again where it enters
each lane. A lane fill therefore takes 9 cycles. A pulse goes to a lane whose
spare sample store is empty, and the order among such lanes is free.

4.3 Fit lane schedule
---------------------

A lane holds up to three pulses in slots 0 to 2 and has four sample stores:
one for each slot and a spare that the queue fills. The lane runs a fixed
round of 48 cycles. Slot s issues its 16 samples, one per cycle, in round
cycles 16s to 16s+15. The issue for sample 15 of a slot starts a loop whose
start-time update is written 28 cycles later, before the slot's next issue,
33 cycles after the last. The loop latency is fixed, and no datapath register
has an enable.

A full fit takes three rounds and an amplitude-only pulse one. A slot whose
last round has ended is free. At round cycle 16s, a free slot s takes the
spare store if it is full, and its old store becomes the spare. Lane k starts
its rounds 3k cycles after lane 0, so no two lanes finish a pulse in the same
cycle. Each lane thus completes one full fit every 48 cycles in steady state,
and LANES lanes give one strip hit every 96/LANES cycles.

4.4 Fit arithmetic
------------------

The template SRAM of each lane holds 256 grid points 16 time units apart,
covering 4096 units (16 cells). Word g holds F_g in bits 15 to 0 and D_g in
bits 31 to 16. D_g is the slope of F at point g per cell, that is 16 times
its change over one grid step, so that the slope sums keep their precision
after narrowing. Template writes go to every lane.

Each round works on the stored samples of one slot and its start time t0:

.. code-block:: text

   u_i  = t_i - t0                          (18 bits)
   if 0 <= u_i <= 4095:
       g = floor(u_i / 16),  r = u_i - 16 g
       Fi_i = F_g + floor(r * D_g / 256),  Di_i = D_g
   else:
       Fi_i = 0,  Di_i = 0

   SyF = sum y_i Fi_i    SyD = sum y_i Di_i
   SFF = sum Fi_i^2      SFD = sum Fi_i Di_i      SDD = sum Di_i^2
   Syy = sum y_i^2       (formed once, when the slot's store is filled)

The remainder r keeps the fit from settling one grid step off the true start.
The sums are then narrowed and the two-by-two system is solved:

.. code-block:: text

   nYF = floor(SyF / 2^12)   nYD = floor(SyD / 2^12)
   nFF = floor(SFF / 2^16)   nFD = floor(SFD / 2^16)   nDD = floor(SDD / 2^16)

   det  = nFF nDD - nFD^2
   numA = nYF nDD - nYD nFD
   numB = nFF nYD - nFD nYF

   DIV(N, M) = trunc(N * 2^14 / M),  overflow when |N| * 2^14 >= M * 2^20

   a = DIV(numA, det)        amplitude, 1/8 count
   b = DIV(numB, det)        amplitude times shift, 1/8 count x cells
   s = trunc(256 b / a)      shift in time units, overflow when |256 b| >= a * 2^16
   t0' = clamp(t0 - s, -4096, 8191)

A round fails when det <= 0, when a <= 0 or overflows, when b overflows, or
when s overflows. A failed round keeps t0, takes its amplitude from the
amplitude-only form, sets b to 0 and sets the pulse's fit-failed flag, which
then stays set. The amplitude-only form is a = DIV(nYF, nFF); it gives 0 when
nFF <= 0, when the quotient is not positive, or when it overflows. The
amplitude-only pass is one round that uses this form, keeps t0 and sets b to
0; a result of 0 there also sets the fit-failed flag.

After the last round, the chi-square of the fit is formed exactly from that
round's sums and a and b, and floored:

.. code-block:: text

   X    = Syy 2^36 - 2^19 (a SyF + b SyD) + a^2 SFF + 2 a b SFD + b^2 SDD
   chi2 = min(floor(X / 2^36), 2^32 - 1)

X equals the sum of (y_i 2^18 - a Fi_i - b Di_i)^2, so it is never negative,
and truncation of a and b enters only as squares. chi2 > CHI_THR sets the
pulse's chi-square flag. A pulse leaves the lane with its final t0, a, and
the fit-failed, chi-square, amplitude-only and no-crossing flags.

4.5 Loop stages
---------------

Every loop register carries its stage number in its name (``s07_`` for
stage 7). Stage n of the last issued sample ends n cycles after its issue
edge. Requirement 10 holds every stage's worst register-to-register path
within 1.5 ns of the worst stage, which is the template read.

.. table:: Loop stages

   ========  =================================================================
   Stage     Work
   ========  =================================================================
   1         slot select, sample and time read, u_i, range check, SRAM address
   2         template SRAM read into F and D registers, with no logic after it
   3         interpolation Fi = F + floor(r D / 256)
   4         five products
   5         accumulation into the 40-bit sums
   6 to 7    narrowing, then det, numA and numB as differences of products
   8         divider set-up and the det and overflow checks
   9 to 18   a = numA / det, b = numB / det and the amplitude-only form,
             side by side, radix 4, 10 steps
   19        checks on a and b, divisor set-up for the shift
   20 to 27  s = 256 b / a, radix 4, 8 steps
   28        quotient sign, start-time update and clamp, write of t0
   ========  =================================================================

The loop latency is 28 cycles against the limit of 32.

4.6 Pairing unit
----------------

The pairing unit keeps 16 result entries. An entry is reserved at dispatch
for a single pulse or the first end of a pair, with the tag, first cell,
strip and single flag. Each finished end is written into its entry. An entry
becomes ready when its single end, or both ends of its pair, have arrived.
Ready entries leave in the order they became ready, as two 64-bit beats, and
the entry is free once its second beat is taken.

.. code-block:: text

   hit_time = floor((t_even + t_odd + 1) / 2)                      (16 bits)
   position = floor(((t_even - t_odd) * VELOCITY + 128) / 256)     (24 bits)

t_even is the start time of channel 2k and t_odd that of 2k+1. A single
result gives its own start time as the hit time, a position of 0, and 0 for
the missing end's amplitude and flags. Because entries are reserved before
any lane starts, a lane never waits on ``res_ready``; ``res_ready`` only
drains the ready entries. A full set of entries holds dispatch back.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

.. table:: Clocks

   =============  ===========  ===================  ======================================
   SDC clock      Port         Period               Registers
   =============  ===========  ===================  ======================================
   ``clk``        ``clk``      6.667 ns (150 MHz)   everything but the AXI front end
   ``axi_clk``    ``axi_clk``  13.333 ns (75 MHz)   AXI front end
   =============  ===========  ===================  ======================================

The two clocks are generated outside from one source, and their rising edges
are aligned at the pins. Paths between them are timed: there is no clock
group, false path or synchronizer on the request hand-off. Both trees are
built to the same insertion delay within 150 ps at the slow corner.

5.2 Resets
----------

Each domain has its own reset input (``rst_n`` for ``clk``, ``axi_rst_n`` for
``axi_clk``). Both clocks must run while a reset is low, and at power-up both
resets must be held low together for at least 8 ``clk`` periods. The
registers that hand requests and answers between the domains are cleared
synchronously, never asynchronously, so a reset asserted in one domain cannot
change them in the middle of the other domain's cycle. Each domain learns of
the other's reset through synchronizers (section 10.7).

A reset of ``clk`` is sequenced by ``u_core_reset`` so that each port closes
before the logic behind it is reset. The flop ``hold`` is set asynchronously
by ``rst_n`` and remembers a pulse of any length down to the flop's minimum
pulse width. It closes the sample and result ports at once, as ``smp_ready``
and ``res_valid`` are gated by it. Two ``clk`` edges later its synchronized
copy ``hold_s`` resets the datapath, and from then on ``stx_regs`` refuses
every request. The AXI front end closes its readies after the second
``axi_clk`` edge and keeps the transfers that it holds, which it issues once
the readies could reopen (section 5.4). Once the front end
is closed and no request is with ``stx_regs``, or the front end is itself in
reset, ``stx_regs`` and the memory write path are reset. ``hold`` clears only
after that reset has been requested on four ``clk`` edges and ``rst_n`` is
high, and the datapath and then ``stx_regs`` leave reset two ``clk`` edges
later each. The calibration and template memories hold undefined data after
a ``clk`` reset. A reset can fall inside an SRAM's address hold window during
a read and disturb stored words, so software must reload both memories
before it sets ``CTRL.enable``.

A cell that the ingress, or a result beat that the pairing unit, counts as
taken after ``hold`` has closed its port is discarded by the datapath reset
that follows two ``clk`` edges later, and the counters that it raised are
cleared by the register reset. No transfer at the sample or result port
takes place after the port is closed.

A reset of ``axi_clk`` alone clears only the AXI front end, at once: its
readies and valids and both stages of ``u_axi.u_core_sync``. Its outputs are
idle within the time given in the table below. A request already passed to
``stx_regs`` completes there, and its answer is discarded. The datapath and
configuration are not disturbed.

After ``rst_n`` rises, the AXI readies rise once ``core_run`` (``hold``
cleared, two ``axi_clk`` stages), ``core_ready`` (``clk_ready`` set by
``stx_regs`` out of reset, two plus two ``axi_clk`` stages) and
``busy_seen`` (the front end seen busy in the ``clk`` domain, section 10.7)
are all high.
The ready of a channel that holds a transfer over the reset rises only at
the edge that issues the transfer (section 5.4).
After ``axi_rst_n`` rises, the release passes the front end's reset
synchronizer and ``u_axi.u_core_sync``, and the readies then wait until
``busy_seen`` is high: ``axi_busy`` rises one ``axi_clk`` edge after
``core_run``, ``busy_s`` two ``clk`` edges later, and ``busy_seen`` at the
next ``axi_clk`` edge. A fall of ``rst_n`` at any time after either reset
therefore finds the front end busy in the ``clk`` domain, and ``stx_regs``
waits for the port to close. An access offered in the first cycle
after either reset ends waits for the readies and is then served normally.

The figures below are those that verification checks for the resets. The
edge counts are those of the top-level testbench with its inputs changed
0.5 ns after an ``axi_clk`` edge.

.. table:: Reset figures

   ==========================================================  ===========================================
   Interval                                                    Figure
   ==========================================================  ===========================================
   ``rst_n`` falls to ``smp_ready`` and ``res_valid`` low      at most 3.5 ns
   ``rst_n`` falls to the datapath in reset                    2 ``clk`` edges
   ``rst_n`` falls to the AXI readies low                      after the second ``axi_clk`` edge (A2)
   ``rst_n`` falls to ``stx_regs`` in reset                    9 ``clk`` edges with an idle front end,
                                                               13 with a request taken at A1
   ``axi_rst_n`` falls to every AXI output idle                at most 3.0 ns
   ``rst_n`` rises to the AXI readies high                     7 or 8 ``axi_clk`` edges, by the phase of the
                                                               release, once ``stx_regs`` has been in reset
                                                               for three ``clk`` edges; up to 15 after a
                                                               pulse shorter than the sequence; later on a
                                                               channel that holds a transfer (section 5.4)
   ``axi_rst_n`` rises to the AXI readies high                 7 ``axi_clk`` edges
   Shortest low pulse on ``rst_n`` or ``axi_rst_n``             one ``clk`` period, 6.667 ns
   ==========================================================  ===========================================

Both times to idle were derived from the routed layout R35 at the slow
corner (``make reset-timing``), where ``rst_n`` reached ``smp_ready`` and
``res_valid`` after 2.553 ns and ``axi_rst_n`` reached the AXI outputs
after 2.399 ns, with the pins driven and loaded as the port budgets give,
by adding 20% and rounding up to the next 0.5 ns. The layout of release 1.5
(R46) takes 2.236 ns and 2.162 ns, within both figures. A
shorter reset pulse can reach some flops of the reset trees under their
minimum pulse width (0.15 ns at the slow corner) or not at all, which leaves
the state undefined.

In ``test_mode`` the reset synchronizers are bypassed, those of
``u_core_reset`` and ``u_ready_sync`` included, so the resets come straight
from the pins. The stages of ``u_axi.u_core_sync`` and ``u_axi.u_run_sync``
are not bypassed. Functional traffic with ``test_mode`` high is not
specified.

5.3 Modes
---------

.. table:: Modes

   ==========  ===========  ==============  =======================================
   Mode        ``scan_en``  ``test_mode``   Clocks
   ==========  ===========  ==============  =======================================
   ``func``    0            0               ``clk`` 6.667 ns, ``axi_clk`` 13.333 ns
   ``shift``   1            1               both 40 ns (25 MHz)
   ==========  ===========  ==============  =======================================

Every flop becomes a scan flop in the flow. There are 16 chains, each within
one clock domain; the ``axi_clk`` flops form chain 15. Clock gates are
``stx_clock_gate`` around ``sg13g2_slgcp_1``, with ``scan_en`` on the test
enable, on register groups that load together: bank word positions, lane
sample stores and result entries.

5.4 AXI port in a ``clk`` reset
-------------------------------

The edges here are counted from the fall of ``rst_n``. A1 is the first rising
edge of ``axi_clk`` after it, A2 the next, and so on. ``hold`` passes the two
``axi_clk`` stages of ``u_axi.u_run_sync`` to ``core_run``, which falls at A2.
The readies ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
gated by ``core_run``, ``core_ready`` and ``busy_seen`` and fall just after
A2, synchronously with ``axi_clk``, so the master and the front end always agree on a
transfer. A transfer offered at A1 or A2 can still be accepted, while
``stx_regs`` is out of reset, and from A3 no transfer is accepted until the
reset has ended and the readies rise again. ``stx_regs`` refuses every
request that reaches it after ``hold_s`` has risen, so a request issued at
A1 or A2 is refused, whether it was accepted at A1 by an idle front end or
waited there until its way cleared. A transfer that the front end still
holds after A2, accepted at A2 or waiting behind another request, is kept
through the reset and served after it in the normal order. Let L be the
edge after which ``core_run``, ``core_ready`` and ``busy_seen`` are all high again. A
single held transfer with no answer waiting is issued at L+1, the ready of
its channel rises then instead of after L, and it is answered at L+3. This
serves an access offered in the first ``axi_clk`` cycle after a ``rst_n``
pulse that ends before A1, which the readies, still open at A2, take. Note that a fall of ``rst_n`` that reaches
the first stage of ``u_axi.u_run_sync`` less than a setup time before an edge
is first seen at the following edge, which then counts as A1.

The answer to an access depends on its phase when ``rst_n`` falls, as listed
below.

.. table:: Answers to a ``clk`` reset

   ======================================  =========================================  ==========================================
   Phase when ``rst_n`` falls              Answer                                     ``axi_clk`` edge
   ======================================  =========================================  ==========================================
   not offered by A2                       accepted only after the reset ends         none accepted from A3
   issued at A1 or A2 (accepted at A1 by   refused by ``stx_regs``, SLVERR with read  two edges after the issue (A4 after an
   an idle front end, or held until its    data 0                                     issue at A2)
   way cleared)
   held after A2 (accepted at A2, or AR,   issued after the reset and answered by     L+3 for a single held transfer with no
   or AW and W, waiting)                   ``stx_regs``                               answer waiting; else in the normal order
   AW alone or W alone held                the held half waits; the write is issued   three edges after the other half is
                                           once the other half is accepted after the  accepted, with no read held
                                           reset and answered by ``stx_regs``
   request with the core (``req`` high)    the core's own answer if ``stx_regs``      three edges after it was taken
                                           took it before ``hold_s`` rose, else
                                           SLVERR with read data 0
   answer pending (valid high)             unchanged                                  as before the reset
   ======================================  =========================================  ==========================================

An OKAY answer to a write means that the write was executed. A write executed
before ``stx_regs`` is reset is then undone by that reset, as every register
is; a write held over the reset is executed after it and stays.

After its reset, ``stx_regs`` sets ``clk_ready`` again only when ``req`` is low
and the front end's ``core_ready`` is low, so the front end has always seen
the reset before the readies reopen.

6 Memories
==========

Every SRAM is a kit macro behind its wrapper. The wrapper ties ``A_DLY`` and
``B_DLY`` to 1 and the BIST inputs to 0. Sizes are the kit's LEF outlines.

.. table:: Memories

   ===========  =====================================  =====  ================  ===========
   Instance     Macro                                  Count  Size (um)         Area (mm2)
   ===========  =====================================  =====  ================  ===========
   Calibration  ``RM_IHPSG13_1P_256x64_c2_bm_bist``    4      784.48 x 118.78   0.373
   Queue        ``RM_IHPSG13_2P_256x32_c2_bm_bist``    2      702.83 x 136.97   0.193
   Template     ``RM_IHPSG13_1P_256x32_c2_bm_bist``    LANES  416.64 x 118.78   0.050 each
   ===========  =====================================  =====  ================  ===========

Every read goes straight into a register placed at the SRAM pins, and each
SRAM clock is tapped 0.3 to 0.5 ns ahead of the registers that exchange data
with it. No SRAM lies on a port path.

7 Floorplan
===========

The outline is a rectangle of 2.5:1 with the long side north, at 66%
utilization of cells and macros over the core. The north band, 0.68 mm
deep, holds the ingress, the constant-fraction unit and the queue; the south
band holds the lanes, with the registers at its west end and the pairing unit
at its east end. The depth of the north band is set by the queue stack and
its halo, which take 374 um of it, and by the channel pipelines above the
stack, which need 302 um at 60% fill.

.. table:: Regions

   ==================================  =========================================  ==================================
   Region                              Place                                      Macros
   ==================================  =========================================  ==================================
   Calibration, channels 0 to 3        north-west corner, flush with both edges   cal 0 (R0), cal 1 (MX), channel
   Calibration, channels 4 to 7        north-east corner                          cal 2 (R0), cal 3 (MX), channel
   Banks of channels 0 and 1           below the north-west stack
   Banks of channels 2 to 5            north band between the stacks
   Banks of channels 6 and 7           below the north-east stack
   Pulse queue                         centre, foot of the north band             queue 0 (R0), queue 1 (MX)
   Constant-fraction unit, queue       beside the queue stack
   Lane k                              south band, column k from the west         template k on the south edge (MX)
   Registers, AXI front end            west end of the south band
   Pairing unit                        east end of the south band
   ==================================  =========================================  ==================================

Every region is placed at 70% cell density or less. Macros keep a 20 um halo.
Sample pins lie on the north edge between the stacks, results on the east
edge, and AXI, clocks, reset and scan on the west edge, with the clock pins at
its middle. No pin is on the south edge. The grid uses Metal1 rails,
horizontal Metal5 straps and vertical TopMetal1 straps, which are the supply
pins. Metal5 straps cross every SRAM's Metal4 supply pins. Signals route on
Metal2 to Metal5, and TopMetal2 is left to the chip.

8 Timing budgets
================

.. table:: Budgets

   ==========================  ========================================================
   Path                        Budget
   ==========================  ========================================================
   Register to register        6.667 ns less 0.2 ns uncertainty and 5% derate
   SRAM read                   5.40 ns clock to output at the slow corner, 5.67 ns
                               with derate, plus the SRAM clock lead
   Sample inputs               2.7 ns outside, straight into a register
   Result outputs              3.0 ns outside, from a register
   AXI ports                   6.7 ns outside of 13.333 ns
   ``clk`` to ``axi_clk``      one ``clk`` period
   Hold                        50 ps uncertainty, at the slow and fast corners
   ==========================  ========================================================

The memory write bus and the configuration outputs are registered where they
enter each region. No flop drives more than 24 sinks after repair.

9 Size
======

Synthesis at four lanes gives 209,693 cells and 37,155 flops, each lane
about 39,000 cells, so four lanes would place over 240,000 cells. LANES is
therefore 2, which gives about 125,000 cells after synthesis and brings the
placed count nearest 105,000 within the accepted range. The counts per unit
stand in the run records (R01 and R03).

10 Unit interfaces
==================

The units meet at the interfaces below. All run on ``clk`` with the
synchronized ``clk`` reset ``rst_n`` (active low, asynchronous assertion),
except the AXI front end. Widths use ``stx_pkg``. A packed array of channels
or words holds element n in bits (n+1)W-1 to nW.

10.1 Configuration and events
-----------------------------

``stx_regs`` drives registered configuration outputs ``cfg_enable``,
``cfg_noise_thr[12:0]``, ``cfg_amp_thr[12:0]``, ``cfg_cfd_frac[7:0]``,
``cfg_cfd_offset[15:0]``, ``cfg_chi_thr[31:0]``, ``cfg_velocity[14:0]`` and
``cfg_ring_period[19:0]``, and two memory write buses: ``cal_wr_en``,
``cal_wr_cell[7:0]``, ``cal_wr_chan[2:0]``, ``cal_wr_data[31:0]`` to the
ingress, and ``tpl_wr_en``, ``tpl_wr_addr[7:0]``, ``tpl_wr_data[31:0]`` to every
lane. Each write bus carries one word for one cycle. The units report
``*_idle`` (nothing held) and one-cycle event pulses for the counters:
``ev_window``, ``ev_frame_error``, ``ev_short_window``, ``ev_noise_drop[3:0]``
(channels dropped in that cycle), ``ev_pulse``, ``ev_result``,
``ev_fit_fail`` and ``ev_chi_flag`` (one per lane completion, as
``LANES``-bit vectors). ``stx_regs`` registers every event where it enters
and adds it to its counter one cycle later, because the lanes' events travel
up to 3 mm to it.

10.2 Ingress to constant-fraction unit
--------------------------------------

.. table:: Drain interface

   ========================  ===========  ====  ===================================================
   Signal                    Width        Dir   Meaning
   ========================  ===========  ====  ===================================================
   ``drn_valid``             1            out   a full bank is offered; the fields below are stable
   ``drn_done``              1            in    one-cycle pulse: the bank is released
   ``drn_tag``               16           out   event tag
   ``drn_first_cell``        8            out   first cell index
   ``drn_keep``              8            out   channel kept by the noise threshold
   ``drn_amp_only``          8            out   channel peak below the amplitude threshold
   ``drn_peak``              8 x 14       out   peak of each channel
   ``drn_sample``            8 x 16 x 14  out   stored samples, channel-major
   ``drn_time``              8 x 16 x 16  out   window-relative times, channel-major
   ========================  ===========  ====  ===================================================

A bank with no kept channel is still offered, and released at once.

10.3 Constant-fraction unit to queue
------------------------------------

``pls_valid`` and ``pls_ready`` transfer one pulse: ``pls_sample[16x14]``,
``pls_time[16x16]``, ``pls_start[15:0]``, ``pls_chan[2:0]``, ``pls_tag[15:0]``,
``pls_first_cell[7:0]``, ``pls_amp_only``, ``pls_paired`` and
``pls_no_cross``. The fields are stable while ``pls_valid`` is high.

10.4 Queue to pairing unit
--------------------------

``rsv_valid`` and ``rsv_ready`` reserve one result entry, numbered
``rsv_entry[3:0]`` (valid with ``rsv_ready``), for ``rsv_tag[15:0]``,
``rsv_first_cell[7:0]``, ``rsv_strip[1:0]``, ``rsv_single`` and
``rsv_end`` (the channel's low bit, for a single end).

10.5 Queue to lanes
-------------------

Each lane k drives ``fill_ready[k]`` while its spare store is empty. The queue
drives one fill bus to every lane from its read registers, and each lane
registers it at its entry.

.. table:: Fill bus

   ===================  =====  ==================================================
   Signal               Width  Meaning
   ===================  =====  ==================================================
   ``fill_sel``         LANES  one-hot lane of the transfer, stable over it
   ``fill_valid``       1      a word pair is on the bus
   ``fill_index``       3      word pair index, 0 to 7
   ``fill_even``        30     sample 2i (bits 13:0) and its time (bits 29:14)
   ``fill_odd``         30     sample 2i+1 and its time
   ``fill_start``       16     start time
   ``fill_entry``       4      result entry
   ``fill_end``         1      channel low bit
   ``fill_amp_only``    1      amplitude-only pass
   ``fill_no_cross``    1      no crossing
   ===================  =====  ==================================================

The descriptor fields are valid with every word pair. The transfer ends with
index 7; the lane's ``fill_ready`` falls in the cycle after index 0 arrives
at its entry register.

10.6 Lanes to pairing unit
--------------------------

Each lane reports a finished pulse for one cycle with ``done_valid``,
``done_entry[3:0]``, ``done_end``, ``done_time[15:0]``, ``done_amp[19:0]``,
``done_failed``, ``done_chi``, ``done_amp_only`` and ``done_no_cross``. The
pairing unit takes every report without back-pressure.

10.7 AXI front end to registers
-------------------------------

The front end passes one request at a time on hand-off registers that are
cleared only synchronously: ``req`` (level), ``req_write``, ``req_addr[15:0]``,
``req_wdata[31:0]`` and ``req_wstrb[3:0]``. ``stx_regs`` answers on ``ack``
(level), ``ack_error`` and ``ack_rdata[31:0]``. The exchange is a four-phase
handshake: ``req`` rises with the payload, ``ack`` rises with the answer,
``req`` falls, ``ack`` falls. The answer's valid rises at the ``axi_clk``
edge after the one that sees ``ack``.

``stx_regs`` drives ``clk_ready`` high once it is out of reset and has seen
both ``req`` and ``core_ready`` low. The front end takes ``clk_ready`` through
``u_ready_sync``, two ``axi_clk`` stages that the ``clk`` domain's reset clears
asynchronously, and then through the two stages of ``u_axi.u_core_sync``, an
``stx_sync`` cleared by the ``axi_clk`` reset. The output of ``u_ready_sync``
reaches only the first of these stages, and every other register of the front
end reads ``core_ready``. ``stx_regs`` receives ``core_ready`` as a timed
``axi_clk`` to ``clk`` path, like the hand-off registers. It takes the
``axi_clk`` domain's reset state through two ``clk`` stages and ignores
``req`` while it is set.

``u_core_reset`` gives the front end ``hold`` as ``core_hold``, which the
front end takes through the two stages of ``u_axi.u_run_sync`` to
``core_run``. The front end returns ``axi_busy``, a register that is high
while ``core_run`` is high or a request is with ``stx_regs`` and is cleared
asynchronously by the ``axi_clk`` reset. ``u_core_reset`` takes it through
two ``clk`` stages to ``busy_s``, and resets ``stx_regs`` when ``hold_s`` is
high and ``busy_s`` is low. The front end registers ``busy_s`` as
``busy_seen``, a timed ``clk`` to ``axi_clk`` path, and opens its readies only
while ``busy_seen`` is high, so ``busy_s`` is high whenever the port is open
or a request is with ``stx_regs``. ``busy_s`` falls only after ``core_run``
has fallen, and ``core_run`` rises again only after the register reset has
been requested on four ``clk`` edges, so ``busy_seen`` is low whenever
``core_run`` rises. ``stx_regs`` receives ``hold_s`` and refuses every
request while it is high.
