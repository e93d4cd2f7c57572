.. ============================================================================
.. r01_first_synthesis.rst  First synthesis of the full design
.. ============================================================================

=====================================
R01 First synthesis at four lanes
=====================================

The first synthesis of the whole RTL, with ``stx_pkg::LANES`` at the planned
4, the slow libraries of the cells and SRAMs, the technology LEF, every
register kept and the instantiated clock gates kept. It gave 209,693 cells,
37,155 of them registers, against the plan's 109,000 cells and 25,700 flops.

.. table:: Cells by unit against the plan (R01)

   ========================  =========  ==========  =========  ==========
   Unit                      Cells      Plan cells  Flops      Plan flops
   ========================  =========  ==========  =========  ==========
   Ingress                   15,411     26,000      9,712      8,600
   Constant-fraction unit    14,138     4,000       919        600
   Pulse queue               8,059      4,000       1,852      1,700
   Fit lanes (4)             155,401    66,000      21,456     12,400
   Pairing unit              10,636     4,000       2,135      900
   AXI, registers, top       6,048      5,000       1,085      1,500
   Total                     209,693    109,000     37,155     25,700
   ========================  =========  ==========  =========  ==========

Each lane came to about 39,000 cells, 2.4 times the plan. The exact
chi-square (about 80-bit products, done serially), the four dividers of the
loop and the 28 registered stages account for most of it. The
constant-fraction unit is large because of the 480-bit, eight-way channel
multiplexer of the drain bus and its 480-bit output register.

The worst path (-3.63 ns) ran from the AXI request registers into
``stx_regs``. Synthesis reported that the clock was out of reach and relaxed
it (R02 found the cause in the constraints).

Decision: at four lanes the placed count would pass 240,000 (R02). Two lanes
bring it nearest 105,000 (about 140,000 placed, R04), so ``LANES`` was set to
2. The throughput requirement scales with the lane count, and the workload
measures 48.00 cycles per strip hit at two lanes, so hit interval times lanes
is 96, the limit.
