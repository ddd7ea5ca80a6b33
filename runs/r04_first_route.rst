r04: first pass to GDS and the first whole sign-off run
=======================================================

The placed design of r03 went through the clock tree, timing repair at SS and FF, a hold repair of the shift paths, global and detailed routing, fill, extraction and the GDS merge. The whole sign-off ran once on that database (``signoff run`` with the build saved as ``build/r04``), in both modes at SS, TT and FF.

Clock tree
----------

The macro clock pins were taken off the tree and hung back about 40 ps early, delay buffers went at the root and after each divider gate, and four core registers of crossing pairs got a delay buffer. The project's measurement on the extracted layout:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk mean / skew (ps)
     - half_clk mean / skew (ps)
     - quarter_clk mean / skew (ps)
     - worst crossing pair (ps)
     - worst clock slew (ps)
   * - func, SS
     - 355.1 / 39.8
     - 405.1 / 16.2
     - 400.6 / 14.1
     - 66.2
     - 58.0
   * - shift, SS
     - 366.5 / 39.8
     - 416.6 / 16.2
     - 412.1 / 14.1
     - 66.2
     - 58.0

All four runs (both modes at SS and FF) end in "clock targets met"; with a skew limit of 10 ps the same measurement fails. The divided clocks land at 401 to 405 ps against 420 ps, inside the 10% window, because a third delay buffer would overshoot. Two macro clock pins come out 0 to 3 ps late instead of early.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - utilization
     - core_clk setup SS (ps)
     - worst hold FF (ps)
     - note
   * - placement (r03)
     - 66,208
     - 54.1%
     - +34.6
     - 
     - ideal clocks
   * - tree and repair
     - 72,783
     - 56.3%
     - +1.1
     - +7.0
     - 4,371 hold buffers
   * - shift-mode hold
     - 75,158
     - 56.9%
     - 
     - +15.0 (scan_clk)
     - 2,375 hold buffers
   * - global route
     - 76,436
     - 57.3%
     - +0.1
     - +11.7
     - no overflow
   * - detailed route
     - 76,436
     - 57.3%
     - 
     - 
     - 2,191 router violations
   * - final, extracted
     - 76,436
     - 57.3%
     - +4.9
     - +10.8
     - half_clk +93, quarter_clk +515

Sign-off
--------

Passed: lock, design, bench, coverage (99.7% of lines, 98.9% of branches), gatesim (22 of 22), size, equiv, rtl, crossings, placement, macros, grid, parasitics, corners, slack (36 of 36: worst setup +18.3 ps, worst hold +2.1 ps), electrical (13 of 13), power, ir, clocks (16 of 16), sdc, constrained and exceptions. Failed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 7 shorts: VDD to VSS to _017502_ to _017515_, _017510_ to _017513_, ...
   FAIL  routing      4 of 23 items passed
           fail rules/Metal_Spacing/M4: 922 in routing/violations.txt: VDD and _017126_ at 185.117 89.772 um, ...
           fail rules/Lef58SpacingEndOfLine/M4: 351 ...
   FAIL  drc          3 of 5 items passed
           fail rule/M4.W.5: 2 of 'Min. horizontal width of M4 : 44nm' at (158.86, 70.04) in cobh_dte
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (185.15, 100.66) in cobh_dte

The sdc, constrained, exceptions and clocks checks passed too, after a single-threaded timing audit of 65 minutes. The run ended "SIGNOFF FAIL cobh_dte (not signed off): 24 passed; failed: structure, routing, drc, lvs, record"; record failed because no run is recorded in runs/signoff.csv yet.

The unread inputs are the AHB-Lite signals that the interface says are not used; they are now listed with that reason. The routing markers are the main open item. 97% of them lie within 0.5 um of a macro's pin edge: the macro abstract's 24 nm M4 signal pins stand 0 to 24 nm from its wide M4 supply stripes, against the 72 nm that the technology asks for, so about three pins in five cannot be reached without a marker. The seven shorts and the three DRC markers sit at the same pin columns (for example at x = 185.1 um, the east FIFO macro). Extraction had to allow the resulting connection faults, so the final timing rests on a layout with those shorts. Not tried yet: pin access from M5 with the M4 supply stripes of the macro left alone, a wider halo on the pin side, and routing the pin columns first.
