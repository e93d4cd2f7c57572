.. ============================================================================
.. scan.rst  Omegna-STX scan chains and shift test
.. ============================================================================

==================================
Omegna-STX scan chains
==================================

1 Chains
========

Every flop of ``stx_top`` is a scan flop from the floorplan on
(``flow/scan.tcl``), with ``scan_en`` on SCE and its own Q on SCD. After a
global placement, ``flow/scan_stitch.tcl`` connects them into 16 chains by
location, builds a buffer tree for ``scan_en`` and joins the chains to the
scan ports. The script uses the layout database alone and runs inside the
placer.

Each chain lies in one clock domain and is clocked on the rising edge, so no
lockup latch is needed. The chains are listed below.

.. table:: Chains

   =========  ===========  ====================================  ============================
   Chain      Clock        Flops                                 Ports
   =========  ===========  ====================================  ============================
   0 to 14    ``clk``      ``clk`` flops in 15 bands, south      ``scan_in[k]``,
                           to north                              ``scan_out[k]``
   15         ``axi_clk``  every ``axi_clk`` flop                ``scan_in[15]``,
                                                                 ``scan_out[15]``
   =========  ===========  ====================================  ============================

The chain of a flop is decided by the root of its clock. The root is found
from the CLK pin back through buffers, inverters and the clock gates
(``sg13g2_slgcp_1``) to a port. A flop that reaches neither ``clk`` nor
``axi_clk`` stops the step with an error.

The lengths from run R06, the flow's own placement with the chains
stitched after global placement, are given below. The ``clk`` chains differ
by one flop.

.. table:: Chain lengths (R06)

   =========  ===========  =======  ============  ========  ===========
   Chain      Clock        Flops    Height (um)   Strips    Wire (mm)
   =========  ===========  =======  ============  ========  ===========
   0          ``clk``      1705     112.2         4         31.2
   1          ``clk``      1705     83.4          4         27.7
   2          ``clk``      1705     71.9          4         26.3
   3          ``clk``      1705     72.5          4         26.5
   4          ``clk``      1705     242.3         6         47.3
   5          ``clk``      1705     87.3          4         29.6
   6          ``clk``      1705     90.5          4         29.4
   7          ``clk``      1705     96.8          4         28.9
   8          ``clk``      1705     81.7          4         27.3
   9          ``clk``      1705     78.9          4         27.5
   10         ``clk``      1704     89.4          4         28.4
   11         ``clk``      1704     119.0         4         28.1
   12         ``clk``      1704     90.5          4         21.4
   13         ``clk``      1704     80.0          4         22.9
   14         ``clk``      1704     107.3         6         20.7
   15         ``axi_clk``  167      269.9         10        3.0
   Total                   25737                            427.4
   =========  ===========  =======  ============  ========  ===========

The height is that of the band, and the wire is the sum of the Manhattan
distances between the centres of successive flops, without the legs to the
ports. Chain 4 is the longest because its band, from 344 to 593 um, crosses
the multiplier bands of the lanes, which hold few flops.

2 Ordering
==========

2.1 Bands
---------

The ``clk`` flops are sorted by height and cut into 15 bands of equal count
(the first ``n mod 15`` bands take one flop more). Band k, counted from the
south, is chain k. Chain 15 is ordered in the same way as one band.

2.2 Strips
----------

Inside a band the chain runs as a serpentine over an even number of
horizontal strips of equal height. It goes east along the first strip and
west along the next, so that it starts and ends at the west edge, where the
scan pins are placed (flow document, section 5.3).

For flops spread at density ρ over a strip of height h, two successive
flops lie h/3 apart in height on average, and the strip adds 1/(ρh) of
length per flop in the east-west direction. The sum is least at

   h = sqrt(3 / ρ)

which the script takes from the flop count and the band's extent, rounding
the number of strips to an even count of at least two. A band of 1,705 flops
over 3,790 um by 100 um has ρ = 0.0045 per um2, so h is 26 um and the band
is cut into four strips. The strips took 442 mm of chain wire in all, where
a first version with columns as wide as half a band took 626 mm.

2.3 Chain ends
--------------

A chain must not end on the first stage of a synchronizer, because the
stage would then drive ``scan_out`` besides its second stage, and the
crossing check of sign-off fails such a stage. The first stages are those
below.

- ``u_rst_sync_clk.stage1``, ``u_rst_sync_axi.stage1``
- ``u_ready_sync.stage1``
- ``u_axi_state_sync.stage1``

If the last flop of a chain is one of them, it changes places with the
nearest flop before it that is not.

2.4 Chain file
--------------

The order is written to ``scan_chains.txt`` beside the results, one line a
flop after a title line, as in the example below. Instance names are those of
the layout database.

::

   # chain position instance
   0 0 u_regs.tpl_wr_data\[8\]$_DFFE_PP_
   0 1 u_regs.tpl_wr_data\[9\]$_DFFE_PP_

3 Connections
=============

Each flop's SCD is disconnected from its own Q and connected to the Q net of
the flop before it. The first flop of chain k takes ``scan_in[k]`` through
an ``sg13g2_buf_2`` (``scan_in_k_buf``) placed at the pin, so that every
switching port has a buffer.

The RTL ties every ``scan_out`` bit low, which synthesis maps to one
``sg13g2_tielo`` per bit. The step removes these 16 tie cells and drives each
``scan_out[k]`` from the last Q through an ``sg13g2_buf_2``
(``scan_out_k_buf``) placed at the last flop, so the flop never sees the
port load.

4 scan_en tree
==============

The loads of ``scan_en`` are the SCE pins of all 25,737 scan flops and of
the 120 clock gates, 25,857 in all. Any buffers and inverters that an
earlier repair put on the net are removed first. Every pin that they fed must
be an SCE pin that receives ``scan_en`` without inversion, and every SCE pin
of a scan flop or clock gate must be among them, or the step stops. This also
confirms that each clock gate keeps ``scan_en`` on its test enable.

The loads are clustered by place into groups of eight, the fanout limit of
the kit's Liberty. A group is formed by halving the set along its longer side
until eight or fewer are left, with the cut at a multiple of eight, so that
every group but one is full. Each group gets a buffer at its centre, and the
buffers are clustered in the same way until one root is left. The port
drives the root through a buffer at the pin. Where the port drove the top
buffers itself, its driver (``sg13g2_buf_4`` in the SDC) reached a slew of
8 ns on 1.2 pF of wire. The levels of run R38 are listed below.

.. table:: scan_en tree (run R38)

   =======  ============================  =========  ===================
   Level    Cell                          Buffers    Longest leg (um)
   =======  ============================  =========  ===================
   1        ``sg13g2_buf_1``, ``_2``,     3239       410
            ``_4`` by leg
   2        ``sg13g2_buf_4``              405        333
   3        ``sg13g2_buf_8``              51         407
   4        ``sg13g2_buf_8``              7          860
   5        ``sg13g2_buf_16``             1          1846
   Port     ``sg13g2_buf_8``              1          2685
   =======  ============================  =========  ===================

The tree holds 3,704 buffers in six levels, and no net of it breaks a slew,
capacitance or fanout limit in the sign-off command's electrical check of
run R38. Before the step, the repair had left
3,360 buffers and 1,265 inverters on ``scan_en``, up to 38 deep and with up to
23 pins on one net.

A leaf is sized by its longest leg: ``sg13g2_buf_1`` up to 50 um,
``sg13g2_buf_2`` up to 150 um and ``sg13g2_buf_4`` beyond (3,082, 136 and
21 leaves in run R38). With ``sg13g2_buf_2`` the leaves in the calibration
channels gave SCE pins 2.59 ns of slew, over the limit of 2.51 ns (run
R17), and from run R19 to R36 every leaf was a ``buf_4``, 46,900 um2 in
R36 against 23,900 um2 by leg. The buffers and nets of the two lower levels are
marked dont_touch through placement and the tree stage. Without that, the
repairs of placement rebuilt the tree into 4,524 buffers and inverters, up
to 43 deep, as they treat it like any other net. The levels above are left
to the repair of slew and load, since their legs run up to 2.7 mm and a
level 4 buffer gave level 3 inputs 2.81 ns of slew in run R17. At global
route the whole tree is released to that repair, because some loads no
longer stand near the leaf that was grouped for them on the global
placement (1.6 mm in run R21).

Timed at the functional period, the tree's delay would miss setup at the
``clk`` SCE pins by up to 0.62 ns
(0.16 ns at the ``axi_clk`` ones). These paths matter only in shift, at
40 ns, and the repairs can't change the tree, so the flow's constraints take
them out of setup repair (section 7.2).

5 Checks
========

``scripts/scan_chains.py check`` traces the chains in a netlist written from
the stitched database and holds them to the rules below. It follows buffers,
delay cells and inverter pairs, so it can also be run after the repairs and
the clock tree. It prints a table of the chains and the tree and exits with 1
on any miss, or when it can't read its inputs.

.. table:: Scan rules

   ===========================  ================================================================
   Rule                         Limit
   ===========================  ================================================================
   Chains                       16, each from ``scan_in[k]`` to ``scan_out[k]``, non-inverting
   Order                        as in the chain file, position by position
   Membership                   every scan flop in exactly one chain, but the clones of
                                flop cloning (flow document, section 6.1)
   Clones                       named ``<chain flop>_clone<k>``, outside the chains, every
                                input from the same source as its flop's through buffers and
                                inverters, or the same function of it on 256 random patterns
   Clock                        chain 15 ``axi_clk`` only, chains 0 to 14 ``clk`` only
   Balance                      chains 0 to 14 differ by at most 1% of the longest
   Chain ends                   no chain ends on a synchronizer's first stage (section 2.3)
   Resets in shift              with ``test_mode`` high, every RESET_B comes from ``rst_n``,
                                ``axi_rst_n`` or a tie cell
   ``scan_en``                  reaches every SCE pin of the flops and clock gates, uninverted
   Fanout                       at most 8 pins on every net of the ``scan_en`` tree
   ===========================  ================================================================

6 Shift test
============

6.1 Testbench
-------------

``tb/scan/stx_scan_tb.sv`` runs the netlist of the stitched database on the
kit's cell and SRAM models, with their specify blocks off. The inputs are
held as listed below.

.. table:: Shift test inputs

   ==============================  ==============================================
   Input                           Value
   ==============================  ==============================================
   ``scan_en``, ``test_mode``      1
   ``clk``, ``axi_clk``            40 ns, rising edges in the same time step
   ``rst_n``, ``axi_rst_n``        1
   functional inputs               0
   ==============================  ==============================================

The chain lengths are read from the chain file (``+chains=FILE``). The
testbench drives a random bit into every ``scan_in`` on each falling edge for
the longest chain plus 64 cycles (1,769 cycles, 71 us), and on each falling
edge compares every ``scan_out[k]`` with the bit driven into ``scan_in[k]``
exactly the length of chain k earlier. An unknown output counts as a
mismatch. With no delays in the netlist, the falling edge keeps inputs and
samples half a period away from the shifting edge. A chain fails on any
mismatch, and the run then ends with an error. ``+seed=N`` draws another
pattern.

6.2 Results
-----------

The results on the placed netlist of run R06 are given below.

.. table:: Shift test results (R06)

   =========================================  ==========================================
   Netlist                                    Result
   =========================================  ==========================================
   placed, chains stitched                    all 16 chains pass
   chain 3 broken at position 500             chain 3 fails, 38 of 64 bits differ;
                                              the check fails chain 3 as well
   =========================================  ==========================================

A first run, on a stitched copy of an earlier placement, failed chain 15
(807 of 1,602 bits). The two stages of ``u_ready_sync`` were cleared
asynchronously by ``clk_ready``, the output of the flop ``u_regs.clk_ready``,
which is itself in chain 1, so the bits shifting through it cleared both
stages whenever a 0 went by. The ``test_mode`` bypass selected only the
synchronizer's output, not the clear of its stages. ``stx_reset_sync`` now
holds the stage clear off in test mode (``rst_in_n | test_mode``), and the
check follows the clear through that gate.

7 Flow
======

7.1 Make targets
----------------

The flow stitches the chains at the end of ``POST_GLOBAL_PLACE``, so the
placed database ``3_place.odb`` already holds them. The targets below check
that database. The tool commands are in ``tools/scan.mk``.

.. table:: Make targets

   =====================  =====================================================================
   Target                 Work
   =====================  =====================================================================
   ``scan-netlist``       writes the netlist of ``3_place.odb`` to ``build/scan/3_place.v``
   ``scan-check``         the rules of section 5 on that netlist and the flow's
                          ``scan_chains.txt``
   ``scan-shift``         the shift test of section 6 on that netlist, log in ``shift.log``
   ``scan-shift-broken``  the broken case in ``build/scan/broken``; passes only if both the
                          check and the shift test fail on chain 3
   =====================  =====================================================================

The check takes about 5 s and one shift test about 3 s.

7.2 Place in the flow
---------------------

In the flow, the step belongs at the end of ``POST_GLOBAL_PLACE``, after
``flow/release.tcl``. At that point the regions are gone, the pins are
placed, and the positions come from the timing-driven placement. The step
then runs ahead of the repairs, the legalization and the clock tree. It
writes ``scan_chains.txt`` to the results folder unless ``SCAN_CHAINS``
names another file.

The earlier hook ``POST_GLOBAL_PLACE_SKIP_IO`` does not suit this flow. The
regions still stand there, and the placer keeps every cell of no region
outside all of them, so the tree's buffers would be pushed into the gaps
between the regions. The timing-driven global placement that follows also
removes every buffer that is not marked dont_touch.

Run R06 placed the design with the step in that position. The chains and
the tree came through the repairs and the legalization intact, as listed
below against R05, which had no step.

.. table:: Place stage with the step (R05, R06)

   ==============================  ==================  ==================
   Figure                          R05, no step        R06, with the step
   ==============================  ==================  ==================
   Placed cells                    145,689             144,103
   Setup WNS, clk, slow (ns)       +0.049              -0.051
   Setup TNS (ns)                  0.000               -0.231
   Hold WNS, slow corner (ns)      -0.453              -0.400
   ``scan_en`` tree                4,625 cells,        3,698 buffers,
                                   38 deep             6 deep
   Scan check                      not run             pass
   Shift test                      not run             all 16 chains pass
   ==============================  ==================  ==================

The flow's constraints keep the ``scan_en`` paths out of every setup repair
by a setup false path from ``scan_en`` in the flow's own mode, with hold
still timed (section 4). The sign-off modes fix ``scan_en`` by case analysis
instead.
