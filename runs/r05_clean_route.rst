r05: routing clean at the macro pins
=====================================

Run r04 left 2,191 router markers, 7 LVS shorts and 3 DRC markers, nearly all within half a micron of a macro's pin edge. This run routes against a corrected abstract of the register file and spaces the paired macros, and it is the first whole sign-off run from a clean checkout (``make signoff RECORD=--record`` at commit 7604e4a, whose layout inputs equal those of 6696b92).

Cause
-----

The markers of r04, placed in each macro's own coordinates, fall into two groups:

.. code-block:: text

   630  Metal Spacing/M4      gap 0.025-0.048 um   wire end at the pin vs VSS/VDD stripe
   627  Metal Spacing/M4      gap 0.073-0.100 um   router patch inside the macro vs its M4 obstruction
   465  Short/M4              0.048-0.073 um       router patch across a supply stripe
   318  Corner Spacing/M4     gap 0.025-0.048 um   pin corner vs stripe corner

(counts over the checker's overlapping tiles, so each marker is counted up to three times). The kit's ``fakeregfile_128x64`` abstract has 24 nm square M4 pins at x = 0 to 0.024 um and 96 nm wide M4 supply stripes from x = 0.048 um. Wide M4 needs 72 nm to any other metal, so 150 of the 210 pins stand beside a stripe, and every wire that lands on one breaks the rule. Where the router reached a pin from M5, the M4 patch that min-area asks for ran into the macro, over the stripes, and shorted (VDD to VSS among them). The kit's 64x64 register file starts its stripes at x = 0.096 um, 72 nm from its pins.

Fix
---

``flow/macro_abstract.py`` writes a copy of the abstract at build time, with each supply stripe on a pin layer starting at the pins' east edge plus the wide-metal spacing read from the technology LEF (x = 0.096 um). Pins, size and obstructions are the kit's. The layout and sign-off (under ``[[macro]]``) read that copy, and the macro has no drawn layout, so the GDS does not change (review finding P1).

With the copy alone the router ended with 27 markers, all between the partners of a back-to-back pair: their M1 to M3 obstructions, which reach the macro edge, stood 10 nm apart against 18 nm of spacing. The partners now stand 64 nm apart (the next site), and the router ends with none. Extraction no longer allows connection faults.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - router markers (flow / sign-off)
     - 2,191 / 2,144
     - 0 / 0
   * - LVS shorts
     - 7
     - 0
   * - DRC markers judged
     - 3
     - 0
   * - instances
     - 76,436
     - 77,632
   * - utilization (flow / sign-off)
     - 57.3% / 57.8%
     - 57.7% / 58.2%
   * - hold buffers, functional / shift
     - 4,371 / 2,375
     - 4,689 / 2,599
   * - core_clk setup at SS after placement (ideal clocks)
     - +34.6 ps
     - -12.9 ps
   * - final setup / hold, flow's extraction
     - +4.9 / +10.8 ps
     - +11.9 / +10.4 ps
   * - sign-off setup / hold, worst of all modes and corners
     - +18.3 / +2.1 ps
     - +18.0 / +8.7 ps

The flow's placement ended 47 ps worse than r03's on core_clk, still within its target of -55 ps, and routing and extraction brought it back to +11.9 ps. Global routing ended without overflow.

Sign-off
--------

The whole run ended ``SIGNOFF PASS cobh_dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` in 117 minutes for the target, flow included, and ``make signoff`` exited 0. The record check was not applicable because the run wrote ``runs/signoff.csv``. ``runs/r05_signoff.txt`` holds every check's line and notes. The layout checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
           note: 36759 markers lie in 14 rules that stock blocks break too, and are not judged

The worst setup path runs from the debug unit's range base register to a lane's filter flop (+18.0 ps, func, SS), and the worst hold path from ``ahb_hwdata`` to the timestamp register in shift mode at FF (+8.7 ps). The placement figures give the routed outline: die 207.846 x 149.580 um, core 203.526 x 145.260 um, utilization 58.2%. The workload draws 160.1 mW, 138.6 mW of it in the macros by the kit's Liberty, and the static drop is 2.62%.

The project's own checks in ``make signoff`` passed: scan shift through all 16 chains (1,063 to 1,067 registers each) and its failing case, the power-on run and its failing case, the clock measurement in both modes at SS and FF and its failing case, and the floorplan check and its failing case.

Clock measurement (func, SS):

.. code-block:: text

   branch       registers  mean (ps)    target       min       max      skew  macro lead
   core_clk         16327      354.8       350     332.3     406.6      74.3  -9.8 to 72.2 ps
   half_clk           442      433.2       420     429.0     436.5       7.5  -47.9 to 64.9 ps
   quarter_clk        286      414.8       420     410.7     418.2       7.5

   core_clk/half_clk          3592 pairs    68.1 ps
   half_clk/quarter_clk       2836 pairs    25.8 ps
   core_clk/quarter_clk       5230 pairs    60.8 ps

The core_clk skew rose from 39.8 ps (r04) to 74.3 ps, still under 80 ps. The tree stage log shows why:

.. code-block:: text

   crossings: 2430 core_clk registers delayed behind 141 buffers
   crossings: 1416 core_clk registers delayed behind 83 buffers
   crossings: 192 core_clk registers delayed behind 16 buffers

The latest core_clk registers, packer offered words and word-valid flops among them, arrive at up to 407 ps, near the divided clocks, which holds the worst crossing pair to 68.1 ps. Of the 16,327 core_clk registers, 13,279 arrive between 340 and 360 ps and 1,283 at 390 ps or later. Run r04's record gives four core_clk registers with such a delay. The trade leaves both figures within 80 ps but with little margin.

Left open: the largest clock slew is 58.9 ps against the project's own limit of 60 ps. Some macro clock pins come out up to 9.8 ps after the registers' mean instead of about 40 ps before it.

Bench addition after the run
----------------------------

Commit 8803cb0 ends the bench's enable run with the directed re-enable check of review finding T3. It changes no RTL and no layout input. Sign-off's bench, coverage, gatesim and mutant checks ran again on it (``--only bench,coverage,mutants,gatesim --record``) and passed with the same figures: 99.7% of lines, 98.9% of branches, 28 of 30 and 19 of 20 mutants caught, 22 of 22 netlist runs.
