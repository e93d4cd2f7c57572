.. ============================================================================
.. release.rst  Omegna-STX releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0
.. ============================================================================

==========================
Omegna-STX releases
==========================

Release 1.5
===========

1 Release
---------

Release 1.5 of ``stx_top`` is the routed layout R46, made by the whole flow
from new RTL on the same locked outline, pins, supplies and scan ports. The
AXI front end now opens its readies after a reset only once the ``clk``
domain sees it busy (``busy_seen``), so ``stx_regs`` is never reset while
the port is open or a request is with it, whatever the phase of a ``rst_n``
fall after an ``axi_rst_n`` reset (Omegna-STX specification, sections 5.2,
5.4 and 10.7; design review, finding H1). The readies rise on the seventh
``axi_clk`` edge after ``axi_rst_n`` instead of the fourth. ``hold`` clears
after four requested edges of the register reset instead of three, which
leaves the readies after ``rst_n`` as they were. The reset test sweeps
``rst_n`` falls around the reopening after ``axi_rst_n`` and checks that
``stx_regs`` is reset only with the port closed and no request with it; it
fails on the RTL of release 1.4 and passes on this one, with two and with
five lanes.

The flow is release 1.4's, with two named edits on the routed database for
the one setup end that the sign-off extraction found short
(``flow/route_last.tcl``), and the configuration's ``[[retimed]]`` entries
written for this layout. The run record is ``runs/r46_reopen_reset.rst``.

2 Sign-off
----------

The sign-off command's whole run (version 1.6d) on R46, made by ``make
signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit d03ea58
with the lock beside it, ended ``SIGNOFF PASS stx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
(``runs/evidence/r46_signoff_whole.txt``), and wrote the rows ``stx_top``
of ``runs/signoff.csv``. A first whole run had failed the rtl check alone:
with the clones of the lanes' slot scheduler listed under ``[[retimed]]``,
the check found no partner for the rest of that scheduler, which the
configuration now lists in both lanes; its registers are proved by the
equivalence checker. The project's own checks of R46, run by the same
target, pass with no listed miss; the floorplan check of ``make flow``
misses on the lane regions (below). The figures of R46 against R45 are
listed below.

.. table:: Main figures of R46 against R45

   ==============================  ==========================  ==========================
   Figure                          R45 (release 1.4)           R46 (release 1.5)
   ==============================  ==========================  ==========================
   Setup slack, func, slow         +0.027 ns                   +0.076 ns
   Hold slack, fast                +0.043 ns                   +0.059 ns
   Synthesized cells               131,759                     136,209
   Placed cells without fill       168,893 (3,099,295 um2)     168,492 (3,103,466 um2)
   Utilization without fill        65.1%                       65.2%
   Largest sink count              22                          22
   Densest placement region        67.7%                       70.3%
   Global route overflow           623 tracks                  524 tracks
   Power on the workload           144.18 mW                   147.60 mW
   Static drop                     1.19 mV (0.10%)             1.08 mV (0.09%)
   Gap between the clock trees     0.015 ns                    0.021 ns
   Earliest ``clk`` register       1.3 ns ahead of the mean    0.68 ns ahead of the mean
   ``axi_clk`` late, early         0.101, 0.148 ns             0.125, 0.134 ns
   ==============================  ==========================  ==========================

The setup margin of 76 ps rests on two cells that the routed database's
named edits upsize; without them the sign-off extraction missed one end by
35.6 ps, where the layout tool's own routed timing had read the worst end
68 ps short of its margin. A rebuild on another machine must be judged by
its own sign-off run.

3 Open items
------------

The items below are open in release 1.5, each in ``signoff/pending`` or
the README with its figures and cause.

- Both lane regions of the placement are at 70.3% cell density, against
  the architecture's 70% (``region_density``): the synthesis of the new RTL
  gives the lanes about 4,000 more cells than release 1.4's from the same
  lane RTL, and the flow's placement settings were left as they were.
- The timing-annotated reset runs of R46 report timing checks during
  resets (``sdf_resets``): the reset test passes its checks at both corners
  and the sweep misses 0 of 536 cases at both corners, but both report
  setup and recovery checks (725 and 680 at the slow corner, 119 and 27 at
  the fast one), every one while a reset pin was low or within 14.1 ns
  after ``rst_n`` rose, none with both pins high and settled.
- The sign-off command's crossing check can't see the synchronizer of the
  core's ready state (``tool:`` row, tried again with version 1.6d on R46);
  ``make sync-check`` stands in.
- The global route counts 524 tracks over the cut capacities, with 0
  router markers.
- The placed database of R46 has 2 flop outputs over 24 sinks (26 and 25),
  which the global-route step clones; the routed netlist's largest count is
  22. ``make sinks-placed`` passes only as the listed miss
  ``sinks_placed``.
- ``make views-check`` fails on R46's views at the slow corner: the models
  give ``s_axi_awvalid`` and ``s_axi_wvalid`` a hold requirement 32.5 and
  32.8 ps smaller than flat routed timing (limit 20 ps); the cause was not
  found.

4 Not run
---------

- The release bars (``signoff run --release``), which an open item fails.
- The kit's extra DRC rule sets on R46's GDS.

5 Views
-------

``make views`` built the hand-off views of release 1.5 from R46's routed
database, each timing model in a session of its own, and the GDS check and
the SDC read-back of both modes passed. The comparison of the timing models
with flat routed timing (``make views-check``) fails at the slow corner on
``s_axi_awvalid`` (32.5 ps) and ``s_axi_wvalid`` (32.8 ps), against 20 ps,
as R45's failed on ``s_axi_awvalid`` and ``s_axi_arvalid``
(``runs/evidence/r46_views_check.txt``).

6 Changes from release 1.4
--------------------------

For the integrator, release 1.5 keeps the outline, pins, pin order,
supplies and scan ports of release 1.4. The changes that an integrator sees
are listed below.

.. table:: Changes from release 1.4 for the integrator

   ========================================  ==========================================================
   Item                                      Release 1.5 (R46)
   ========================================  ==========================================================
   ``axi_rst_n`` rises to the AXI readies    7 ``axi_clk`` edges (release 1.4: 4)
   high
   ``rst_n`` falling after an ``axi_rst_n``  supported at any time: ``stx_regs`` is reset only once the
   reset                                     readies have closed and no request is with it, and every
                                             access is answered as specification 5.4 gives (release
                                             1.4: a fall as the readies reopened could reset
                                             ``stx_regs`` with the port open)
   Layout                                    a new layout, R46; its timing figures, scan chain file and
                                             the allowed clock offset are new, and the views replace
                                             those of release 1.4
   ========================================  ==========================================================


Release 1.4
===========

1 Release
---------

Release 1.4 of ``stx_top`` is the routed layout R45, made by the whole flow
from new RTL on the same locked outline, pins, supplies and scan ports. The
AXI front end now keeps a transfer that it holds when its readies fall for a
``clk`` reset and issues it once the reset has ended, where release 1.3
answered it SLVERR. An access offered in the first ``axi_clk`` cycle after
a one-period ``rst_n`` pulse that ends before A1 is taken at A2, while the
readies are still open, and is now served normally (Omegna-STX
specification, sections 5.2 and 5.4). The reset test has a case for it that
fails on the RTL of release 1.3 and passes on this one.

The new RTL moved every cell of the layout, and the flow needed three
changes to close it: flops that the repairs take over 22 sinks are cloned
again on the global routes, a clone's reset takes a new branch of its tree
and a far clock leaf a stronger driver, and one buffer that the sign-off
extraction found short is upsized by name on the routed database. The run
record is ``runs/r40_held_transfers.rst``.

2 Sign-off
----------

The sign-off command's whole run (version 1.6d) on R45, made by ``make
signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 4d01ff5
with the lock beside it, ended ``SIGNOFF PASS stx_top: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``
(``runs/evidence/r45_signoff_whole.txt``), and wrote the rows ``stx_top``
of ``runs/signoff.csv``. The project's own checks of R45, run by the same
target, pass with no listed miss. Two checks of the testbench were changed
after that run, for the timed reset runs alone, and ``make
signoff-function`` passed the bench, mutant and coverage checks again on
it. The figures of R45 against R38 are listed below.

.. table:: Main figures of R45 against R38

   ==============================  ==========================  ==========================
   Figure                          R38 (release 1.3)           R45 (release 1.4)
   ==============================  ==========================  ==========================
   Setup slack, func, slow         +0.200 ns                   +0.027 ns
   Hold slack, fast                +0.017 ns                   +0.043 ns
   Placed cells without fill       167,893 (3,110,936 um2)     168,893 (3,099,295 um2)
   Utilization without fill        65.3%                       65.1%
   Largest sink count              24                          22
   Densest placement region        68.8%                       67.7%
   Global route overflow           626 tracks                  623 tracks
   Power on the workload           145.35 mW                   144.18 mW
   Static drop                     1.56 mV (0.13%)             1.19 mV (0.10%)
   Gap between the clock trees     0.031 ns                    0.015 ns
   ``axi_clk`` late, early         0.088, 0.159 ns             0.101, 0.148 ns
   ==============================  ==========================  ==========================

The setup margin is small, 27 ps at the slow corner on the
constant-fraction unit's peak registers, and the layout tool's own routed
timing read R45 48 ps short of its target, so a rebuild on another machine
must be judged by its own sign-off run.

3 Open items
------------

The items below are open in release 1.4, each in ``signoff/pending`` or
the README with its figures and cause.

- After an ``axi_rst_n`` reset the readies reopen one ``axi_clk`` edge
  before the front end reports itself busy to the ``clk`` domain, so a
  ``rst_n`` fall around that edge can reset ``stx_regs`` with the port open
  (design review, finding H1). The fault is older than this release and
  was left, as the release mends only the held transfers; release 1.5
  mends it.
- The timing-annotated reset runs of R45 report timing checks during
  resets (``sdf_resets``): the reset test passes its checks at both corners and the sweep misses 0 of 536 cases at the slow corner, but both report setup and recovery checks (451 and 706 at the slow corner), every one while a reset pin was low or within 14.1 ns after ``rst_n`` rose, none with both pins high and settled.
- The timing-annotated reset sweep misses 2 of 536 cases at the fast corner: a read and a write cut by ``rst_n`` 0.5 ns after the port edge are refused whole, and the sweep excuses that only within the earliest clock arrival of any register (496 ps). R45's earliest ``clk`` register, 1.3 ns ahead of its tree's mean (a flop clone hung on a clock net above the register tree's leaves), is taken to set that bound below the front end's arrival; this was not checked on the netlist.
- The sign-off command's crossing check can't see the synchronizer of the
  core's ready state (``tool:`` row, tried again with version 1.6d on R45);
  ``make sync-check`` stands in.
- The global route counts 623 tracks over the cut capacities, with 0
  router markers.
- The placed database of R45 has 3 flop outputs over 24 sinks (28, 28 and
  25), which the global-route step clones; the routed netlist's largest
  count is 22. ``make sinks-placed`` passes only as the listed miss
  ``sinks_placed``.
- ``make views-check`` fails on R45's views at the slow corner: the models give
  ``s_axi_awvalid`` and ``s_axi_arvalid`` a hold requirement 31.6 and 29.4
  ps smaller than flat routed timing (limit 20 ps); the cause was not found.

4 Not run
---------

- The release bars (``signoff run --release``), which an open item fails.
- The kit's extra DRC rule sets on R45's GDS.

5 Views
-------

``make views`` built the hand-off views of release 1.4 from R45's routed database, each timing model in a session of its own, and the GDS check and the SDC read-back of both modes passed. The comparison of the timing models with flat routed timing (``make
views-check``) fails at the slow corner on ``s_axi_awvalid`` (31.6 ps) and
``s_axi_arvalid`` (29.4 ps), against 20 ps, as R38's failed on the first.

6 Changes from release 1.3
--------------------------

For the integrator, release 1.4 keeps the outline, pins, pin order,
supplies and scan ports of release 1.3. The changes that an integrator sees
are listed below.

.. table:: Changes from release 1.3 for the integrator

   ========================================  ==========================================================
   Item                                      Release 1.4 (R45)
   ========================================  ==========================================================
   AXI transfer held when ``rst_n`` falls    kept through the reset and served after it, where release
                                             1.3 answered SLVERR; a request issued at A1 or A2 is
                                             still refused
   Access in the first cycle after a         served normally after any allowed pulse, also one that
   ``rst_n`` pulse                           ends before A1
   Ready of a channel holding a transfer     rises at the edge that issues it, one edge after the
   after ``rst_n``                           others for a single held transfer
   Layout                                    a new layout, R45; its timing figures, scan chain file and
                                             the allowed clock offset are new, and the views replace
                                             those of release 1.3
   ========================================  ==========================================================


Release 1.3
===========

1 Release
---------

Release 1.3 of ``stx_top`` is the routed layout R38, made by the whole flow
from the RTL of release 1.2, which it leaves unchanged, on the same locked
outline, pins, supplies and scan ports. It meets the three layout targets
that release 1.2 left open: utilization is 65.3% without fill (67.2% in
R35), no flop drives more than 24 sinks after repair (26 in R35), and no
placement region is over 70% (the lane regions at 68.8% and 68.4%, 70.9% in
R35). The flow sizes the ``scan_en`` tree's leaves by their legs, repairs
hold to 0.05 ns over the constraints' uncertainty in place of 0.1 ns,
clones flops over 22 sinks in groups of 18 (16 for the broadcast selects),
sizes the multiplier bands for a fill of 0.78, and clones on the routed
database any flop that the routed repair takes over 24 sinks. R38 was
rebuilt from the committed files with the same DEF, byte for byte. The run
record is ``runs/r37_area_and_sinks.rst``.

2 Sign-off
----------

The sign-off command's whole run (version 1.6d) on R38, made by ``make
signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 384a3d8
with the lock beside it, ended ``SIGNOFF PASS stx_top: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``
(``runs/evidence/r38_signoff_whole.txt``), and wrote the rows ``stx_top``
of ``runs/signoff.csv``. The project's own checks of R38, run by the same
target, pass with no listed miss. The figures of R38 against R35 are listed
below.

.. table:: Main figures of R38 against R35

   ==============================  ==========================  ==========================
   Figure                          R35 (release 1.2)           R38 (release 1.3)
   ==============================  ==========================  ==========================
   Setup slack, func, slow         +0.095 ns                   +0.200 ns
   Hold slack, fast                +0.093 ns                   +0.017 ns
   Placed cells without fill       174,406 (3,216,507 um2)     167,893 (3,110,936 um2)
   Utilization without fill        67.2%                       65.3%
   Largest sink count              26                          24
   Densest placement region        70.9%                       68.8%
   Flop clones                     1,976                       1,767
   Global route overflow           882 tracks                  626 tracks
   Power on the workload           149.45 mW                   145.35 mW
   Static drop                     1.32 mV (0.11%)             1.56 mV (0.13%)
   Gap between the clock trees     0.009 ns                    0.031 ns
   ``axi_clk`` late, early         0.101, 0.178 ns             0.088, 0.159 ns
   ==============================  ==========================  ==========================

The hold slack is smaller because the hold repair keeps a smaller margin.
Its worst ends are the template SRAMs' data inputs at the fast corner, which
the repairs read some 35 ps better than the sign-off extraction. A run with
more margin at the SRAM clock pins alone (R39) gave hold +0.068 ns but setup
+0.015 ns, and was not taken.

3 Open items
------------

The items below are open in release 1.3, each in ``signoff/pending`` or
the README with its figures and cause.

- The timing-annotated runs of R38 report timing checks during resets. The
  workload passes at both corners with none, and the reset test passes its
  checks and the reset sweep misses 0 of 536 cases at both corners, but the
  reset test and the sweep report setup and recovery checks (409 and 678 at
  the slow corner, 106 and 21 at the fast one), every one while a reset pin
  was low or within 12.5 ns after ``rst_n`` rose, none with both pins high
  and settled (``sdf_resets``).
- The sign-off command's crossing check can't see the synchronizer of the
  core's ready state (``tool:`` row, tried again with version 1.6d); ``make
  sync-check`` stands in.
- The global route counts 626 tracks over the cut capacities, with 0 router
  markers.
- The routed sink ECO made no edit in R38, as no flop was over the limit.
  It was tried on R36's routed database, not in a sign-off run.
- ``make views-check`` fails on ``s_axi_awvalid``, whose hold in the timing
  models is 13.4 to 28.4 ps smaller than in flat routed timing (limit 20
  ps); the cause was not found. Paths from the chip into that pin should be
  timed for hold on the netlist with its SPEF (integration notes, section 9).

4 Not run
---------

- The release bars (``signoff run --release``), which an open item fails.
- The kit's extra DRC rule sets on R38's GDS.

5 Views
-------

``make views`` built the hand-off views of release 1.3 from R38's routed
database, and ``make views-check`` read them back
(``runs/evidence/r38_views_check.txt``). The LEF's size and 350 of 350 pins
equal the routed DEF's with TopMetal2 free, the GDS holds the SRAMs' layers
as the kit's, the SDC of both modes reads back with every port delay within
0.1 ps of the committed constraints, and each timing model was written in a
session of its own. The check fails on one port: with the inputs undriven,
the models give ``s_axi_awvalid`` a hold requirement 28.4 ps (slow), 17.8
ps (typical) and 13.4 ps (fast) smaller than flat routed timing, against a
limit of 20 ps, so they are optimistic there. Every other sampled port is
within 6.2 ps. With a strong driver on the inputs, ``smp_first`` and
``smp_tag[15]`` differ by up to 134.6 ps at the slow corner, as in
releases 1.0 and 1.2.

6 Changes from release 1.2
--------------------------

For the integrator, release 1.3 keeps the RTL, outline, pins, pin order,
supplies, scan ports and behaviour of release 1.2. The layout, its timing
figures, its scan chain file and the allowed offset between the clocks
(integration notes, section 3) are new, and the integrator must take the
views and chain file of this release.

Release 1.2
===========

1 Release
---------

Release 1.2 of ``stx_top`` is the routed layout R35, made by the whole flow
from this release's RTL on the locked outline of release 1.0, and rebuilt
from the committed files as R36 on a replacement machine with the same
sign-off figures. Its RTL is
that of release 1.1 with three faults mended. A write held beside a stream
of reads goes after one read, where release 1.1 could hold it unanswered
for ever. A ``clk`` reset is sequenced so that each port closes before the
logic behind it is reset (Omegna-STX specification, sections 5.2 and 5.4),
where release 1.1 accepted AXI transfers at A1 and A2 into registers
already in reset. The constant-fraction unit passes a pulse every 8 cycles,
so five lanes give a strip hit every 19.19 cycles (limit 19.2), where
release 1.1 gave 22.3. The integration notes (section 3) give the offset
that the chip may leave between ``clk`` and ``axi_clk`` at each corner. The
run record is ``runs/r33_reset_sequence.rst``, and the plan of the reset
sequence was reviewed before its RTL was merged (design review, section 4).

The ECO stage of release 1.1 is no longer part of the build: its make
include, scripts and patches stay in ``eco/``, ``flow/eco1.tcl``,
``scripts/eco_cones.py`` and ``tools/eco1/``, and run at the commit tagged
release-1.1 (37459eb).

2 Sign-off
----------

The sign-off command's whole run (version 1.6d) on R35, made by ``make
signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 2ca5f85
with the lock beside it, ended ``SIGNOFF PASS stx_top: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``
(``runs/evidence/r35_signoff_whole.txt``), and wrote the rows ``stx_top``
of ``runs/signoff.csv``. The project's own checks of R35, run by the same
target, passed with utilization and sinks per flop as listed misses. Two
earlier whole runs of R35 failed: the first on the top-level bench, which
reached inside the design for the reset test's internal checks, and on the
crossing of ``rst_n`` into ``hold``, and the second, stopped by hand, on
the reset scheme's entry that still named ``rst_n``. The same whole run on
R36, from the files of commit dd9aaba, ended with the same line and
figures, its own checks passing with the same listed misses
(``runs/evidence/r36_signoff_whole.txt``). The figures of R35 against R32
are listed below.

.. table:: Main figures of R35 against R32

   ==============================  ==========================  ==========================
   Figure                          R32 (release 1.1)           R35 (release 1.2)
   ==============================  ==========================  ==========================
   Setup slack, func, slow         +0.026 ns                   +0.095 ns
   Hold slack, fast                +0.092 ns                   +0.093 ns
   Placed cells without fill       166,477 (3,150,354 um2)     174,406 (3,216,507 um2)
   Utilization without fill        66.02%                      67.2%
   Power on the workload           145.41 mW                   149.45 mW
   Static drop                     2.03 mV (0.17%)             1.32 mV (0.11%)
   Gap between the clock trees     0.046 ns                    0.009 ns
   Five-lane hit interval          22.3 cycles                 19.19 cycles
   ==============================  ==========================  ==========================

3 Open items
------------

The items below are open in release 1.2, each in ``signoff/pending`` with
its figures and cause.

- Utilization is 67.2% without fill against 66%.
- Three lane flops drive 25 and 26 sinks after the routed repair, against
  24 (requirement 11).
- The lane regions of the placed layout reach 70.7% and 70.9% density
  against 70%.
- The timing-annotated runs of R36 report timing checks during resets. The
  reset test passes its checks and the reset sweep misses 0 of 536 cases at
  both corners, but both runs report setup and recovery checks (515 and
  1,690 at the slow corner, 116 and 25 at the fast one), every one while a
  reset pin was low or within 13.1 ns after ``rst_n`` rose, none with both
  pins high and settled. The hang of the timed reset test of R35 after a
  one-period ``rst_n`` pulse was the bench's: it changed an AXI input 1 ns
  after the port edge, before the clock had reached the front end
  (verification plan, section 5.4).
- The sign-off command's crossing check can't see the synchronizer of the
  core's ready state (``tool:`` row); ``make sync-check`` stands in. It takes
  the crossing of ``rst_n`` into ``u_core_reset.hold`` on its listed reason
  alone, and the reset test and sweep cover it.
- The global route counts 882 tracks over the cut capacities, with 0 router
  markers.

4 Not run
---------

- The release bars (``signoff run --release``), which an open item fails.
- The kit's extra DRC rule sets on R35's GDS.
- The hand-off views of R35 itself; they were built from R36, its rebuild
  with the same sign-off figures (below).

5 Views
-------

``make views`` built the hand-off views of release 1.2 from R36's routed
database, and ``make views-check`` read them back and passed
(``runs/evidence/r36_views_check.txt``): the LEF's size and 350 of 350 pins
equal to the routed DEF's, TopMetal2 free; the SDC of both modes and the
timing models of three corners, each model written in a session of its own,
read back with no object unmatched; and every sampled port of the models
within 20 ps of flat routed timing with the inputs undriven (largest 0.1 ps
against the sign-off command's port figures). With a strong driver on the
inputs, ``smp_first`` and ``smp_tag[15]`` differ by up to 127.8 ps at the
slow corner (the models' setup larger and hold smaller than flat timing), as
in release 1.0.

6 Changes from release 1.1
--------------------------

For the integrator, release 1.2 keeps the outline, pins, pin order,
supplies and scan ports of release 1.1. The changes that an integrator sees
are listed below.

.. table:: Changes from release 1.1 for the integrator

   ========================================  ==========================================================
   Item                                      Release 1.2 (R35)
   ========================================  ==========================================================
   AXI readies at a ``rst_n`` reset          fall after A2 as before; a transfer taken at A1 or A2 is
                                             answered SLVERR and not executed, and ``stx_regs`` is
                                             reset only once the port is closed and idle
   Sample and result ports at a ``rst_n``    ``smp_ready`` and ``res_valid`` low within 3.5 ns of the
   reset                                     fall (release 1.1: 8.0 ns), and no transfer after that
   AXI outputs at an ``axi_rst_n`` reset     idle within 3.0 ns of the fall (release 1.1: 2.5 ns)
   AXI latency                               three ``axi_clk`` cycles on an idle front end; the answer
                                             wait of release 1.1, three cycles longer, is gone
   Readies after release                     seventh or eighth ``axi_clk`` edge after ``rst_n``, by its
                                             phase (release 1.1: fifth or sixth); fourth after
                                             ``axi_rst_n``
   Power-up                                  both resets low together for at least 8 ``clk`` periods
                                             with both clocks running
   Write beside a read stream                answered after at most one read
   Throughput with five lanes                one strip hit every 19.19 cycles (release 1.1: 22.3)
   Clock offset                              ``axi_clk`` at most 0.101 ns late and 0.178 ns early
                                             against ``clk`` over all corners
   Layout                                    a new layout, R35; the views replace those of release 1.1
   ========================================  ==========================================================

Release 1.1
===========

1 Release
---------

The make targets and scripts named in this section run at the commit
tagged release-1.1 (37459eb).

Release 1.1 of ``stx_top`` is the routed layout R32: release 1.0's R30 with
the functional ECO 1, which mends the reset crossing of the AXI front end
(design review document, finding L32 and section 3). The RTL, testbench and
flow of release 1.0 are unchanged, and ``make`` still builds R30. The ECO's
RTL and testbench changes are the patches ``eco/eco1_rtl.patch`` and
``eco/eco1_tb.patch``, and the ECO is the scripted stage ``make eco1-route``
on R30's routed database (flow document, section 11). It copied 432 cells of
the changed cones and 7 new registers into R30's database, removed the 369
cells of the old cones and 131 repair buffers on them, moved no cell, and
left the ports, pins, pin order and outline as they were. The release was
built in the working checkout on a new machine, and its whole sign-off run
was made in a clean worktree of commit 933bfd5 with the lock beside it. Later commits add the sort of the timed runs' timing checks (``make
eco1-tchk-slow``, ``-fast``) and change documents, run records and the
reasons in ``signoff/pending``; ``make signoff`` from a clean clone of
commit 90c7b68 gave the same verdicts and figures (section 2). The sign-off configuration is
``signoff/stx_top_eco1.toml``, which includes the locked limits of ECO 1.

2 Sign-off
----------

The sign-off command's whole run (version 1.6d) on R32, rebuilt on a new
machine from the committed files, in a clean worktree at commit 933bfd5
with the lock beside it, ended ``SIGNOFF OPEN stx_top_eco1 (not signed
off): 30 passed; open: goals`` (``runs/evidence/r32_signoff_whole.txt``).
Every check passed, among them equiv against the composed netlist, rtl
against the patched RTL, frozen (6 of 6) and the record check (18 of 18
figures within ``runs/signoff.csv``), but for the ECO's own goal on
rerouted nets (1,335 against 1,200), which ``signoff/pending`` lists.
Release 1.1 is therefore not signed off by the sign-off command: it is
released with that item open, and its release bars were not run, since an
open item fails them. The first whole run, at commit 3f12d70 with
``--record``, wrote the rows ``stx_top_eco1`` of ``runs/signoff.csv``
(``runs/evidence/r32_signoff_first.txt``); the run record
``runs/r31_eco1_reset_crossing.rst`` gives the three runs.

``make signoff`` from a clean clone of commit 90c7b68, with the lock beside
it and an empty build folder, rebuilt R30 and R32 to GDS (both routed DEFs
bit for bit equal to the working build's), ran both whole sign-offs and the
own checks of both databases, and exited 0 in 6,176 s. Release 1.0 ended
``SIGNOFF PASS stx_top: 30 passed`` and release 1.1 ``SIGNOFF OPEN
stx_top_eco1 (not signed off): 30 passed; open: goals``, each with the lock
check 2 of 2 and the record check 18 of 18; the own checks of both passed
with utilization as their listed miss
(``runs/evidence/make_signoff_clean_1_1.txt``).

.. table:: Main figures of R32 against R30 (``runs/signoff.csv``)

   ==============================  ==========================  ==========================
   Figure                          R30 (release 1.0)           R32 (release 1.1)
   ==============================  ==========================  ==========================
   Setup slack, func, slow         +0.026 ns                   +0.026 ns
   Hold slack, fast                +0.099 ns                   +0.092 ns
   Clock pin slew, typical         100.7 ps                    100.7 ps
   Placed cells                    166,469 (3,150,116 um2)     166,477 (3,150,354 um2)
   Utilization without fill        66.02%                      66.02%
   Power on the workload           149.44 mW                   145.41 mW
   Static drop                     2.03 mV (0.17%)             2.03 mV (0.17%)
   Coverage                        99.71% lines, 98.54%        99.85% lines, 98.92%
                                   branches                    branches
   Reset sweep with routed delays  15 (slow), 6 (fast) of      0 (slow), 0 (fast) of 536
                                   536 cases missed            cases missed; setup timing
                                                               checks while a reset pin is
                                                               low (2,895 slow, 759 fast)
   ==============================  ==========================  ==========================

3 Views
-------

``make views`` builds the hand-off views of release 1.1 from R32's routed
database into ``build/views``, as for release 1.0, and ``make views-check``
reads them back (``runs/evidence/r32_views.txt``). The GDS has one top cell,
the die's size and the SRAMs equal to the kit's on 27 layers. The LEF has
350 of 350 pins equal to the routed DEF's and TopMetal2 free. The SDC and
the timing models read back with no object unmatched. The models match flat
routed timing within 20 ps at every sampled port but three: with the inputs
undriven at the slow corner, the hold of ``s_axi_awvalid``,
``s_axi_wvalid`` and ``s_axi_arvalid`` differs by 27.6, 21.1 and 29.2 ps,
the model asking for less hold than the flat timing, so
``make views-check`` fails. These inputs feed the front end's take logic,
which the ECO changed. The models of ``smp_first`` and ``smp_tag`` stay
pessimistic with a strong driver, as in release 1.0.

4 Open items
------------

The items below are open in release 1.1. The first five are in
``signoff/pending`` with their figures and causes; the others are listed
here.

- The ECO rerouted 1,335 nets against its own goal of 1,200, which was set
  from the patch before the run and is kept as set. The estimate left out
  the nets of the old cones that the ECO removes. The other size goals hold
  (508 cells added, 500 removed, none moved).
- The AXI readies fall two ``axi_clk`` edges after ``rst_n`` falls, and a
  transfer offered in between is answered SLVERR without reaching the core.
  This reading of the requirement that no port accepts a transfer while the
  logic behind it is in reset awaits the customer's acceptance.
- The sign-off command's crossing check takes ``clk`` and ``axi_clk`` as one
  domain and leaves reset-domain crossings out, so it cannot judge the new
  synchronizer of the core's reset state. ``make eco1-sync-check`` stands in
  and passes on R32 (it fails on R30).
- Utilization is 66.02% without fill, as in release 1.0.
- The timing-annotated reset test and sweeps of R32 pass their benches at
  both corners (0 of 536 sweep cases and 0 of R30's 21 missed), but report
  setup timing checks (slow: 141 and 2,895; fast: 3 and 759), so their make
  targets fail. Every check came while a reset pin was low, at most 7.44 ns
  after it fell. One is on an ``axi_clk`` flop that is not in reset, bit 13
  of ``u_axi.s_axi_rdata``, 2.5 ns after ``rst_n`` fell in two slow-corner
  cases that passed. By the RTL, a value taken there is replaced by 0 inside
  the three-cycle answer wait before any answer shows it; that margin rests
  on the reset trees' difference, which no static measure gave (section 5).
- The timing models of ``s_axi_awvalid``, ``s_axi_wvalid`` and
  ``s_axi_arvalid`` differ from flat routed timing by up to 29.2 ps of hold
  at the slow corner, against the views check's 20 ps (section 3).
- The global route of R30 counts 1,330 tracks over the cut capacities; the
  ECO's incremental route added no overflow.
- Setup is met by 0.026 ns, as in release 1.0.
- The proof of the ECO's layout compares it with the composed netlist
  (R30's synthesis with the same edits), and the equivalence checker proves
  them equal. The equivalence checker did not decide the composed netlist,
  nor the routed one, against the patched RTL; the sign-off command's rtl
  check compares the routed netlist with the patched RTL.

5 Not run
---------

- The release bars (``signoff run --release``), which an open item fails.
- The kit's extra DRC rule sets on R32's GDS.
- A static measure of the reset trees' difference on which the answer wait
  relies (``scripts/reset_timing.tcl``, answer part): gave no figure: on R32 at the slow corner it found
  no timing path from ``rst_n`` through the clear arcs to the inputs of the
  answer registers, and on R30 it was stopped unfinished. The wait's margin
  of about 20 ns rests on the design and on the timing-annotated sweeps.

6 Changes from release 1.0
--------------------------

Release 1.1 changes the AXI front end in four points. In release 1.0 the
readies fell at once with ``u_ready_sync``, and in release 1.1 they fall
with ``core_ready``. Release 1.0 presented an answer at the edge that took
``ack``, and release 1.1 holds it three cycles first, so every read and
write takes three ``axi_clk`` cycles longer than in release 1.0.
``clk_ready`` also waits for ``core_ready`` low, and a cancel waits for an
answer that is being held.

For the integrator, release 1.1 changes nothing of the block's outline,
pins, supplies, scan ports or interfaces, and its views replace those of
release 1.0 one for one. The changes that an integrator sees are listed
below.

.. table:: Changes from release 1.0 for the integrator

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
rests is an open item (section 4).

The reset test of release 1.0 checked that ``res_valid`` is low 3.33 ns
after ``rst_n`` falls. That figure had no basis in the specification, and
the routed netlist of R30 needs 5.70 ns, so release 1.1 drops it, and its
reset test checks the reset figures of the specification instead
(top-level verification, section 5.4). The testbench of release 1.0 fails
on the RTL of release 1.1 with 12 errors, because the readies stay high up
to A2.


Release 1.0
===========

1 Release
---------

Release 1.0 of ``stx_top`` is the routed layout R30, built from commit
fb42b35 by the flow of commit 79a3d74, which later commits leave unchanged,
on the locked outline of 3827.04 x 1530.90 um. The RTL is that of commit
64964be, frozen for the closure. The layout was built from a clean checkout
with an empty home folder, first by the continuous integration's
``.ci/run`` (all stages passed in 49 minutes, and the routed DEF came out
bit for bit equal to that of the working build). In that checkout
``make signoff SIGNOFF_FLAGS=--record`` then built the GDS and ran the
sign-off command's whole run with ``--record`` and the project's own checks
of the routed database. The release bars were a separate run,
``signoff run signoff/stx_top.toml --release``, on the same build, since
the command does not take both options in one run.

2 Sign-off
----------

The sign-off command's whole run (version 1.6d) with ``--record`` on that
build ended ``SIGNOFF PASS stx_top: 28 passed``, in both modes at the slow,
typical and fast corners (``runs/evidence/r30_signoff_whole.txt``). The lock
check had nothing to compare in the clone, which lies outside the project's
tree, and passed in the working checkout. The project's own checks of the
routed database passed in the same build, utilization as a listed miss.

.. table:: Main figures of the sign-off run (``runs/signoff.csv``)

   ==============================  ==========================
   Figure                          R30
   ==============================  ==========================
   Setup slack, func, slow         +0.026 ns
   Hold slack, fast                +0.099 ns
   Clock pin slew, typical         100.7 ps
   Placed cells                    166,469 (3,150,116 um2)
   Utilization without fill        66.02%
   Power on the workload           149.44 mW
   Static drop                     2.03 mV (0.17%)
   Coverage                        99.71% lines, 98.54% branches
   Hit interval x lanes            96
   Die                             3827.04 x 1530.90 um
   ==============================  ==========================

The release run, ``signoff run --release`` on the same build, ended
``SIGNOFF PASS stx_top: 29 passed``: every check of the run of record
passed again, and the record check held its 18 figures within 2% of
``runs/signoff.csv`` (``runs/evidence/r30_signoff_release.txt``). The
release bars leave the kit's extra DRC rule sets out for a block of over
10,000 cells, as the command notes.

3 Views
-------

``make views`` builds the hand-off views into ``build/views`` from the
routed database, and ``make views-check`` reads each back with the tool that
would use it. Neither GDS, netlists nor SPEF are committed; the LEF and the
Liberty models are not committed either, so sign-off holds no
``[[rebuilt]]`` entry for them. The views of R30 were built and checked from
the working build, whose routed DEF equals the release build's.

.. table:: Hand-off views of release 1.0

   ==========================================  =====================================================================
   File                                        Content and check
   ==========================================  =====================================================================
   ``stx_top.gds``                             the GDS merged with the SRAMs' GDS, top cell ``stx_top``; one top cell,
                                               size equal to the DEF's die, every SRAM equal to the kit's on 27 layers
   ``stx_top.lef``                             abstract: size, 350 pins on their edges and layers, supplies on
                                               TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1 outside the
                                               pins, TopMetal2 free; read back by the layout tool against the routed
                                               DEF, 350 of 350 pins equal
   ``stx_top_slow.lib``, ``_typ``,             timing models, one session a corner, from the func SDC without driving
   ``_fast``                                   cells; read back by the timer with no unmatched object
   ``stx_top.v``, ``stx_top_physical.v``       routed netlist without and with the physical-only cells (30 antenna,
                                               505,237 fill); ties stay (3,659 tie-high, 1,187 tie-low)
   ``stx_top_max.spef``, ``_nom``, ``_min``    parasitics at 1.12, 1.00 and 0.88 of the nominal capacitance, for
                                               ``stx_top_physical.v``
   ``stx_top_func.sdc``, ``_shift.sdc``        standalone constraints per mode: no sourced file, the clock
                                               arrivals written as numbers, setup values from the slow corner and
                                               hold values from the fast one; every object found in the netlist
   ==========================================  =====================================================================

The models match flat routed timing within 20 ps at every sampled port of
the sample, result and AXI interfaces when the inputs are undriven, as the
models were written. With the SDC's ``sg13g2_buf_4`` driving them, the
models of ``smp_first`` and six bits of ``smp_tag`` are pessimistic by up to
179 ps of setup and 147 ps of hold at the slow corner, because they show the
driver 0.33 to 0.53 pF of internal wire as one lumped pin load.

4 Open items
------------

The items below are open in this release. The first two are in
``signoff/pending`` with their figures and causes.

- Utilization is 66.02% without fill, over the specification's 66% by
  about 900 um2 of cells, on the locked outline, which was sized from the
  cells of R24 before the routed repair and the clock ECO of the closure.
- With the routed netlist's delays the reset sweep misses 15 of 536 cases
  at the slow corner and 6 at the fast one. An access cut by a ``rst_n``
  reset can lose its SLVERR answer, because ``clk_ready_sync`` falls
  asynchronously into several ``axi_clk`` registers over paths about 1 ns
  apart. The fix (a registered copy of the ready flag on ``axi_clk``) is in
  the AXI front end's RTL, which is frozen for this release. The reset
  test's bench also takes a reset to act within 3.33 ns, where the routed
  netlist needs 5.70 ns at the slow corner.
- The global route counts 1,330 tracks over the cut capacities, and the
  strip over the queue stack crowds its north-west corner up to 139% of
  what detailed routing can fill. Detailed routing ends with no marker.
- Setup is met by 0.026 ns, with next to no margin.
- The timing models of ``smp_first`` and six ``smp_tag`` bits are
  pessimistic with a strong external driver (section 3).

5 Not run
---------

- The kit's extra DRC rule sets, which the release bars leave out, to a
  verdict. Their run alone on R30's GDS (``make signoff-drc-extra``,
  started at 17:00 after the release run) ended sets 1, 2, 3 and 5 with no
  marker in their report files after 22, 36, 34 and 17 minutes. Sets 0 and
  4 were still running after 66 minutes when the release landed, so the run
  has no verdict line. On R24, set 4 ended with no marker after 3 h 22 min,
  and set 0 had not ended after 3 h 40 min.
- Timing-annotated simulation of scan shift, and of the typical corner.
- DRC and LVS inside the SRAMs, which are checked as the kit's black boxes,
  and density rules: the block has no metal fill.
- Dynamic supply drop and glitch power.

6 Timing-annotated runs
-----------------------

The routed netlists of R27 and R30 were run with their own delays at the
slow and the fast corner, as the top-level verification (section 5.3)
describes, with every cell, interconnect and timing-check entry annotated.
The results are listed below.

.. table:: Timing-annotated runs on the routed netlists of R27 and R30

   ======  ===========  ==========================================  ==========================================
   Corner  Run          R27                                         R30
   ======  ===========  ==========================================  ==========================================
   slow    workload     pass, no timing check fails (194 s)         pass, no timing check fails (201 s)
   slow    resets       fail: one bench error, 28 setup checks      fail: one bench error, 23 setup checks
   slow    sweep        fail: 15 of 536 cases, 81 protocol errors   fail: 15 of 536 cases, 81 protocol errors
   fast    workload     pass, no timing check fails (174 s)         pass, no timing check fails (193 s)
   fast    resets       pass                                        pass
   fast    sweep        fail: 7 of 536 cases, 33 protocol errors    fail: 6 of 536 cases, 32 protocol errors
   ======  ===========  ==========================================  ==========================================

The sweep misses are a fault of the design, which a run without delays
cannot show. Every one is a ``rst_n`` case whose outstanding access is never
answered (R27, slow: writes with the reset at 12.0 to 12.5 ns, reads at
11.7 to 12.5 ns). ``clk_ready_sync`` falls asynchronously with ``rst_n`` and
feeds several ``axi_clk`` registers as data, over paths about 1 ns apart. In
the traced read case ``u_axi.req`` sees the fall 0.80 ns before its clock
edge and clears, while the D input of ``s_axi_rvalid`` changes 0.12 ns after
the same edge, and the SLVERR answer is lost. The fix (a registered copy of
the ready flag on ``axi_clk`` feeding both) belongs in the AXI front end,
whose RTL is frozen for this release, and release 1.1 makes it.

The other misses are checks of the testbench that take a reset to act at
once. ``res_valid`` is checked 3.33 ns after ``rst_n`` falls, where the
routed netlist takes 5.70 ns at the slow corner (2.30 ns fast), and the
ready outputs of the AXI channels take up to 3.43 ns. The 28 setup checks
of the reset test (R27) fall 5.4 to 6.1 ns after a ``clk`` reset is
asserted, during the reset. These misses are open items of this release
(section 4).
