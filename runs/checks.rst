.. ============================================================================
.. checks.rst  The project's own checks on bad inputs
.. ============================================================================

==================================
Checks seen failing on bad inputs
==================================

Each check that the project writes was run once on an input that it must
reject. The table gives the input and what the check printed.

.. table:: Checks on bad inputs

   ================================  ============================================================  =================================================
   Check                             Bad input                                                     Result
   ================================  ============================================================  =================================================
   ``scripts/floorplan_check.py``    placed DEF with cal 1 turned R0 and ``clk`` on the south      4 misses, exit 1
                                     edge, settings with TopMetal1 as the top routing layer        (``evidence/floorplan_check_broken.txt``)
   ``scripts/floorplan_check.py``    region record missing                                         cannot check, exit 1
                                                                                                   (``evidence/floorplan_check_unreadable.txt``)
   ``scripts/floorplan_check.py``    region record with a blockage density of 60% against the      2 misses, exit 1
                                     setting of 55%                                                (``evidence/floorplan_check_blockage_60.txt``)
   ``scripts/stage_balance.tcl``     the R05 placement held to 0.01 ns in place of 1.5 ns          11 misses, exit 2
                                                                                                   (``evidence/stage_balance_limit_0.01.txt``)
   ``scripts/scan_chains.py`` and    R06 netlist with the SCD at chain 3, position 500, taken      both fail on chain 3 (``make scan-shift-broken``)
   the shift test                    from two flops back
   the shift test                    stitched copy of R05, before the reset fix                    chain 15 fails, 807 of 1,602 bits
   ``scripts/clock_report.tcl``      the R08 tree held to a gap of 0.05 ns and leads of 0.35       5 misses, exit 2
                                     to 0.45 ns                                                    (``evidence/clock_report_tight_limits.txt``)
   ``scripts/retimed_registers.py``  sign-off configuration with ``u_ingress.drain_bank``          1 cloned register not covered, exit 1
                                     taken out of the ``[[retimed]]`` entries (R27 placement)      (``evidence/retimed_check_missing.txt``)
   ``scripts/retimed_registers.py``  R38's route log with an ECO clone of                          1 cloned register not covered, exit 1; a log
   (``--eco-log``)                   ``gen_lane[0].u_lane.s05_sdd[17]`` added, which no            without the ECO's report stops, exit 1
                                     ``[[retimed]]`` entry names                                   (``evidence/retimed_check_eco_log.txt``)
   ``scripts/retimed_registers.py``  R42's route log given as the global route log, which lacks    the step's report is missing, exit 1
   (``--groute-log``)                the report of the clone step on the global routes             (``evidence/retimed_check_groute_log.txt``)
   ``scripts/sinks_per_flop.py``     netlist with one queue flop reaching 30 inputs through        1 miss, exit 1
                                     buffers (``tests/cases/sinks/fanout30.v``)                    (``evidence/sinks_check_fanout30.txt``)
   model tests                       copies of the model with the remainder term dropped, the      every copy fails at least one test
                                     old slope scaling, and 22 other single-line faults
   top-level bench                   RTL whose front end never cancels a lone W or a lone AW       ``test=resets`` fails with SLVERR expected
                                     held at a ``clk`` reset
   top-level bench                   RTL that ran a request held at a ``clk`` reset after the      ``test=resets`` fails (the fault that the bench
                                     release                                                       first found, since fixed)
   lane unit bench                   five planted faults (sums, chi-square, phase, spacing,        each run fails with its own message
                                     idle)
   queue unit bench                  four planted faults (fill word, result, stale                 each run fails with its own message
                                     ``fill_ready``, two lanes done in one cycle)
   ingress unit bench                corrupted, missing or stale vector files                      the run fails
   AXI unit bench                    16 broken copies of the front end and registers               15 caught; the one survivor cannot be reached
                                                                                                   while both clocks run
   ``scripts/sync_check.py``         R30's routed netlist, read with ``u_axi.req`` and             fails, naming the extra loads of
                                     ``s_axi_rvalid`` as the synchronizer's stages (``make         ``clk_ready_sync``
                                     eco1-sync-check-broken``)                                     (``evidence/r32_sync_check_broken.txt``)
   ECO 1's reset test                four mutants of the patched RTL (``make                       all four fail the reset test
                                     eco1-mutants-resets``)                                        (``evidence/r32_mutants_resets.txt``)
   ``make mutants-resets``           a mutant list with an edit that matches nothing and an edit   both reported, target fails
   (side by side)                    of a comment only                                             (``evidence/mutants_resets_probe.txt``)
   ``scripts/tchk_by_reset.py``      R32's slow reset test report with one check moved to 1 us     1 check with both pins high, exit 1
                                     after the resets' release (``make eco1-tchk-broken``)
   reset sweep's early-refusal rule  R36's timed sweep run without the clock-arrival figure, so    28 misses at the slow corner and 14 at the fast
                                     that every cut access must be answered OKAY (``make           one, each a cut access answered SLVERR; the
                                     tchk-slow``, ``tchk-fast`` before the rule)                   sweep fails
   ``scripts/clock_arrival.tcl``     a first version that captured the timer's report in a         stopped with "no latency of clk in the timer's
                                     scope without the clock's name, so the report came back       report", and the SDF step failed
                                     empty
   the reset test's register reset   release 1.4's RTL (commit 5afc6c0) with the bench of          fails: 5 register resets with ``req`` high, 3
   check and reopening sweep         commit 80d17a7 (``make bench-sim BENCH_RUNS=test=resets``)    ``clk`` edges after the fall, and answers at A5
                                                                                                   instead of A4; BENCH FAIL 35 errors
                                                                                                   (``evidence/r46_reopen_test.txt``)
   ================================  ============================================================  =================================================
