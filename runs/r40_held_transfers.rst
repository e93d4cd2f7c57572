.. ============================================================================
.. r40_held_transfers.rst  Runs R40 to R45: the held-transfer RTL
.. ============================================================================

==========================================
R40 to R45: layout of the held transfers
==========================================

1 Cause
=======

In release 1.3 an access offered in the first ``axi_clk`` cycle after a
one-period ``rst_n`` pulse that ended before A1 was taken at A2, while the
readies were still open, and then answered SLVERR: the front end cancelled
every transfer that it held while ``core_run`` or ``core_ready`` was low.
The RTL now keeps such a transfer and issues it once both are high again
(specification, section 5.4). The new case of the reset test fails on the
release 1.3 RTL and passes on the new one, and the reset mutant
``held_lost``, which drops a held read while the link is low, is caught
(``evidence/r43_held_transfer_test.txt``). The change removes 3 flops and
their logic from the front end and leaves the rest of the RTL as it was,
so it needed a new layout.

2 Runs
======

R40 ran the committed flow of release 1.3 on the new RTL. Its placement and
routes differed from R38's throughout, and the repairs after the placement's
cloning took eleven lane flops over 24 sinks (largest 28 after placement,
32 after the tree and 33 at the global routes), where R38's routed repair
left none over 24. The routed repair reached -0.053 ns in the layout tool's
own timing, and the routed sink ECO then cloned the eleven flops on the
detailed routes. Setup fell to -0.328 ns after its edits and was repaired
back only to -0.209 ns, and a twelfth flop, not over the limit before,
ended at 25 sinks. The setup loss was not traced on R40; R41 below shows
how far the clones' reset leaves can stand.

The flops are now cloned on the global routes instead
(``flow/groute_sinks.tcl``), down to the placement's clone limit of 22, so
that the routed repair keeps room under 24. R41 did so with the routed
ECO's rule for the trees. Every reset leaf is full at 8 loads, so its four
clones of reset flops took the only leaves with room, up to 650 um away,
and missed recovery by up to 0.79 ns at the global routes. A clone now
takes a new branch of its reset tree from the first level with room, one
buffer a level, where no leaf with room stands within 100 um
(``flow/sinks_procs.tcl``). R41 also showed the clones' paths unrepaired,
30 of the 60 worst ends and down to -0.55 ns, so R42 repairs them for setup
after the clones, without rebuilding logic, which would add sinks again.

R42 cloned 22 flops (263 new cells with five reset branches) and left the
largest count at 22 before detailed routing, and the routed ECO found no
flop over 24. The sign-off command's slack check (``--only
slack,electrical``) missed setup by 1.7 ps at one end of 55,923, from
``u_ingress.port_cell[0]`` to ``u_ingress.s1_offset[12]``, where the buffer
before the flop drove 276 fF at a slew of 0.45 ns and cost the flop 0.47
ns of setup time. R43 repeats R42 and then upsizes that buffer to
``buf_8`` on the routed database by name (``flow/route_last.tcl``), placed
and routed alone.

R43's whole sign-off run passed 28 checks and failed ``clocks``: eight
clock pins of clones made on the global routes had a slew of up to 245 ps
at the typical corner, against 150 ps, on ``s06_numa_upper``'s clone 14
first. The step had given each clone's clock the nearest tree leaf with
room, wherever it stood. It had also measured the 100 um reach of the
reset leaves in database units, 0.1 um, so every reset took a new branch.
R44 measured the reach in um and took it for the clock too, giving a
clone whose clock tree had no leaf with room within 100 um a new branch of
that tree, as the reset does. That made 36 clock branch buffers, which
loaded the levels above and moved other flops' clocks: setup at the global
routes fell to -0.492 ns and the routed repair ended at -0.343 ns, so R44
was not signed off. R45 keeps the nearest clock leaf with room, as R43 did,
and upsizes its driver to ``buf_16`` where it stands over 100 um from the
clone (nine leaves); resets still take branches.

.. table:: Runs R40 to R45

   ================================  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                            R40         R41         R42         R43         R44         R45
   ================================  ==========  ==========  ==========  ==========  ==========  ==========
   Stage reached                     routed      global rt.  routed      routed      routed      routed
   Flops over 24 at the global rt.   11          0           0           0           0           0
   Worst setup at the global rt.     -0.259 ns   -0.571 ns   -0.291 ns   -0.291 ns   -0.492 ns   -0.197 ns
   Global route overflow (tracks)    725         -           642         642         716         623
   Layout tool's routed setup        -0.209 ns   -           -0.171 ns   -0.170 ns   -0.343 ns   -0.048 ns
   Largest sink count, routed        25          -           -           -           -           22
   Sign-off setup, slow              -           -           -0.002 ns   +0.006 ns   -           +0.027 ns
   Sign-off hold, fast               -           -           +0.041 ns   +0.041 ns   -           +0.043 ns
   Sign-off verdict                  -           -           slack only  28 of 29    -           29 of 29
   ================================  ==========  ==========  ==========  ==========  ==========  ==========

.. code-block:: text

   R40  route_sinks: largest sink count 25 after the clones, limit 24
   R41  -0.79 slack (VIOLATED) recovery at gen_lane[1].u_lane.s06_numa_upper$_DFF_PN0__clone15
   R42  groute_sinks: largest sink count 33 before, 22 after, clone limit 22
   R42  fail setup/func/slow_1p08V_125C: -0.001655 ns, u_ingress.port_cell[0]$_DFF_P_/Q
        to u_ingress.s1_offset[12]$_DFF_P_/D; 1 of 55923 endpoints miss
   R43  route_last: load_slew203876 now a sg13g2_buf_8
   R43  figures: period_ns=6.666 setup_slack_ns=0.005898 hold_slack_ns=0.041141
   R43  fail slew/func/typ_1p20V_25C: 244.86 ps (at most 150),
        gen_lane[1].u_lane.s06_numa_upper$_DFF_PN0__clone14/CLK; 8 of 27574 pins over
   R45  sinks: clkbuf_leaf_390_clk from sg13g2_buf_2 to sg13g2_buf_16 for a far clone
   R45  route_last: load_slew203876 is a sg13g2_buf_8 in this layout, not a sg13g2_buf_4, no edit
   R45  SIGNOFF PASS stx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   R45  setup 0.027263 ns u_cfd.pending[6]$_DFFE_PN0P_/Q to u_cfd.peak_q[3]$_DFFE_PP__clone1/D
   R45  slew/func/typ_1p20V_25C 139.9 ps (at most 150); 0 of 27574 pins over

3 Release run
=============

R45 is the layout of release 1.4. Its whole sign-off
(``make signoff SIGNOFF_FLAGS=--record``) ended ``SIGNOFF PASS stx_top: 29
passed``, with the project's own checks passing and no listed miss
(``evidence/r45_signoff_whole.txt``): utilization 65.1%, largest sink
count 22, stage balance 0 misses, clock trees 0.015 ns apart, SRAM leads
0.321 to 0.450 ns. ``make flow``'s floorplan check gives the lane regions
67.7% and 67.4%. R45 was built in a second working tree from the clock
tree's database of R40's checkout, which the main checkout's stage hashes
then matched unchanged. The CI rehearsal on a clean clone of commit
25f10d8 rebuilt it from the RTL: its DEFs after placement, tree, global
route and route have the same sha256 as R45's
(``evidence/r45_ci_rehearsal.txt``). That run's ``sinks-placed`` check
found 3 flops over 24 sinks on the placed database (28, 28 and 25), which
the global-route step clones; it is listed as ``sinks_placed``.

The first timed reset run of R45 at the slow corner failed six checks of
the reset test, in two one-period pulse cases that expected a single
outcome: the routed clock arrives 2.2 ns after the port edge, so a fall
0.7 to 1 ns after A0 reaches the front end before that edge, and its
readies close one edge earlier. A write taken at A1 was then held and
served instead of refused, and an access offered after A1 waited for the
readies instead of being taken at A2, both outcomes that the
specification's section 5.4 allows. The checks now take either outcome in
runs with delays, and ``make signoff-function`` passed again on the changed
testbench. With its delays, the workload passes at both corners with no timing
check, the reset test passes its checks at both corners (at the fast
corner on the testbench before that change), the sweep misses 0 of 536
cases at the slow corner and 2 at the fast one (two accesses cut 0.5 ns
after the port edge, refused whole just outside the earliest clock arrival
of 496 ps), and the 21 kept cases miss none (``evidence/r45_timed_runs.txt``).

4 Not met or not checked
========================

* Setup has 27 ps of margin at sign-off, and the layout tool's routed
  timing read R45 48 ps short of its own target, so the spread between the
  two decides; a rebuild must be judged by its own sign-off run.
* R41 and R44 were not signed off; R40 was judged by the layout tool's
  timing and sink counts alone.
* ``flow/route_last.tcl`` holds R42's edit, which R45 did not need; the
  step reports that and leaves the cell.
* The review of the held transfers found an older fault (finding H1, after
  an ``axi_rst_n`` reset) that was left open.
* The earliest ``clk`` register of R45 is clocked 1.3 ns ahead of the mean
  (R38: 0.22 ns). ``make early-registers`` traced it: 18 of the 24 clones
  made on the global routes hang on nets named as clock leaves that also
  drive tree buffers or clock gates, 0.38 to 1.28 ns ahead of the mean
  (``evidence/r45_early_registers.txt``). The flow's leaf rule was left as
  it is, since changing it makes a new layout.
* The fast timed sweep's 2 misses are open; their cause was reasoned, not
  traced. ``make views-check`` on R45's views fails on the hold of
  ``s_axi_awvalid`` (31.6 ps) and ``s_axi_arvalid`` (29.4 ps) at the slow
  corner, limit 20 ps; the cause was not found.
