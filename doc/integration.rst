.. ============================================================================
.. integration.rst  Omegna-STX notes for the chip integrator
.. ============================================================================

=================================
Omegna-STX integration notes
=================================

1 Block
=======

``stx_top`` is one flat hard block in IHP SG13G2 with a die of 3827.04 x
1530.90 um, 2.5:1 with the long side north. It holds eight SRAMs of the kit
and one supply domain. The flow writes its final DEF, its GDS merged with
the SRAMs' GDS and its routed netlist, and the hand-off views of section 9
are written from them.

This datasheet is that of release 1.5, the routed layout R46, made by the
whole flow from the RTL of release 1.5. Every figure names the run that
made it. Tables marked R30 (pins, supply pins) were read from R30's final
DEF; R46 is built by the same pin and grid scripts on the same outline, and
those tables were not read again from it.

The block uses the layers below. The SRAMs block Metal1 to Metal4 over
their whole area.

.. table:: Layers

   ==========  ==========================================================
   Layer       Use in the block
   ==========  ==========================================================
   Metal1      cell rails and cell pins
   Metal2      signals, pins on the north edge
   Metal3      signals, pins on the east and west edges
   Metal4      signals, SRAM supply pins
   Metal5      signals, horizontal supply straps
   TopMetal1   vertical supply straps, which are the supply pins
   TopMetal2   unused, left to the chip
   ==========  ==========================================================

2 Pins
======

2.1 Edges
---------

The 348 signal pins lie on the north, east and west edges. The south edge
has none. Each pin is a rectangle of 0.20 x 0.72 um with its long side
across the edge. Pins stand at least two routing tracks apart, which is
0.96 um on the north edge (tracks 0.48 um apart) and 0.84 um on the east
and west edges (tracks 0.42 um apart). The edges are listed below.

.. table:: Pin edges (R30)

   =====  =========  ====  ==========================  ======================================
   Edge   Layer      Pins  Span (um)                   Ports
   =====  =========  ====  ==========================  ======================================
   North  Metal2     123   x = 815.04 to 2985.60       sample stream ``smp_*``
   East   Metal3     67    y = 194.88 to 724.08        result stream ``res_*``
   West   Metal3     158   y = 17.64 to 758.52         AXI4-Lite ``s_axi_*``, clocks, resets,
                                                       ``scan_*``, ``test_mode``
   South                                               none
   =====  =========  ====  ==========================  ======================================

2.2 Order
---------

The pins of an interface are placed in windows over the logic they serve.
Inside a group the pin placer orders the bits to suit the placed cells, so
the order is not that of the bit numbers and can change from one run to the
next. Exact positions must be taken from the final DEF of the release. The
groups follow each other as listed below, from west to east on the north
edge and from south to north on the east and west edges.

.. table:: Pin groups (R30)

   =====  ==============================================  ======================  ==================
   Edge   Ports                                           Group                   Span (um)
   =====  ==============================================  ======================  ==================
   North  ``smp_data[11:0]``                              channel 0               815.04 to 869.76
   North  ``smp_data[23:12]``                             channel 1               888.96 to 928.32
   North  ``smp_data[35:24]``                             channel 2               964.80 to 1200.00
   North  ``smp_data[47:36]``                             channel 3               1459.20 to 1760.64
   North  ``smp_valid``, ``smp_ready``, ``smp_first``,    framing                 1853.76 to 1972.80
          ``smp_cell[7:0]``, ``smp_tag[15:0]``
   North  ``smp_data[59:48]``                             channel 4               1973.76 to 2408.64
   North  ``smp_data[71:60]``                             channel 5               2752.32 to 2847.36
   North  ``smp_data[83:72]``                             channel 6               2867.52 to 2922.24
   North  ``smp_data[95:84]``                             channel 7               2950.08 to 2985.60
   East   ``res_data[35:16]``                             result, middle bits     194.88 to 293.16
   East   ``res_data[15:0]``                              result, low bits        329.28 to 389.76
   East   ``res_data[63:36]``, ``res_valid``,             result, high bits and   533.40 to 724.08
          ``res_ready``, ``res_last``                     handshake
   West   ``scan_out[15:0]``                              scan outputs            17.64 to 30.24
   West   ``s_axi_wdata[31:0]``, ``s_axi_awaddr[15:2]``,  write data and          86.52 to 192.36
          ``s_axi_araddr[15:2]``, ``scan_en``             addresses
   West   AXI valid, ready, strobe and response ports,    handshakes, read data,  200.76 to 317.52
          ``s_axi_rdata[31:0]``, ``rst_n``,               resets
          ``axi_rst_n``, ``test_mode``
   West   ``scan_in[15:0]``                               scan inputs             724.92 to 740.88
   West   ``s_axi_awprot``, ``s_axi_arprot``,             unread inputs           741.72 to 749.28
          ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
   West   ``axi_clk``, ``clk``                            clocks                  757.68, 758.52
   =====  ==============================================  ======================  ==================

2.3 Neighbours
--------------

The sampling array is placed north of the block, over the span of the
sample pins. Each channel's twelve data bits stand over that channel's
input pipeline, so the array's output for channel c should leave above the
window of channel c, and its framing outputs above the middle of the span.
The north corners hold the calibration SRAM stacks and carry no pins, from
the west edge to x = 792.16 um and from x = 3034.88 um to the east edge.

The result consumer is placed east of the block, facing y = 194.88 to
724.08 um, where the pairing unit stands at the east end of the south band.
The AXI master, the reset sources, the test controller and the clock source
are placed west, with the two clock pins next to each other near the middle
of the edge.

3 Clocks
========

Both clocks are generated outside the block from one source. ``axi_clk`` is
``clk`` divided by two, and each rising edge of ``axi_clk`` must coincide
with a rising edge of ``clk`` at the block's pins. The clocks are listed
below.

.. table:: Clocks

   ==============  ==================  ===========  ===============  ========================
   Clock           Period              Constraints  Registers (R46)  Tree buffers (R46)
   ==============  ==================  ===========  ===============  ========================
   ``clk``         6.667 ns (150 MHz)  6.666 ns     27,396           5,587
   ``axi_clk``     13.333 ns (75 MHz)  13.332 ns    171              40, with the delay chain
   both, in shift  40 ns (25 MHz)      40 ns
   ==============  ==================  ===========  ===============  ========================

The constraints hold the two periods at exactly 1:2, 1 ps under the
specification's, because 6.667 and 13.333 ns have no common multiple in
reach and the timer would then pair the wrong edges. Neither clock has a
source latency, and no uncertainty is set between them beyond the 0.2 ns
for setup and 0.05 ns for hold that every path gets. The block is
therefore timed with the two edges coincident at its pins. Paths between
the domains are timed within one ``clk`` period, with no synchronizer on
the request hand-off, and any offset that the chip leaves between the two
edges comes straight off their slack.

The offset that the chip may leave between the two edges at the block's
pins is the worst slack of the paths between the domains, in the direction
that the offset takes from. A late ``axi_clk`` edge takes from the hold
slack of ``clk`` to ``axi_clk`` and from the setup slack of ``axi_clk`` to
``clk``, and an early one from the other two. The table below gives these
slacks of R46, with the sign-off extraction at each corner, the 0.2 ns and
0.05 ns of uncertainty already taken, and the offset that they allow. The
worst hold path from ``clk`` ends at the front end's ``busy_seen`` (from
``busy_s``), and the worst setup path from ``axi_clk`` ends at the
registers of ``stx_regs``.

.. table:: Slack between the clocks and the allowed offset (R46, make clock-offset)

   ===================  ==============  =============  ==============  =============  =============  ==============
   Corner               ``clk`` to      ``clk`` to     ``axi_clk`` to  ``axi_clk``    ``axi_clk``    ``axi_clk``
                        ``axi_clk``,    ``axi_clk``,   ``clk``,        to ``clk``,    may lag        may lead
                        setup           hold           setup           hold           ``clk`` by     ``clk`` by
   ===================  ==============  =============  ==============  =============  =============  ==============
   Slow, 1.08 V, 125 C  3.160 ns        0.353 ns       0.697 ns        0.536 ns       0.353 ns       0.536 ns
   Typical, 1.20 V,     4.420 ns        0.229 ns       3.014 ns        0.258 ns       0.229 ns       0.258 ns
   25 C
   Fast, 1.32 V, -40 C  5.114 ns        0.125 ns       4.257 ns        0.134 ns       0.125 ns       0.134 ns
   ===================  ==============  =============  ==============  =============  =============  ==============

Across all corners the chip may therefore let ``axi_clk`` arrive at most
0.125 ns after ``clk`` and at most 0.134 ns before it, at the block's pins.
The figures change with every layout.

Both trees are built to the same mean insertion delay, within 150 ps at
the slow corner, and a chain of buffers at the root of ``axi_clk`` brings
that tree to the depth of ``clk``. After detailed routing the flow trims
the SRAM clock taps and the root of an early tree on the extracted wires.
The insertion delays at the registers' clock pins on the routed, extracted
layout of R46, from the project's clock report at the slow corner, are
given below.

.. table:: Insertion delay at the registers' clock pins, slow corner (R46)

   ===========  ========  =========  ========  ===========
   Clock        Min (ns)  Mean (ns)  Max (ns)  Spread (ns)
   ===========  ========  =========  ========  ===========
   ``clk``      1.805     2.488      2.778     0.972
   ``axi_clk``  2.465     2.467      2.472     0.007
   ===========  ========  =========  ========  ===========

The means are 0.021 ns apart (limit 0.150 ns). The two earliest ``clk``
registers of R46 are clocked 0.68 and 0.66 ns ahead of the mean: both are
flop clones that the flow's global-route step hung on clock nets that also
drive tree buffers or clock gates, above the leaves of the register tree
(``make early-registers``); every other register is within 0.11 ns of the
mean on the early side. Their paths
are timed with that clock, and the sign-off slack includes them. The clock report takes the
late arrival, derate included, and so reads higher than the figures below.

The port budgets of section 5 count from the mean clock arrival at the
block's registers, which the constraints take through the register nearest
that mean. The chip's tree should therefore reach the registers of the
sampling array and of the result consumer later than the block's clock
pins by this mean. ``make mean-arrival`` reads the constraints with the
tree built, one timer session a corner on the routed netlist with the
sign-off parasitics, and gives each clock's arrival at the register nearest
its mean at that corner, midway between early and late (the derate's
spread). Its figures for R46 are below. The sign-off command names its
reference register from all corners at once, so it may pick another
register than this target at a corner.

.. table:: Mean clock arrival at the registers (R46 by ``make mean-arrival``)

   ===========  ===================  =====================  ===================
   Clock        Slow, 1.08 V, 125 C  Typical, 1.20 V, 25 C  Fast, 1.32 V, -40 C
   ===========  ===================  =====================  ===================
   ``clk``      2.337 ns             1.515 ns               1.075 ns
   ``axi_clk``  2.333 ns             1.470 ns               1.005 ns
   ===========  ===================  =====================  ===================

On R46 every register on a port path lies within 0.168 ns of its clock's
mean, by the sign-off command's port skew check (limit 0.5 ns), so the
means stand for the port registers too. The sign-off command's port check
gives R46's means as 2.340 ns (``clk``) and 2.335 ns (``axi_clk``) at the
slow corner. The clock pin slew is at most 89.5 ps (limit 150 ps). The
trees change with every layout, so the balancing must use the figures of
the release run.

4 Resets
========

4.1 Pins
--------

Each domain has its own reset pin, listed below.

.. table:: Reset pins

   ==============  ===========  ======  ===============  ===========================================
   Pin             Domain       Active  Assertion        Release
   ==============  ===========  ======  ===============  ===========================================
   ``rst_n``       ``clk``      low     sequenced        two-stage synchronizers on ``clk``
   ``axi_rst_n``   ``axi_clk``  low     asynchronous     two-stage synchronizer on ``axi_clk``
   ==============  ===========  ======  ===============  ===========================================

Either reset can be asserted and released at any time with respect to the
clocks, but both clocks must run while a reset is low, and at power-up both
resets must be held low together for at least 8 ``clk`` periods. The
constraints bound only the delay from each pin to its first registers, to
one period of its own clock, and set no budget for the chip and no hold
check. With ``test_mode`` high the synchronizers are bypassed and the resets
act on the registers straight from the pins (section 7).

``rst_n`` is taken at once by one flop, which closes the sample and result
ports and starts the sequence of section 4.2. The sample and result ports
are closed at most 3.5 ns after ``rst_n`` falls, and every AXI output is
idle at most 3.0 ns after ``axi_rst_n`` falls (Omegna-STX specification,
section 5.2). R46 measures 2.236 ns and 2.162 ns at the slow corner.

4.2 Reset of one domain
-----------------------

A reset of one domain alone has the effects listed below.

.. table:: Reset of one domain

   =============  ====================================  ================================================
   Reset          In its own domain                     Seen from outside
   =============  ====================================  ================================================
   ``rst_n``      datapath reset two ``clk`` edges      ``smp_ready`` and ``res_valid`` low within
                  after the fall; configuration and     3.5 ns, no sample or result transfer after
                  counters reset once the AXI port is   that, the AXI readies low after the second
                  closed and idle (9 ``clk`` edges      ``axi_clk`` edge, a request issued to the
                  after the fall with an idle front     registers at the first or second edge answered
                  end); calibration and template        SLVERR, a transfer still held after that served
                  memories no longer valid              once the reset has ended, a result can be cut
                                                        after its first beat
   ``axi_rst_n``  AXI front end cleared                 no AXI response while it is low, a request
                                                        already passed completes and its answer is
                                                        discarded, datapath and configuration kept
   =============  ====================================  ================================================

The memories are lost at a ``clk`` reset because the reset can fall inside
an SRAM's address hold window during a read and disturb stored words. No
port accepts a transfer while the logic behind it is in reset.

4.3 Access after release
------------------------

The rules below apply once a reset is released.

- The AXI ready outputs stay low until the registers are out of reset and
  the front end has seen it, and until the ``clk`` domain has seen the
  front end busy. They rise on the seventh or eighth ``axi_clk`` edge after
  ``rst_n`` is released, by the phase of the release (up to the fifteenth
  after a pulse shorter than the reset sequence), and on the seventh after
  ``axi_rst_n``. A master needs only to wait for the readies. A transfer
  that the readies took before they fell is held over the reset and
  answered once it has ended; the ready of its channel rises when it is
  issued.
- ``rst_n`` may fall at any time after either release: the registers are
  reset only once the readies have closed and no request is with them, and
  each access is answered as the specification's table of answers to a
  ``clk`` reset gives (section 5.4).
- After ``rst_n``, ``CTRL.enable`` is 0 and ``smp_ready`` stays low until
  software sets it.
- After ``rst_n``, software must write all 2,048 calibration words and all
  256 template words before it sets ``CTRL.enable``.
- The threshold registers and both memories accept a write only while
  ``CTRL.enable`` and ``STATUS.busy`` are both 0. Any other write answers
  SLVERR and changes nothing.
- ``res_data`` has no reset and is meaningful only with ``res_valid``. The
  reset check of the synthesized netlist of release 1.2 found all 64 bits
  of ``res_data`` unknown after reset and every control output known; the
  reset check of R46's routed netlist passes.
- The result consumer must drop a first beat that is followed by another
  first beat, as only a ``clk`` reset cuts a result.

The register map and the conflict rules are given in the interface
specification, sections 3 and 5.

5 Port budgets
==============

Every port path is split at the pin. The constraints give the chip's part
as the input or output delay, counted from the mean clock arrival at the
block's registers. Every sample input
enters a register at the port and every result output leaves one. The
budgets of the functional mode are listed below. The block's part is the
period less the chip's part and the 0.2 ns setup uncertainty, with a 5%
derate on the block's own delays. The slack check of R30 passed with these
budgets at the three corners.

.. table:: Port budgets, mode func

   ==============  ====================================================  ===========  =========  ==========
   Interface       Ports                                                 Clock        Chip (ns)  Block (ns)
   ==============  ====================================================  ===========  =========  ==========
   Sample stream   ``smp_valid``, ``smp_first``, ``smp_cell``,           ``clk``      2.7        3.766
                   ``smp_tag``, ``smp_data`` in, ``smp_ready`` out
   Result stream   ``res_ready`` in, ``res_valid``, ``res_last``,        ``clk``      3.0        3.466
                   ``res_data`` out
   AXI4-Lite       ``s_axi_*``                                           ``axi_clk``  6.7        6.432
   ==============  ====================================================  ===========  =========  ==========

For an input, the chip's part runs from the clock edge at its launching
register through the clock to output and the wire to the pin. For an output
it runs from the pin to the capturing register, its setup time included.
The minimum delays are 0, so an input must hold its value at the pin until
the clock edge has reached the block's registers, and an output holds its
value there until the same point.

In mode ``shift`` every port has a quarter of the 40 ns period outside,
10 ns. Every input is timed as driven by an ``sg13g2_buf_4`` and every
output as loaded with 25 fF. A port that sees a weaker driver or a larger
load needs a buffer of the chip next to the pin.

6 Power
=======

6.1 Supply pins
---------------

The block has one supply domain, ``VDD`` and ``VSS``, and no supply ring.
Its supply pins are the vertical TopMetal1 straps of its grid, which run the
height of the core. The chip's grid joins them from TopMetal2, which the
block leaves free. ``VDD`` and ``VSS`` straps alternate 37.80 um apart, as
listed below.

.. table:: Supply pins on TopMetal1 (R30)

   =======  ======  ==========  ==========  ========================  ==================
   Net      Straps  Width (um)  Pitch (um)  West edge of first (um)   Extent in y (um)
   =======  ======  ==========  ==========  ========================  ==================
   ``VDD``  50      2.20        75.60       x = 57.98                 7.34 to 1523.97
   ``VSS``  51      2.20        75.60       x = 20.18                 6.93 to 1523.56
   =======  ======  ==========  ==========  ========================  ==================

The ends of the straps differ by 0.41 um. Thirty ``VDD`` straps, from
x = 813.98 to 3006.38 um, reach y = 1523.97 um and the other twenty end at
1523.56 um. Thirty-nine ``VSS`` straps begin at y = 6.93 um and the other
twelve at 7.34 um.

Inside the block, horizontal Metal5 straps join TopMetal1 to the cell rails
and cross every SRAM's Metal4 supply pins. The SRAMs' ``VDDARRAY!`` pins are
tied to ``VDD``.

6.2 Power and drop
------------------

The power and the static drop of the block are given below, from the
sign-off of R46. The power was taken on the routed netlist with its
parasitics, on the workload run at 6.666 ns, with activity from a run
without cell delays, so glitch power is left out.

.. table:: Power and static drop

   =============================  ========================  ==============
   Figure                         Value                     Source
   =============================  ========================  ==============
   Power on the workload          147.60 mW                 R46
   Static drop in the block       1.08 mV (0.09%)           R46
   Limit on each supply rail      3.0%                      specification
   Left to the chip's grid above  2.91%, 34.9 mV at 1.20 V  limit less R46
   =============================  ========================  ==============

The drop was computed with ideal supplies at every TopMetal1 pin shape, 50
of ``VDD`` and 51 of ``VSS`` in the check of R46.
It therefore holds only where the chip's grid reaches every strap. The
block has no decap cells, because the kit's decap cells break rule M1.b
next to some cells.

7 Test
======

7.1 Modes
---------

The block has the two modes below. ``test_mode`` must be 0 in functional
operation.

.. table:: Modes

   ==========  ===========  ==============  ===========================================
   Mode        ``scan_en``  ``test_mode``   Clocks
   ==========  ===========  ==============  ===========================================
   ``func``    0            0               ``clk`` 6.667 ns, ``axi_clk`` 13.333 ns
   ``shift``   1            1               both 40 ns (25 MHz), rising edges together
   ==========  ===========  ==============  ===========================================

``test_mode`` bypasses the reset synchronizers, so in test the resets act
straight from the pins. The shift test holds both resets at 1, and a reset
with ``test_mode`` high was neither timed nor simulated.

7.2 Scan chains
---------------

Every flop is a scan flop, and the flow stitches them into 16 chains by
location after a first placement. Each chain lies in one clock domain and
shifts on the rising edge, so no lockup latch is needed. ``scan_out[k]``
repeats ``scan_in[k]`` after exactly the length of chain k. The chains are
listed below.

.. table:: Scan chains (R46)

   =========  ===========  ==============  ======================================
   Chain      Clock        Flops           Ports
   =========  ===========  ==============  ======================================
   0 to 10    ``clk``      1,708 each      ``scan_in[k]``, ``scan_out[k]``
   11 to 14   ``clk``      1,707 each      ``scan_in[k]``, ``scan_out[k]``
   15         ``axi_clk``  171             ``scan_in[15]``, ``scan_out[15]``
   =========  ===========  ==============  ======================================

The lengths and the order of the flops follow each placement, and the flow
writes them to its chain file. The test program must take both from the
chain file of the release; the lengths above are R46's. The 1,780 flop
clones of R46, made at placement and on its global routes, stay outside
the chains. The scan check and the shift test pass on the routed netlist
of R46, the shift test without delays.

7.3 SRAMs
---------

The SRAM wrappers tie every BIST input of the macros to 0 and ``A_DLY`` and
``B_DLY`` to 1, so the SRAMs have no BIST access and are in no chain. The
memories are write-only over AXI, and their contents show only in the
results. During shift the SRAM clocks run and their enable and write inputs
follow registers in the chains, so the memories must be loaded again after
a scan test.

8 Fill and density
==================

The block's GDS holds standard-cell fill (``sg13g2_fill_1`` and
``sg13g2_fill_2``) in the free sites of its rows, 518,102 cells in R46,
which bring cells and macros to 96.5% of the core. It holds no decap cells,
the flow draws no metal, poly or active fill, and the kit's density rules
were not checked on the block. It is a block, not a filled chip. The chip's
fill must cover the block's area on every layer, and the chip's density
check must include it.

9 Views
=======

``make views`` writes the hand-off views of the routed database into
``build/views``: the GDS with the SRAMs' layouts, the LEF abstract, timing
models at the slow, typical and fast corners, the routed netlist with and
without the physical cells, SPEF at three RC corners and a standalone SDC of
each mode. ``make views-check`` reads them back and compares the models
with flat routed timing within 20 ps. The views of R46 were built and read
back, and ``make views-check`` fails on two ports at the slow corner: the
models give ``s_axi_awvalid`` and ``s_axi_wvalid`` a hold requirement 32.5
and 32.8 ps smaller than flat timing, so hold into these pins must be timed
on the netlist with its SPEF. The SPEF names the antenna cells and their nets, so it must be read
with the netlist that holds the physical cells. A model gives each input
pin one lumped load, so it is pessimistic where a strong driver of the chip
meets a large pin load, as on ``smp_first`` and ``smp_tag``. Paths into
these ports should be timed on the netlist with its SPEF where that margin
matters.

10 What was run
===============

10.1 Sign-off
-------------

Release 1.5 is R46. Its whole sign-off run, with the lock beside the
checkout, ended ``SIGNOFF PASS stx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and the project's own checks of the same
routed database pass with no listed miss. The results that matter to the
chip are listed below.

.. table:: Sign-off results (R46)

   ========================================  ==========================================================
   Check                                     Result
   ========================================  ==========================================================
   Setup and hold, both modes, slow,         met, setup +0.076 ns, hold +0.059 ns (``clk_ready`` into
   typical and fast corners                  ``u_ready_sync`` at the fast corner)
   Slew, load and fanout                     met, 19 of 19 items
   Clocks                                    met, 16 of 16 items; SRAM clock leads 0.350 to 0.440 ns,
                                             trees 0.021 ns apart
   Utilization, at most 66%                  met, 65.2% without fill
   Sinks per flop, at most 24                met, largest 22
   Power and static drop                     pass, 147.60 mW and 1.08 mV (0.09%)
   Antennas, routing                         pass, 0 router markers
   DRC, the kit's main deck                  pass, 3 of 3, no marker
   LVS                                       pass, 12 of 12 items, the SRAMs as black boxes
   Equivalence                               sign-off equiv (6 of 6) and rtl (7 of 7) pass
   Netlist runs without delays               reset X check, scan check, shift test and 536 reset
                                             sweep cases pass
   Netlist runs with routed delays           workload passes at both corners with no timing check;
                                             reset test passes its checks at both corners; the sweep
                                             misses 0 of 536 cases at both corners; both report
                                             timing checks, all while a reset pin is low or just after
                                             ``rst_n`` rose (open)
   ========================================  ==========================================================

10.2 Not run
------------

The items below were left out of the sign-off, not run on R46 or not run
at all.

.. table:: Not run

   ========================================  ==========================================================
   Item                                      Reason
   ========================================  ==========================================================
   The kit's extra DRC rule sets             left out of the whole run, as a release of over 10,000
                                             cells leaves them out, and not run alone on R46's GDS
   The release bars                          not run: the open items would not pass them
   Crossing check of the reset-state         the sign-off command's crossing check leaves
   synchronizer                              reset-domain crossings out and matches no entry for it;
                                             the project's own structure check of the routed netlist
                                             stands in (``make sync-check``)
   Crossing of ``rst_n`` into the reset      taken by the sign-off command on its listed reason;
   sequencer's ``hold``                      the reset test and sweep cover it
   Density rules                             not checked by the sign-off DRC, and the block has no
                                             metal fill (section 8)
   DRC and LVS inside the SRAMs              the kit's macros are checked as black boxes
   Timing-annotated scan shift               the shift test runs without delays only
   Dynamic drop                              the drop check is static
   Glitch power                              activity from a run without cell delays
   Capture patterns, fault coverage          no fault list is set for the sign-off
   Reset with ``test_mode`` high             listed as a crossing with its reason, and the shift test
                                             holds the resets at 1
   Crossings in mode ``shift``               the crossing check does not search that mode
   Equivalence in mode ``shift``             proofs are made with ``scan_en`` and ``test_mode`` at 0
   RC corners                                the kit's extraction rules are nominal only, and the slow
                                             and fast corners scale their capacitance by 1.12 and 0.88
   ========================================  ==========================================================
