.. ============================================================================
.. r19_estimates_by_rules.rst  Estimates by the extraction rules
.. ============================================================================

=============================================
R19 Estimates by the extraction rules
=============================================

R17 read setup +0.019 ns after the tree and -1.381 ns on the global routes,
and the sign-off extraction gave -1.417 ns. Loaded again with the
extraction rules in place of the platform's wire values, the same tree
database read -0.941 ns, so the placement and tree repairs had not seen the
long drain select wires. R19 changes the flow, not the RTL:

- every stage's estimates follow the platform's extraction rules
  (``flow/set_rc.tcl``),
- setup and the slew and load limits are repaired on the global routes,
  with the moved cells routed again (``flow/groute_post.tcl``),
- the SRAM ties get a net name of their own, since the sign-off netlist
  read stopped at ``sram_tie_96``, where a cell and a wire shared the name,
  and the repairs keep the ties as placed,
- the scan_en tree's levels above 2 are left to the slew repair and its
  leaves are ``buf_4`` (2.81 ns of slew at level 3 in R17),
- flops over 20 sinks are cloned in groups of 16, since the repairs took
  20 outputs to 25 to 32 sinks in R17.

.. table:: Tree, global route and routing (R17, R19)

   ==================================  ==========  ==========
   Figure                              R17         R19
   ==================================  ==========  ==========
   Clones                              1,499       2,037
   Setup WNS after the tree (ns)       +0.019      +0.014
   Setup WNS on the global routes      -1.381      -0.766
   Global route overflow (tracks)      52,241      33,949
   Detailed routing (min)              35          5
   Router markers at the end           0           0
   Cells without fill                  166,948     163,463
   Utilization without fill            66.2%       65.8%
   ==================================  ==========  ==========

The setup repair on the global routes took the worst end from -2.437 to
-0.766 ns. A trial in which that repair worked on the worst ends alone
(``-close_reachable`` off) ended at -0.965 ns and was not kept. The routed
repair read -0.012 ns on its own extraction; the sign-off command's routed
checks read otherwise:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   OPEN  slack        36 of 39 items passed
     fail setup/func/slow_1p08V_125C: -1.3923 ns, u_ingress.discard$_DFF_PN1_/Q
          to u_ingress.smp_ready$_DFF_PN0_/D; 87 of 56387 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.155 ns, u_ingress.g_chan[6].u_channel.
          word_bank1[18]$_DFF_P_/Q to u_ingress.u_bank1.g_word[7].word_q[198]$_DFF_P_/D;
          225 of 56385 endpoints miss
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

The worst setup path runs through a 3.5 mm net from ``load_slew199323``
(x 3240 um) to ``u_ingress._04314_`` (x 336 um), 3.07 mm of it on Metal5
with 111 Via4 cuts. Timed in the layout tool on the sign-off parasitics,
the path read -1.473 ns; on the tool's own extraction +0.147 ns, and
-0.921 ns once the cuts had the technology LEF's 20 ohms in place of the
2 ohms that the platform's wire values give. A plain ``extract_parasitics``
after the routed repair also left the timer on the repair's working
parasitics, so the report of that stage did not show the miss. The hold
misses lie behind the bank clock gates, whose trees run long wires
(0.74 ns in one buffer at the fast corner).

The project's checks on the routed database pass, except the clock report,
whose extraction reads the trees about 0.6 ns later than the sign-off
extraction does and is being corrected.

.. table:: Own checks on the routed database (R19)

   ==================================  ===========================================
   Check                               Result
   ==================================  ===========================================
   Scan chains, shift test             pass
   Sinks per flop                      pass, none over 24
   Loop latency                        pass, within 32 cycles in every lane
   Stage balance                       pass
   Utilization                         65.8% without fill (limit 66%)
   Reset X check, reset sweep          pass
   ==================================  ===========================================

R20 gives the vias the LEF's resistance in every estimate and in the
database, repairs setup after routing to a margin of 0.3 ns and reports the
timing after that repair on extracted wires.
