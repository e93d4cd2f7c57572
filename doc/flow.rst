.. ============================================================================
.. flow.rst  Omegna-STX implementation flow
.. ============================================================================

==================================
Omegna-STX implementation flow
==================================

1 Flow
======

The flow takes ``stx_top`` from the RTL through synthesis, floorplan and
placement in IHP SG13G2, at 150 MHz on ``clk`` from the first run. It uses
the stock OpenROAD flow scripts with the platform ``ihp-sg13g2`` for its
stages, the project's own settings and hooks in ``flow/``, and the
constraints of ``constraints/stx_top.sdc``. The tools behind each step,
their versions and the way they are called are given in
``tools/README.rst``. Clock tree, routing and GDS follow as further stages
of the same flow.

Every stage keeps its database, and a DEF copy of it, in
``build/flow/results/ihp-sg13g2/stx_top/base``. Runs use eight threads
(``FLOW_THREADS``), and detailed routing runs eight (``ROUTE_THREADS``).
Results repeat exactly only at the same thread counts.

A stage runs again only when the content of its inputs has changed or its
results are missing. Each stage writes a stamp to ``build/flow/stamps`` after
it succeeds, holding a SHA-256 hash over the contents of its inputs. File
dates play no part, because a checkout dates every file anew and CI starts
from an empty build folder. The inputs are listed below.

.. table:: Stage inputs

   ==============  ==============================================================================
   Stage           Inputs hashed
   ==============  ==============================================================================
   ``synth``       RTL, SDC, synthesis script
   ``floorplan``   netlist, SDC, ``flow/config.mk``, floorplan hooks, layout tool settings
   ``place``       floorplan stamp and inputs, placement hooks
   ``cts``         placement stamp, clock tree hooks
   ``groute``      clock tree stamp, global routing hooks
   ``route``       global routing stamp, fill hook
   ``gds``         routing stamp
   ==============  ==============================================================================

A stage clears the results of every stage after it, so a later stage always
starts from the earlier one's results. All settings share
``flow/config.mk``, whose hash is an input of the floorplan, so a change
there runs every stage again. Settings of the later stages are read by no
earlier stage, and the placement then comes out bit for bit the same.

2 Stages
========

The stages and their make targets are listed below. Each target runs the
ones before it when their inputs have changed.

.. table:: Stages

   ===================  ============================================  ==========================================
   Target               Work                                          Result
   ===================  ============================================  ==========================================
   ``synth``            synthesis at the slow corner, plain flops     ``build/flow/synth/stx_top.v``, reports
   ``floorplan``        outline, scan flops, macros, regions,         ``2_floorplan.odb``, ``2_floorplan.def``
                        rows, power grid
   ``place``            global placement in regions, pins,            ``3_place.odb``, ``3_place.def``,
                        repairs, legalization, setup repair           ``3_timing.rpt``
   ``picture``          picture of the placed block                   ``build/flow/stx_top_place.png``
   ``floorplan-check``  placed DEF held to the floorplan targets      report on standard output
   ``timing``           setup and hold by path group, mode func       ``build/flow/func_timing.rpt``
   ``stage-balance``    fit loop stages against requirement 10        ``build/flow/stage_balance.rpt``
   ``flow``             all of the above
   ``cts``              clock trees, SRAM clock taps, tree matching,  ``4_cts.odb``, ``4_cts.def``,
                        constraints again, setup and hold repair      ``4_timing.rpt``
   ``clock-report``     insertion delay, skew and SRAM clock lead     ``build/flow/clock_report.rpt``
   ``groute``           global routing, repairs, antenna repair       ``5_1_grt.odb``, ``5_1_grt.def``,
                                                                      ``5_timing.rpt``, congestion report
   ``congestion-map``   overflow of the global routes over the die    ``build/flow/stx_top_congestion.png``
   ``route``            detailed routing, fill, final report          ``6_final.odb``, ``6_final.def``
   ``gds``              GDS merged with the SRAMs' GDS                ``6_final.gds``
   ``route-picture``    picture of the routed block                   ``build/flow/stx_top_route.png``
   ``unit-picture``     routed block with its cells coloured by unit  ``build/flow/stx_top_units.png``
   ``outline``          outline that the synthesized area asks for    figures on standard output
   ===================  ============================================  ==========================================

3 Settings
==========

All settings are in ``flow/config.mk``, grouped by stage. The hooks that it
names are given below in the order they run.

.. table:: Hooks

   ======================  ===========================  ===============================================================
   Hook                    File                         Work
   ======================  ===========================  ===============================================================
   ``MAKE_TRACKS``         ``flow/tracks.tcl``          tracks of 0.48 um in x and 0.42 um in y on Metal1 to Metal5
   ``POST_FLOORPLAN``      ``flow/scan.tcl``            every flop swapped for its scan twin
   ``MACRO_PLACEMENT``     ``flow/floorplan.tcl``       macros by query, south band columns, rows cut round the halos
   ``POST_MACRO_PLACE``    ``flow/place.tcl``           placement regions, multiplier blockages, ``regions.txt``
   ``PDN``                 ``flow/pdn.tcl``             power grid
   ``PRE_IO_PLACEMENT``    ``flow/pins.tcl``            pin edges and windows
   ``PRE_GLOBAL_PLACE``    ``flow/scan_hold.tcl``       ``scan_en`` held low for timing-driven placement
   ``POST_GLOBAL_PLACE``   ``flow/release.tcl``         regions and blockages removed, registers and ties put at SRAM
                                                        pins, chains stitched, flops cloned (``flow/clone.tcl``)
   ``POST_DETAIL_PLACE``   ``flow/place_repair.tcl``    calibration channels closed (``flow/channels.tcl``), setup
                                                        repair with ``scan_en`` held low, legalization, report
                                                        (``flow/timing.tcl``)
   ``POST_CTS``            ``flow/cts_post.tcl``        SRAM clock taps and tree matching (``flow/clock_taps.tcl``),
                                                        SDC read again, setup and hold repair, report
   ``PRE_GLOBAL_ROUTE``    ``flow/route_layers.tcl``    signal layers and their capacity, calibration channels' blockages
                                                        made soft
   ``POST_GLOBAL_ROUTE``   ``flow/groute_post.tcl``     repairs, flops over 22 sinks cloned
                                                        (``flow/groute_sinks.tcl``), report on the global routes
   ``PRE_DETAIL_ROUTE``    ``flow/route_fill.tcl``      fill cells, router rounds
   ``POST_DETAIL_ROUTE``   ``flow/route_eco.tcl``       routed timing repair (``tools/eco.tcl``), sink ECO
                                                        (``flow/route_sinks.tcl``), named edits
                                                        (``flow/route_last.tcl``), report
   ======================  ===========================  ===============================================================

The technology LEF is the ORFS platform's, as sign-off reads the layout
with it. The kit's own names its generated TopVia1 and TopVia2 rules
differently, and a DEF written with it can't be read there. The cell and SRAM
LEFs are the kit's.

Both corners are loaded in every stage: slow (1.08 V, 125 C) and fast
(1.32 V, -40 C for the cells, -55 C for the SRAMs), each with the SRAMs'
own Liberty. The SDC is read without ``SIGNOFF_MODE``, which gives the
functional clocks with ``test_mode`` held low and ``scan_en`` free, so that
the hold repair after the clock tree also sees the shift paths.

4 Outline
=========

4.1 Derivation
--------------

The outline follows from the cell area of the synthesis at ``LANES`` = 2.
Synthesis maps to plain flops, and each becomes a scan flop after the
floorplan, which adds the difference of their areas. The clock tree, hold
buffers and timing repair are taken to add 20% to the placed cells, the
upper end of the 15 to 20% planned in the specification, section 9. The core
then holds these cells and the macros at 66% utilization. The figures are
printed by ``flow/outline.py`` (``make outline``) and were copied once into
``flow/config.mk``. They are not recomputed on later runs. From run R27 on
the die is that of the specification's locked limits, 3827.04 x 1530.90 um
(at most 5,858,900 um2), which 66% utilization gives for the cells of run
R24 at 2.5:1; the table below is the first derivation.

.. table:: Outline derivation

   ==============================  ========================  ==============================
   Figure                          Value                     Source
   ==============================  ========================  ==============================
   Standard cells                  124,933                   synthesis
   Flops                           25,737                    synthesis
   Cell area                       2,204,521 um2             synthesis
   Macro area                      664,232 um2               4 + 2 + 2 SRAMs
   Scan flops                      +375,610 um2              +17.0%, flop by flop
   Placed cells                    2,580,131 um2
   Clock tree and repairs          +516,026 um2              +20%
   Cells after tree and repair     3,096,157 um2
   Core needed at 66%              5,697,560 um2
   Core                            3792.96 x 1508.22 um      399 rows
   Die                             3808.32 x 1523.34 um      ratio 2.5000
   ==============================  ========================  ==============================

The core is set 16 sites (7.68 um) in from the die on the west and east and
two rows (7.56 um) on the south and north, so that the rows and the routing
tracks start on the cells' grid. The die has no supply ring, as the TopMetal1
straps are the supply pins.

4.2 Bands
---------

The north band is 760 um deep, 110 um more than planned. The queue stack and
its halo take 374 um of the band's depth, and the strip above it, between
the calibration stacks, holds the eight channel pipelines and the banks of
channels 2 to 5. These come to 376,000 um2 of cells. The strip is 2184 um
wide, so at the 60% to which regions are sized it needs 302 um of depth.
With 650 um the strip had 276 um, and the regions of channels 2 to 5 ended
at 85 to 91% after placement. At 680 um the part of the strip over the
queue stack could not pass its wires out sideways, because the SRAMs block
Metal1 to Metal4 below it (run R10), so the band took another 80 um from
the south band, whose lanes stood at 54%.

The south band is then 748 um deep.

5 Floorplan
===========

5.1 Macros
----------

The macros are found by the name of their unit and their kind, never by a
list of full names. All are placed firm, on the site grid, with a 20 um halo
in which the rows are cut.

.. table:: Macro placement

   =================  =====================================  ======  ===================================================
   Macros             Found by                               Orient  Place
   =================  =====================================  ======  ===================================================
   cal 0, cal 2       ``u_ingress.*[k]*``, 256x64            R0      north-west and north-east corners, flush with the
                                                                     core's north and side edges
   cal 1, cal 3       ``u_ingress.*[k]*``, 256x64            MX      120 um under cal 0 and cal 2, pins facing theirs
   queue 1            ``u_queue.*odd*``, 2P 256x32           R0      centred, 40 um over the foot of the north band,
                                                                     pins south
   queue 0            ``u_queue.*even*``, 2P 256x32          MX      20 um over queue 1, back to back, pins north
   template k         ``gen_lane[k].u_lane.*``, 1P 256x32    MX      on the south edge, centred in lane column k
   =================  =====================================  ======  ===================================================

A channel between two SRAMs opens only at its ends, because the SRAMs block
Metal1 to Metal4 and the grid's Metal5 straps cross them. The plan's queue
stack faced its two SRAMs across an 80 um channel, and 1,542 nets had to
leave that channel by its ends (run R08). The queue SRAMs therefore stand
back to back with their pins outward, queue 1 facing the lanes and queue 0
the channel pipelines, each with a 20 um strip past its halo for its read
registers and ties (``STX_PIN_STRIP``). The calibration channels stay, as
their SRAMs share the capture registers, but they are 120 um wide, since
they are closed at the core's edge and 591 nets leave each by its inner end
(run R11).

5.2 Regions
-----------

Every cell of a unit is named after it in the netlist, which the regions go
by. The south band is cut into columns whose widths follow the cell area of
their units, the registers column counting a quarter more for the port
buffers and the roots of the reset and scan trees. Cells of no unit join the
region of most of their neighbours. The cells of the drain's multiplexers are
traced from the bank registers, and each whose inputs come from one channel,
or from the channels under one calibration stack, joins those banks'
region, so that the bank select is made beside the banks (run R10).
The constant-fraction unit selects each side's channel in a module of its
own (``stx_drain_select``, kept whole by synthesis), so that only three
words of 480 bits reach the unit. Left to itself, synthesis joined the
selects of channels from both sides of the queue stack in ``nand4`` gates,
which drew 1,920 wires to the stack's north-west corner, where the router
left most of its markers (runs R15 and R16).

Regions are sized for their cells at 60% (``STX_REGION_FILL``). The repairs
and legalization add some 5 to 10 points to what global placement leaves, and
the floorplan check allows at most 70%. The regions are listed below.

.. table:: Regions

   ========================  ===================================================  ============================================
   Region                    Place                                                Cells
   ========================  ===================================================  ============================================
   ``cal_west``,             channels between the facing calibration SRAMs,       capture registers of the SRAM outputs and
   ``cal_east``              inside the halos                                     the tie cells of the SRAM pins
   ``banks_west``,           under the corner stacks, out to the constant-        bank words of channels 0, 1 and 6, 7
   ``banks_east``            fraction unit
   ``ingress_0`` to          strip between the stacks over the queue stack, in    channel pipelines; channels 2 to 5 with
   ``ingress_7``             channel order, widths by cell area, at least 40 um   their bank words
   ``cfd_queue``             beside the queue stack and in its pin strips         constant-fraction unit, queue
   ``regs``                  west end of the south band                           registers, AXI front end, synchronizers
   ``lane0`` to ``lane3``    lane column k, above and below its multiplier band   lane k
   ``mult0`` to ``mult3``    band across the middle of lane column k              logic in front of the stage 4 and stage 6
                                                                                  product registers
   ``pairing``               east end of the south band                           pairing unit
   ========================  ===================================================  ============================================

The placer closes a region to every cell outside it, also to buffers that
the repairs and the clock tree add later. The regions therefore hold the
units in place for global placement only and are removed after it, with
their boxes kept in ``regions.txt`` beside the results. Regions are 4 um
apart and 10 um inside the core's edges, so that the cells of no region and
the buffers of the ports have rows. The calibration channels stay for the
whole flow. Once the placement is legal, ``flow/channels.tcl`` moves every
other cell found there out past the channel's open end, makes the capture
registers and tie cells firm, and covers the channel with a placement
blockage, so that later repairs and the clock tree put their cells outside.

Each multiplier band is covered by a partial blockage at 55%
(``STX_MULT_DENSITY``, a whole percent), sized so that its cells fill 78% of
that (``STX_MULT_FILL``). At 90% the setup repair took the band to 55.0%,
and at 80% the repairs and clones took it to 56% (run R13), past the
blockage's own density. At 75% the bands stood at 49% and the lane regions
around them at 70.7% (run R35); at 78% the bands reach 51.7% and the lane
regions 68.8% and 68.4% (run R38). The blockage acts in global placement and
is removed with the regions, as the legalizer would treat it as a full one.

5.3 Pins
--------

Pins are placed by the pin placer inside windows by edge, on Metal2 on the
north edge and Metal3 on the east and west edges. The south edge is closed.

.. table:: Pin windows

   ===============================================  ======  =========================================================
   Pins                                             Edge    Window
   ===============================================  ======  =========================================================
   ``smp_data`` bits 12c+11 to 12c                  north   over region ``ingress_c``, between the stacks
   other ``smp_*``                                  north   120 um round the middle of the strip, over the framer
   ``res_*``                                        east    height of the pairing column
   ``clk``, ``axi_clk``                             west    16 um round the middle of the edge
   ``s_axi_*``, resets, ``scan_*``, ``test_mode``   west    height of the registers column
   ===============================================  ======  =========================================================

5.4 Power grid
--------------

The grid below feeds the cells and the SRAMs. Nothing is drawn on TopMetal2,
which is left to the chip.

.. table:: Power grid

   ==========  ==========  =======  ========  ========  ================================================
   Layer       Direction   Width    Pitch     Offset    Role
   ==========  ==========  =======  ========  ========  ================================================
   Metal1      horizontal  0.44     rows                rails on the cell rows
   Metal5      horizontal  2.20     75.60     20.79     straps midway between two rails
   Metal5      horizontal  2.20     18.90     4.00      straps over every SRAM, across its Metal4 pins
   TopMetal1   vertical    2.20     75.60     13.60     straps and supply pins of the block
   ==========  ==========  =======  ========  ========  ================================================

The rails are fed from TopMetal1 through via stacks. A Metal5 strap over a
rail would block the stacks of the other net there, so the straps lie midway
between rails. Over the SRAMs, Metal5 connects down to the VDD!, VDDARRAY!
and VSS! pins on Metal4 and up to TopMetal1.

6 Placement
===========

Global placement is timing and routability driven at a target density of
62%, and changes no cells itself. The repairs of slew, load and fanout
follow, then legalization and one setup repair on the legalized cells, so
that the clock tree starts from short paths. The repair goes on past the ends
that it cannot meet, with the placer's own setting for that in ``tools/``.
Hold is left to the stages after the clock tree. Signals route on Metal2 to
Metal5.

Every stage estimates its wires by the platform's extraction rules, which
the sign-off extraction reads too, and prices each via at the technology
LEF's resistance (``flow/set_rc.tcl``). On the platform's wire values alone
the tree's estimate of run R17 read setup at +0.019 ns where the sign-off
extraction gave -1.417 ns, and the platform gives each cut a tenth of the
LEF's 20 ohms, which hid a routed path with 111 Via4 cuts (run R19).

Timing-driven placement and the setup repair run with ``scan_en`` held low
(``flow/scan_hold.tcl``), and the placement hook frees it again before the
database is written. Left free at the functional period, the ``scan_en`` net
to every SCE pin was the worst path by far (-1.19 ns), and the repair took
all other ends as out of reach and stopped early. Setup of the scan enable
belongs to mode ``shift`` at 40 ns.

Right after global placement, each register that takes an SRAM's output is
put at its pin, in the two rows just past the halo on the pin side, so that
no repair has a long wire to buffer between the SRAM and its register.
Synthesis drives the SRAMs' constant pins from a few tie cells through
buffer trees, whose nets crossed the strip over the queue stack (252 of them
in run R12). Each constant SRAM pin then gets a tie of its own in the row
past the halo, and the buffers and ties left without loads are removed.

Every flop is a scan flop from the floorplan on. Its SCE pin takes
``scan_en`` and its SCD pin its own Q until the chains are stitched after a
first global placement in a later stage.

6.1 Flop cloning
----------------

No flop may drive more than 24 sinks after repair (specification, section
8), a sink being a cell input reached through buffers and inverters.
``flow/clone.tcl`` runs at the end of ``POST_GLOBAL_PLACE``, once the chains
are stitched and before the repairs and legalization, and clones every flop
over the limit by the placed positions of its sinks.

Every flop over 22 sinks is cloned, and its sinks are cut into groups of at
most 18 by halving along the longer side, or 16 for a flop over 64 sinks.
The repairs after this step rebuild logic, and with groups of 20 and flops
of up to 24 sinks left as they were, they took 20 flop outputs to 25 to 32
sinks (run R17). Groups of 16 for every flop made 1,976 clones in run R36,
which took utilization over 66%. The broadcast selects keep groups of 16,
because with fewer clones the drain select's paths into the
constant-fraction unit bound setup (run R37). The original
keeps the group nearest to it and the SCD pin of the next flop of its chain.
Every other group gets a clone of the same cell, named ``<flop>_clone<k>``
and driving a net of the same name, at the mean position of its sinks (at
the pin for an SRAM). A clone whose D pin has less than 0.8 ns of setup
slack on the placed wires stands halfway between its flop and its group
instead, because at the group's centre the wire to D made the worst paths
of the lanes (run R11). A clone takes the original's nets on D, CLK,
RESET_B and SCD, so it captures and shifts the same value, and it is in no
chain. Buffers and inverters between the flop and a group are copied once
for the group, and those of the original left without loads are removed. A
clone's D and SCD pins add sinks to the flops that drive them, so the counts
are taken again until no flop is over the limit.

The SCE pins of the clones get a tree of their own, built as the ``scan_en``
tree in groups of eight and fed from that tree's root net, because its leaf
nets already hold eight pins. The scan check accepts a flop outside the
chains only under a clone's name, and only when every input comes from the
same source as its flop's. The repairs clone no gates
(``SKIP_GATE_CLONING``), as a gate cloned behind a flop adds to its sinks.

.. table:: Flop cloning (run R43)

   ==========================================  ===============
   Figure                                      Value
   ==========================================  ===============
   Flops cloned                                449
   Clones                                      1,765
   Buffers and inverters copied                20,731
   Buffers and inverters left idle, removed    1,674
   Largest sink count before, after            7,761, 22
   ==========================================  ===============

The repairs of placement, clock tree and global routes rebuild cones of
logic behind late flops after this step, which took eleven lane flops of
run R40 to 25 to 33 sinks at the global routes. A second pass on the global
routes clones any flop over 22 again (``flow/groute_sinks.tcl``, section
10), and a sink ECO on the routed database follows the routed repair
(``flow/route_sinks.tcl``) and clones any flop still over 24.

6.2 Reset tree
--------------

The synchronized reset of ``clk`` leaves the bypass multiplexer of
``u_rst_sync_clk`` for about 2,100 reset pins, clones included. The
repairs strung it out as chains of up to 25 buffers and inverters, and its
recovery checks then missed by up to 0.91 ns at sign-off (runs R20 and
R21). After cloning, ``flow/reset_tree.tcl`` removes the buffers and
inverters behind the multiplexer and builds a tree by location in groups of
eight, as the ``scan_en`` tree is built, with ``buf_4`` cells on its two
lower levels, which are kept from the repairs, and ``buf_8`` and ``buf_16``
above. Pins behind an odd number of inverters would take a tree of their
own behind one inverter. On run R22 the tree has four levels.

7 Floorplan check
=================

``scripts/floorplan_check.py`` holds the placed DEF, the region record and the
flow settings to the targets below. It prints every figure with its limit
and exits with 1 on any miss, or when it cannot read what it needs.

.. table:: Floorplan checks

   ==============================  =============================================================
   Check                           Target
   ==============================  =============================================================
   Outline                         DIE_AREA as set; 2.5:1 within 1%, long side north
   Utilization                     cells (no fill or taps) and macros at most 66% of the core
   Macros                          orientation and place as in section 5.1; no overlap
   Keep-outs                       no cell within 20 um of a macro; only capture registers and
                                   tie cells between facing calibration SRAMs
   Pins                            every pin on its edge and in its window; none south
   Layers                          signals on Metal2 to Metal5; supply pins on TopMetal1;
                                   grid on Metal1, Metal5 and TopMetal1 only, Metal5
                                   horizontal, TopMetal1 vertical; every SRAM Metal4
                                   supply pin under a Metal5 strap of its net
   Regions                         cell density at most 70% in every region box, less the
                                   keep-outs; at most the blockage's own in each multiplier band
   Blockages                       each recorded density equal to ``STX_MULT_DENSITY``
   ==============================  =============================================================

The density of a multiplier band is compared with the setting unrounded, and
is printed to two decimals.

8 Timing and stage balance
==========================

``make timing`` reads the placed DEF in OpenSTA with both corners, the SDC in
mode ``func`` (``scan_en`` and ``test_mode`` held low) and wires estimated
from the placement, with ideal clocks. It reports the worst and total
negative slack of every path group, setup at the slow corner and hold at
both, in ``build/flow/func_timing.rpt``. The flow's own report
(``3_timing.rpt``) is written while ``scan_en`` is still held low, so its
setup figures agree with it.

``make stage-balance`` (``scripts/stage_balance.tcl``) holds the fit loop to
requirement 10. It takes the worst register-to-register setup path into
every register of the lanes whose name, or the name of an instance above it
in the lane, starts with a stage prefix ``s01_`` to ``s28_``. The dividers'
state registers therefore count for stages 9 and 20. Each stage's longest
path must lie within 1.5 ns of the longest of all stages. ``STAGE_LIMIT``
sets another limit in ns. The report is ``build/flow/stage_balance.rpt``,
and the exit status is 1 on any miss or when no stage register is found.

9 Clock tree
============

9.1 Trees
---------

Both clocks get a tree from the tree builder, with at most eight sinks on a
leaf net, as the kit's fanout limit of 8 also binds clock nets, and a skew
bound of 0.1 ns. Unbounded, the builder spread the registers of ``clk`` over
650 ps to gain setup on some paths, and lost 0.3 ns on the lane paths from
stage 6 to stage 7. No buffer distance is set, because 160 um made the tree
of ``clk`` 1.7 ns deeper. A clock whose port drives registers straight,
which the builder can leave behind for a few registers, gets a buffer at its
root.

``clk`` has about 25,600 sinks and a tree of some 4,900 buffers and 15
levels. ``axi_clk`` has 167 registers and a tree of three levels, 2 ns
shorter. Because paths between the two clocks are timed, ``axi_clk`` is
delayed at its root by a chain of buffers until the mean arrival at its
registers lies within 0.05 ns of that of ``clk`` (``STX_TREE_MATCH``). The
first buffer of the chain is a strong one, so that the slow delay cells do not
drive the tree.

9.2 SRAM clocks
---------------

Each SRAM's clock pins are taken off their leaf after the tree is built and
driven by a buffer of their own, which is fed from a net higher up the
tree. The net is the first one, going up, whose arrival puts the pins 0.3
to 0.5 ns (``STX_SRAM_LEAD``) ahead of the mean arrival at the registers
that exchange data with the SRAM. These are the registers that take its
read data and those whose outputs reach its inputs through logic. Nets that
already drive eight pins are passed over, and where the lead then exceeds
0.42 ns, ``buf_8`` delay buffers go between the tap and the pins. The last
of them drives the wire into a calibration SRAM's closed channel, where a
``buf_2`` gave the clock pin 0.85 ns of slew and the SRAM a hold time of
1.23 ns (run R22). The taps aim at the
middle of the window, because the open timer reads them up to 0.1 ns
further ahead than the layout tool does. The leads are
trimmed once more after legalization, which moves the taps out of the halos
and channels. The taps and the chains are kept from later repairs.

The leaf buffers of the calibration capture registers, and the last buffer
of each calibration SRAM's tap, are moved into the calibration channels by
query (``flow/channel_clock.tcl``): every clock buffer whose loads all lie
in a channel region (``cal_*``) joins that region, the channel's blockage
turns soft for one legalization, and the buffers are made firm. A leaf with
loads on both sides first gets a twin on the same parent net for its loads
outside. Without this step the legalizer put those buffers south of the
lower SRAM, and the clock pins in the channels had up to 353.7 ps of slew
at the typical corner (run R24, 100.7 ps in R30).

The taps are set on the placement's estimates, which the routed wires move
by up to 0.12 ns either way, so the leads and the gap between the trees are
set again on the routed database (``flow/clock_eco.tcl``, section 10).

9.3 Repair
----------

Port budgets count from the mean clock arrival at the registers, so the SDC
is read again once the trees stand, with ``clock_tree_built`` set. Setup
and hold are then repaired at the slow and fast corners, with ``scan_en``
free, so that the shift paths are repaired for hold too. Hold is repaired to
a margin of 0.05 ns on top of the constraints' 0.05 ns of hold uncertainty.
At 0.1 ns the repairs put 8,150 hold cells (98,700 um2) into run R36, and at
0.05 ns 4,675 into run R38, whose worst hold end at sign-off is a template
SRAM's data input at +0.017 ns: the repairs read hold at the SRAM inputs
some 35 ps better than the sign-off extraction. The repair of this stage
includes the last gasp of setup repair, which the floorplan skips.

9.4 Clock report
----------------

``make clock-report`` (``scripts/clock_report.tcl``) reads the tree's DEF
with both corners and the SDC in mode ``func``. A routed DEF is extracted
by the platform's rules with vias at the LEF's resistance, its capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one as the kit's
rule sets spread, and handed to the timer by SPEF, since the timer does not
read an extraction left in the database. On run R17 this reads the trees
as OpenSTA does on the sign-off extraction.
On a placed one the clock nets are priced as Metal4, where their trunks
run, because the platform's own clock wire value put the 3.8 mm trunks of
``clk`` 0.75 ns later than the layout tool's estimate by routing layer. It
reports, at the slow corner, the insertion delay of each tree at its
registers, the cells and widest net of each tree, the length of its trunk
(the nets above the leaves and clock gates, routed length on a routed DEF),
the SRAM clock leads and the timer's skew, and exits with 1 on any of the misses below. ``CLOCK_DEF``
names another DEF, and ``CLOCK_MATCH`` and ``SRAM_LEAD`` (in ns) set other
limits.

.. table:: Clock checks

   ==============================  ========================================================
   Check                           Limit
   ==============================  ========================================================
   Tree                            every clock has at least one tree cell
   Fanout                          at most 8 pins on every net of a tree
   Insertion delay                 mean arrivals of ``clk`` and ``axi_clk`` within 0.150 ns
   SRAM clock lead                 0.300 to 0.500 ns on every SRAM clock pin
   ==============================  ========================================================

10 Routing
==========

Signals route on Metal2 to Metal5. The capacity of each layer is reduced for
global routing by 30% on Metal2, 10% on Metal3 and 5% on Metal4 and Metal5
(65%, 45%, 15% and 15% up to run R26). Against the old cuts the global
route of run R27 counted 38,290 tracks of overflow although every crowded
gcell edge had free tracks, and it detoured the middle select's outputs
round the strip over the queue stack; the new cuts leave 1,330 tracks of
overflow and no edge short of free tracks. These are
set ahead of global routing (``flow/route_layers.tcl``), not in the
floorplan, where placement would read them too. Every net of the clock
trees gets a bound on its routed length, 15% and 20 um over the rectilinear
spanning tree of its pins, and such nets are routed first and give way last
(``flow/clock_routes.tcl``); the nets above the leaves keep to Metal4 and
Metal5. In run R25 a level-1 net of ``clk`` had routed 500 um longer than
in R24 and put the trees 0.294 ns apart. Global routing inserts
antenna diodes, and its timing after the repair below is reported in
``5_timing.rpt``.

The flow's own repair on the global routes is off
(``SKIP_INCREMENTAL_REPAIR``), as its hold repair put 4,426 delay cells on
the wires in run R14, one of them driving 0.63 pF into a calibration SRAM.
``flow/groute_post.tcl`` repairs slew, load and setup there instead, with
``scan_en`` held low, no gate cloning and a setup margin of 0.05 ns, and
routes the moved and new cells again. Hold waits for the routed repair.
The drain select wires round the queue stack are longer than their placed
trees, and this repair took the worst end of run R19 from -2.44 to
-0.77 ns. The ``scan_en`` tree, whose leaves were grouped on the global
placement, is released to the slew repair here, since one leaf of run R21
reached clock gates 1.6 mm away.

After that repair, ``flow/groute_sinks.tcl`` counts every flop's sinks as
the cloning step does and clones each flop over 22 into halves, in rounds
until none is over, with the procedures of the cloning step. A clone's SCE
takes the nearest ``scan_en`` leaf with room under the fanout limit of 8,
and its reset the nearest leaf of its tree with room within 100 um. Every
leaf of the reset trees holds 8 loads, so a clone's reset mostly takes a new
branch of the tree from the first level above with room, one copy of the
tree's buffer a level (``flow/sinks_procs.tcl``): in run R41 the only leaves
with room stood up to 650 um away and the clones missed recovery by 0.79
ns. A clone's clock takes the nearest clock leaf with room, and where that
leaf's driver stands over 100 um away the driver becomes a ``buf_16``: in
run R43 clones on far clock leaves had clock slews of 245 ps against 150,
and in run R44 new clock branches loaded the levels above and cost 0.2 ns
of setup. The clones' paths are then repaired for setup without rebuilding
logic, which would add sinks again, and routed.

A clock "leaf" for this rule is any net that the tree builder named as one
(``clknet_leaf_*``), and some of those nets also drive tree buffers and
clock gates: in R45, 18 of the 24 clones made on the global routes hung on
such nets, above the leaves of the register tree, clocked 0.38 to 1.28 ns
ahead of the registers' mean at the slow corner
(``runs/evidence/r45_early_registers.txt``); in R46 two clones do, 0.68
and 0.66 ns ahead (``make early-registers``,
``runs/evidence/r46_measures.txt``). Sign-off
times them as they stand and passes; a rule that took only nets driving
flops alone was not tried, since it makes a new layout.

Fill cells are placed ahead of detailed routing (``flow/route_fill.tcl``),
as they then come out clean. They are fill cells alone, because decap cells
break rule M1.b next to some cells. The detailed router's rounds end at 24:
in run R17 its markers stayed between 270 and 350 from round 10 to round 20,
all at the queue stack's north-west corner, and the rounds that follow each
antenna repair cleared most of what was left. Detailed routing repairs
antennas in up to five rounds.

Once detailed routing is done and the fill cells are taken out, the clock
ECO (``flow/clock_eco.tcl``) extracts the clock nets, scales their
capacitance by 1.12 as the slow corner's sign-off extraction does, and reads
each SRAM's lead and the gap between the trees. A tap whose lead is under
0.33 ns loses a delay buffer where that brings the lead nearer 0.40 ns and
keeps it under 0.49 ns, a tap over 0.47 ns gains one, and a tree more than
0.08 ns early gains a ``buf_8`` at its root. Only the new cells move, and the
touched nets are routed again. In run R30 it took two delay buffers out and
added one root buffer to ``axi_clk``, which brought the leads to 0.310 to
0.424 ns and the gap to 0.055 ns.

Setup and hold are then repaired on the routed database with extracted
wires (``flow/route_eco.tcl``): the layout
tool's routed repair (``tools/eco.tcl``) resizes and buffers in rounds that
it routes and extracts again, and undoes a round that makes timing worse,
with a hold margin of 0.05 ns and a setup margin of 0.2 ns, in up to ten
rounds. A round is kept for any gain, and a narrow miss at the end gets its
late nets shortened, since in R34 the third round was undone for too little
gain with 17 ends still missing setup. The sign-off extraction scales the rules' wire capacitance by 1.12
at the slow corner, and the repair's fill share of 0.012 puts the same 12%
on the wires near its target. The databases before and after it are kept,
and its timing, on the extracted wires without that scaling, is reported in
``5_eco_timing.rpt``. Every net that shares its name with a cell then takes
the suffix ``_net``, because a netlist in which a wire and an instance have
one name can't be read by the sign-off command's synthesis. The cloning step
names each clone's and copy's net after its cell (6,464 nets in run R24),
and the SRAM ties have had nets of their own name since run R19. The fill step, the
final report and the GDS merged with the SRAMs' GDS follow.

Between the repair and the renaming, ``flow/route_sinks.tcl`` counts every
flop's sinks as the cloning step does and gives each flop over 24 one
clone, beside the flop, which takes the half of its sinks farther from it,
with copies of the buffers and inverters on the way. The clone's SCE,
clock and reset take the nearest leaf of their trees with room under the
fanout limit of 8, a tied input a tie cell of its own where the tie net is
full. Every other cell and net is marked dont_touch, slew and fanout are
repaired on the new nets, and the layout tool places and routes the edit
and repairs the new cells' timing without rebuilding logic
(``tools/route_edits.tcl``). On run R36's routed database it cloned the
three flops over the limit in one pass; run R40 had eleven, and setup fell
by 0.28 ns with its edits, which the step on the global routes now spares.
Runs R38, R39, R42 and R43 had none.

Last, ``flow/route_last.tcl`` applies edits by name that the sign-off
extraction asked for on the layout of the release, each given with the
master that the layout has and the new one, and the layout tool places and
routes them alone. In run R46 it upsizes a repair inverter to ``inv_4``
and a ``nand2_1`` to ``nand2_2`` on the path from ``u_ingress.port_cell[2]``
to ``u_ingress.win_offset[11]``: the inverter drove 271 fF at a slew of
0.85 ns into the NAND, which took 1.18 ns, and the end missed setup by
35.6 ps at sign-off before the edits; after them the worst setup end is +0.076 ns. A
cell that is missing or has another master is reported and left.

``scripts/congestion_map.py`` draws the overflow of the global routes from
the congestion report over the die and the SRAMs, from yellow at one track
short to red at twenty or more.

11 Functional ECO
=================

A functional change after the RTL freeze is made as an ECO on the routed
database of the frozen release, so that the frozen RTL and flow still
rebuild that release. ECO 1 made release 1.1. Its make include is kept in
``eco/eco1.mk``, outside the build, and the targets below run at the commit
tagged release-1.1 (37459eb), where it was ``mk/eco1.mk``. There ECO 1 is
built by ``make eco1-route`` in ``build/eco1`` in the stages below. Each stage runs again only when its
inputs change, as the flow's stages do, and a stage that fails stops the
build.

.. table:: Stages of ECO 1

   ===============  ==========================================================================
   Stage            Does
   ===============  ==========================================================================
   ``eco1-src``     copies ``rtl/`` and ``tb/`` and applies ``eco/eco1_rtl.patch`` and
                    ``eco/eco1_tb.patch``, each of which must apply with no fuzz and no
                    offset, and writes the design description of the copy
   ``eco1-synth``   synthesizes the patched RTL with the frozen synthesis script and
                    constraints
   ``eco1-cones``   compares the cones of the front end's registers and outputs in the
                    frozen and patched netlists (``scripts/eco_cones.py``), and writes the
                    changed cones and the composed netlist (R30's synthesis with the edits)
   ``eco1-route``   edits a copy of R30's final database (``flow/eco1.tcl``), then runs the
                    flow's finish and GDS steps
   ===============  ==========================================================================

The cones are compared by their structure from registers, macros, kept
cells, ties and input ports, which both netlists name alike. Only the
registers of the changed units are compared, because synthesis draws the
other units anew: the lanes of the patched synthesis differ from R30's
cell by cell although their RTL is the same. That the other units are
unchanged rests on the proof of the routed netlist against the composed
netlist and on the sign-off command's rtl check against the patched RTL.

``flow/eco1.tcl`` locks every cell of R30 but the fill cells, creates the
cells of the changed cones (``eco1_cell_*``) and the new registers with
their scan twins, connects them to the nets that R30 already has, rewires
the D pins of the changed registers and the inputs of the changed outputs'
port buffers, and removes every cell that then drives nothing. A new
register takes its reset and scan_en nets from a register of the same
clock and reset, the nearest leaf of its clock tree that drives fewer than
eight sinks, and a place in that register's scan chain. The layout tool then
places the new cells into the sites of fill cells, routes the changed nets
incrementally and repairs hold and setup with every other cell and net held
from change (``tools/eco1_route.tcl``). The fill cells are placed again, and
the finish and GDS steps of the flow follow, on eight threads as in the flow.

The sign-off configuration of the ECO (``signoff/stx_top_eco1.toml``)
compares the final layout with R30's in its ``[frozen]`` table and bounds
the ECO's size by goals set from the patch before the run.
