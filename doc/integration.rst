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

This datasheet is that of release 1.1, the routed layout R32: the closing
layout of release 1.0, R30 (flow of commit 79a3d74), with the functional
ECO 1, which mends the reset crossing of the AXI front end. The ECO moved
no cell of R30 and left its ports, pins, pin order and outline as they were.
Figures are those of R32 where the ECO can change them (timing, power, drop,
resets, cells, the ``axi_clk`` scan chain) and those of R30 otherwise, as
named. The changes for the integrator are listed in section 11. Pin and
strap positions and the chain lengths are read from the final DEF and the
chain file. The pins and straps of the final DEF stand exactly where its
placement put them.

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
   Clock           Period              Constraints  Registers (R30)  Tree buffers (R30)
   ==============  ==================  ===========  ===============  ========================
   ``clk``         6.667 ns (150 MHz)  6.666 ns     27,634           5,531
   ``axi_clk``     13.333 ns (75 MHz)  13.332 ns    167              40, with the delay chain
   both, in shift  40 ns (25 MHz)      40 ns
   ==============  ==================  ===========  ===============  ========================

The constraints hold the two periods at exactly 1:2, 1 ps under the
specification's, because 6.667 and 13.333 ns have no common multiple in
reach and the timer would then pair the wrong edges. Neither clock has a
source latency, and no uncertainty is set between them beyond the 0.2 ns
for setup and 0.05 ns for hold that every path gets. The block was
therefore timed with the two edges coincident at its pins. Paths between
the domains are timed within one ``clk`` period, with no synchronizer on
the request hand-off, and any offset that the chip leaves between the two
edges comes straight off their slack.

Both trees were built to the same mean insertion delay, within 150 ps at
the slow corner, and a chain of buffers at the root of ``axi_clk`` brings
that tree to the depth of ``clk``. After detailed routing the flow trims
the SRAM clock taps and the root of an early tree on the extracted wires.
The insertion delays at the registers' clock pins on the routed, extracted
layout of R30, from the project's clock report at the slow corner, are
given below.

.. table:: Insertion delay at the registers' clock pins, slow corner (R30)

   ===========  ========  =========  ========  ===========
   Clock        Min (ns)  Mean (ns)  Max (ns)  Spread (ns)
   ===========  ========  =========  ========  ===========
   ``clk``      2.779     2.904      3.404     0.625
   ``axi_clk``  2.846     2.849      2.852     0.006
   ===========  ========  =========  ========  ===========

The means are 0.055 ns apart (limit 0.150 ns). The clock report takes the
late arrival, derate included, and so reads higher than the figures below.

The port budgets of section 5 count from the mean clock arrival at the
block's registers, which the constraints take through the register nearest
that mean. The chip's tree should therefore reach the registers of the
sampling array and of the result consumer later than the block's clock
pins by this mean. The sign-off command computes it at every corner as the
midpoint of early and late arrival, and its figures for R30 are listed
below for the chip's balancing.

.. table:: Mean clock arrival at the registers, by the sign-off command (R30)

   ===========  ===================  ===================  ===================
   Clock        Slow, 1.08 V, 125 C  Typical, 1.20 V,     Fast, 1.32 V, -40 C
                                     25 C
   ===========  ===================  ===================  ===================
   ``clk``      2.742 ns             1.776 ns             1.225 ns
   ``axi_clk``  2.699 ns             1.705 ns             1.168 ns
   ===========  ===================  ===================  ===================

Every register on a port path lies within 0.126 ns of its clock's mean at
every corner, so these means stand for the port registers too. The clock
pin slew is at most 100.7 ps at the typical corner. The trunk's routes are
bounded in length from R27 on, but the trees still change with every
layout (``clk`` arrived 0.185 ns later at every register in R25), so the
balancing must use the figures of the release run.

4 Resets
========

4.1 Pins
--------

Each domain has its own reset pin, listed below.

.. table:: Reset pins

   ==============  ===========  ======  ===============  ===========================================
   Pin             Domain       Active  Assertion        Release
   ==============  ===========  ======  ===============  ===========================================
   ``rst_n``       ``clk``      low     asynchronous     two-stage synchronizer on ``clk``
   ``axi_rst_n``   ``axi_clk``  low     asynchronous     two-stage synchronizer on ``axi_clk``
   ==============  ===========  ======  ===============  ===========================================

Either reset can be asserted and released at any time with respect to the
clocks. The constraints bound only the delay from each pin to its
synchronizer, to one period of its own clock, and set no budget for the chip
and no hold check. A domain leaves reset on the second rising edge of its
own clock after the release reaches its synchronizer. The reset check on
the routed netlist of R30 held both resets for 8 ``clk`` cycles and found
every control output known from two cycles after the release. With
``test_mode`` high the synchronizers are bypassed and the resets act on the
registers straight from the pins (section 7).

Every core output is idle at most 8.0 ns after ``rst_n`` falls, and every
AXI output at most 2.5 ns after ``axi_rst_n`` falls (Omegna-STX
specification, section 5.2). In release 1.0 a ``rst_n`` asserted during an
outstanding AXI access could lose the SLVERR answer to that access with the
routed delays. Release 1.1 mends this (section 11).

4.2 Reset of one domain
-----------------------

A reset of one domain alone has the effects listed below.

.. table:: Reset of one domain

   =============  ====================================  ================================================
   Reset          In its own domain                     Seen from outside
   =============  ====================================  ================================================
   ``rst_n``      datapath, configuration and counters  ``smp_ready`` and ``res_valid`` low within 8.0 ns,
                  cleared, calibration and template     the AXI readies low from the second ``axi_clk``
                  memories no longer valid              edge, every cut access answered SLVERR, a
                                                        result can be cut after its first beat
   ``axi_rst_n``  AXI front end cleared                 no AXI response while it is low, a request
                                                        already passed completes and its answer is
                                                        discarded, datapath and configuration kept
   =============  ====================================  ================================================

The memories are lost at a ``clk`` reset because the reset can fall inside
an SRAM's address hold window during a read and disturb stored words.

4.3 Access after release
------------------------

The rules below apply once a reset is released.

- The AXI ready outputs stay low until the ``clk`` domain is out of reset
  and has seen the request line low and the front end's reset state, which
  reaches the front end through four ``axi_clk`` stages. They rise on the
  fifth ``axi_clk`` edge after ``rst_n`` is released and on the fourth after
  ``axi_rst_n``. A master needs only to wait for the readies.
- After ``rst_n``, ``CTRL.enable`` is 0 and ``smp_ready`` stays low until
  software sets it.
- After ``rst_n``, software must write all 2,048 calibration words and all
  256 template words before it sets ``CTRL.enable``.
- The threshold registers and both memories accept a write only while
  ``CTRL.enable`` and ``STATUS.busy`` are both 0. Any other write answers
  SLVERR and changes nothing.
- ``res_data`` and ``scan_out`` have no reset. After reset the R30 check found
  all 64 bits of ``res_data`` and 5 bits of ``scan_out`` unknown, and
  ``res_data`` is meaningful only with ``res_valid``.
- The result consumer must drop a first beat that is followed by another
  first beat, as only a ``clk`` reset cuts a result.

The register map and the conflict rules are given in the interface
specification, sections 3 and 5.

5 Port budgets
==============

Every port path is split at the pin. The constraints give the chip's part
as the input or output delay, counted from the mean clock arrival at the
block's registers, and the block was closed on the rest. Every sample input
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
10 ns. Every input was timed as driven by an ``sg13g2_buf_4`` and every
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
sign-off of R32. The power was taken on the routed netlist with its
parasitics, on the workload run at 6.666 ns, with activity from a run
without cell delays, so glitch power is left out.

.. table:: Power and static drop

   =============================  ========================  ==============
   Figure                         Value                     Source
   =============================  ========================  ==============
   Power on the workload          145.41 mW                 R32
   of which the clock trees       41.85 mW                  R32
   Static drop in the block       2.03 mV (0.17%)           R32
   Limit on each supply rail      3.0%                      specification
   Left to the chip's grid above  2.83%, 34.0 mV at 1.20 V  limit less R32
   =============================  ========================  ==============

The drop was computed with ideal supplies at every TopMetal1 pin shape, 50
of ``VDD`` and 51 of ``VSS`` in the check of R32.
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

.. table:: Scan chains (R30)

   =========  ===========  ==============  ======================================
   Chain      Clock        Flops           Ports
   =========  ===========  ==============  ======================================
   0 to 11    ``clk``      1,707 each      ``scan_in[k]``, ``scan_out[k]``
   12 to 14   ``clk``      1,706 each      ``scan_in[k]``, ``scan_out[k]``
   15         ``axi_clk``  167             ``scan_in[15]``, ``scan_out[15]``
   =========  ===========  ==============  ======================================

The lengths and the order of the flops follow each placement, and the flow
writes them to its chain file. The test program must take both from the
chain file of the release. The 2,032 flop clones of R30 stay outside the
chains. The scan check and the shift test pass on the routed netlist of R30,
the shift test without delays.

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
``sg13g2_fill_2``) in the free sites of its rows, 505,237 cells in R30,
which bring cells and macros to 96.5% of the core. It holds no decap cells,
the flow draws no metal, poly or active fill, and the kit's density rules
were not checked on the block. It is a block, not a filled chip. The chip's
fill must cover the block's area on every layer, and the chip's density
check must include it.

9 Views
=======

``make views`` writes the hand-off views of the routed database into
``build/views``. Those of R32 are listed below.

.. table:: Hand-off views (R32)

   ======================  ================================================================
   File                    Content
   ======================  ================================================================
   ``stx_top.gds``         layout with the SRAMs' layouts, top cell on the die
   ``stx_top.lef``         abstract with the pins of section 2 and the supply straps
   ``stx_top_slow.lib``    timing model at the slow corner, max RC
   ``stx_top_typ.lib``     timing model at the typical corner, nominal RC
   ``stx_top_fast.lib``    timing model at the fast corner, min RC
   ``stx_top.v``           routed netlist without the physical cells (fill, antenna)
   ``stx_top_physical.v``  routed netlist with the physical cells
   ``stx_top_max.spef``    parasitics, capacitance of the nominal extraction rules x 1.12
   ``stx_top_nom.spef``    parasitics, nominal
   ``stx_top_min.spef``    parasitics, capacitance x 0.88
   ``stx_top_func.sdc``    constraints of mode ``func``, standalone, port delays as numbers
   ``stx_top_shift.sdc``   constraints of mode ``shift``, standalone, port delays as numbers
   ======================  ================================================================

The SPEF names the antenna cells and their nets, so it must be read with
``stx_top_physical.v``. The timing models were written from mode ``func``
without driving cells on the inputs. Undriven, they agree with the flat
timing of the routed netlist to within 20 ps at every port compared, at all
three corners, but for the hold of ``s_axi_awvalid``, ``s_axi_wvalid`` and
``s_axi_arvalid`` at the slow corner, where the model asks for 27.6, 21.1
and 29.2 ps less hold than the flat timing (R32). These inputs feed the
front end's take logic, which ECO 1 changed. Hold into them should be timed
on the netlist with its SPEF.

A model gives each input pin one lumped load, so it is pessimistic where a
strong driver of the chip meets a large pin load. In the slow model
``smp_first`` and six bits of ``smp_tag`` (9 and 11 to 15) carry 0.33 to
0.53 pF, against 0.14 pF at most on a data input. With the
``sg13g2_buf_4`` driver of the constraints, the model shows up to 179 ps
less setup margin than flat timing at the slow corner and hides up to
147 ps of hold margin (``smp_first``, R32). Paths into these ports should
be timed on the netlist with its SPEF where that margin matters.

10 What was run
===============

10.1 Sign-off
-------------

Release 1.1 is R32. Its whole sign-off run, on R32 rebuilt from the
committed files with the lock beside it, ended ``SIGNOFF OPEN stx_top_eco1
(not signed off): 30 passed; open: goals``: every check passed but the
ECO's own goal on rerouted nets (1,335 against 1,200), which is an open
item (release note, section 4). The project's own checks of the same
routed database pass, with utilization as a listed open item. ``make
signoff`` from a clean checkout, with the lock beside it, rebuilt R30 and
R32 and gave the same verdicts and figures. The results
that matter to the chip are listed below; those of release 1.0 (R30), whose
whole run ended ``SIGNOFF PASS stx_top: 28 passed``, are in the release
note.

.. table:: Sign-off results (R32)

   ========================================  ==========================================================
   Check                                     Result
   ========================================  ==========================================================
   Setup and hold, both modes, slow,         met, setup +0.026 ns, hold +0.092 ns
   typical and fast corners
   Slew, load and fanout                     met, 19 of 19 items
   Clock pin slew at the typical corner,     met, 100.7 ps
   at most 150 ps
   SRAM clock lead, 0.3 to 0.5 ns            met, 0.305 to 0.424 ns
   Gap between the clock trees               0.046 ns, limit 0.150 ns
   Utilization, at most 66%                  open, 66.02% without fill, in the open items
   Power and static drop                     pass, 145.41 mW and 2.03 mV (section 6.2)
   Antennas, routing                         pass, 0 router markers
   DRC, the kit's main deck                  pass, 3 of 3, no marker
   LVS                                       pass, 12 of 12 items, the SRAMs as black boxes
   Frozen against R30                        pass, 6 of 6: ports, pins, pin order and outline
                                             unchanged, no cell of R30 moved, 500 removed by the
                                             listed rules
   Equivalence                               the sign-off equiv check (against the composed netlist)
                                             and rtl check (against the patched RTL) pass; the
                                             equivalence checker proves the patched synthesized
                                             netlist equal to the patched RTL and the routed one
                                             equal to the composed netlist
   ECO size                                  open: 508 cells added, 500 removed, none moved, within
                                             their goals; 1,335 nets rerouted against 1,200
   Netlist runs without delays               reset X check, scan check, shift test and 536 reset
                                             sweep cases pass
   Netlist runs with routed delays           workload passes at both corners; the reset test's bench
                                             passes and the reset sweep misses 0 of 536 cases at both
                                             corners, but both report setup timing checks while a
                                             reset pin is low, in the open items
   ========================================  ==========================================================

The routed repair left next to no setup margin (0.026 ns), as in release
1.0.

10.2 Not run
------------

The items below were left out of the sign-off, not run on R32 or not run
at all.

.. table:: Not run

   ========================================  ==========================================================
   Item                                      Reason
   ========================================  ==========================================================
   The kit's extra DRC rule sets             left out of the whole run, as a release of over 10,000
                                             cells leaves them out, and not run alone on R32's GDS.
                                             On R30's, sets 1, 2, 3 and 5 ended with no marker; sets
                                             0 and 4 had not ended after 66 minutes (release note)
   The release bars of release 1.1           not run: an open item fails them
   Crossing check of the new synchronizer    the sign-off command's crossing check leaves
                                             reset-domain crossings out and matches no entry for it;
                                             the project's own structure check of the routed netlist
                                             stands in (``make eco1-sync-check``)
   Static measure of the reset trees'        no figure: the timer found no path from ``rst_n``
   difference                                through the clear arcs to the answer registers' inputs
                                             on R32; the answer wait's margin rests on the design
                                             and on the timing-annotated sweeps
   Density rules                             not checked by the sign-off DRC, and the block has no
                                             metal fill (section 8)
   DRC and LVS inside the SRAMs              the kit's macros are checked as black boxes
   Timing-annotated scan shift               the shift test runs without delays only
   Dynamic drop                              the drop check is static
   Glitch power                              activity from a run without cell delays
   Capture patterns, fault coverage          no fault list is set for the sign-off
   Reset with ``test_mode`` high             listed as a crossing with its reason and not checked,
                                             and the shift test holds the resets at 1
   Crossings in mode ``shift``               the crossing check does not search that mode
   Equivalence in mode ``shift``             proofs are made with ``scan_en`` and ``test_mode`` at 0,
                                             and scan is left to the scan rules and the shift test
   RC corners                                the kit's extraction rules are nominal only, and the slow
                                             and fast corners scale their capacitance by 1.12 and 0.88
   LEF abstract, timing models               made of R32 (section 9), outside the sign-off, which
                                             reads neither
   ========================================  ==========================================================

The routed netlists of R30 and R32 were simulated with their own delays at
the slow and the fast corner (Omegna-STX top-level verification, sections
5.3 and 5.4). R30's reset sweep missed 15 (slow) and 6 (fast) of 536 cases
through the reset-crossing fault of the AXI front end that ECO 1 mends.
R32 passes the workload, the reset test's bench and all 536 sweep cases at
both corners, and the 21 cases that missed on R30. The reset runs still
report setup timing checks, all while a reset pin is low; one of them is on
an ``axi_clk`` flop that is not in reset (bit 13 of ``s_axi_rdata``), in
two cases that passed. They are an open item (release note, section 4).

11 Changes in release 1.1
=========================

Release 1.1 changes the AXI front end's reset behaviour and nothing of the
block's outline, pins, supplies, scan ports or interfaces. The views of
release 1.0 can be replaced by those of release 1.1 one for one. The
changes that an integrator sees are listed below.

.. table:: Changes from release 1.0

   ========================================  ==========================================================
   Item                                      Release 1.1 (R32)
   ========================================  ==========================================================
   Ports, pins, pin order, outline, straps   unchanged, as the sign-off command's ``[frozen]`` check
                                             compared them with R30
   AXI readies at a ``rst_n`` reset          fall two ``axi_clk`` edges after ``rst_n`` falls, not at
                                             once; a transfer offered in between is answered SLVERR
                                             and never reaches the core (specification, section 5.4)
   SLVERR answers at a ``rst_n`` reset       one per accepted transfer, in order, at the edges of the
                                             table "Answers to a ``clk`` reset" of the specification
   AXI latency                               three ``axi_clk`` cycles longer for every read and write
   Readies after release                     fifth ``axi_clk`` edge after ``rst_n``, fourth after
                                             ``axi_rst_n``
   Timing, slow and fast corners             setup +0.026 ns, hold +0.092 ns (R30: +0.026, +0.099)
   Power on the workload                     145.41 mW (R30: 149.44 mW); the workload's register
                                             writes take longer, so its average is lower
   Static drop                               2.03 mV (0.17%), as in R30
   Cells                                     508 added and 500 removed in the AXI front end, none
                                             moved; 166,477 placed without fill (R30: 166,469)
   Scan chain 15 (``axi_clk``)               174 flops (R30: 167), the seven new registers after
                                             ``u_axi.s_axi_rresp[0]``
   ========================================  ==========================================================

A master that must see the ready outputs fall at once at a ``clk`` reset
cannot rely on release 1.1. The reading of the requirement on which this
rests is an open item (release note, section 4).
