r02: first placement of the whole design
========================================

The netlist of r01 at ``SKID_DEPTH`` 1 was floorplanned, its pins and macros placed by the project's scripts, the grid built, and the cells placed, repaired and legalized.

.. code-block:: text

   core 199.962 x 143.100 um
   utilization 54.2 % (cells and macros), 54.6 % (with taps)
   placed instances 62090 (macros 18)
   setup at SS, 5 % ocv
     core_clk: worst slack 43.9 ps, target -55 ps, met
     half_clk: worst slack 182.9 ps
     quarter_clk: worst slack 545.2 ps
   global route: usage 21.08 %, overflow 0 (horizontal 0, vertical 0)

Two causes were found on the way, in trial placements of earlier netlists, by reading the worst paths:

* Timing-driven placement swapped about 50,000 cells to RVT and to the smallest sizes. Repair is now held to the flavors that synthesis used. That took the worst core_clk slack from -119.6 ps to -22.1 ps on a trial netlist.
* The macros' write masks were tied high, so one tie cell drove 1,152 pins and repair added 1,151 buffers behind it; per-pin tie cells then cost 1,152 instances. The mask is now driven by the write enable in the RAM wrapper, which is the same function.

The placed netlist was proved equal to the synthesized one register by register, and the synthesized one equal to the RTL. The floorplan check passed. Not run here: clock tree, hold, routing, scan stitching and sign-off.

.. image:: r02_place.png

The congestion estimate (``r02_place_congestion.png``) shows the densest spots at the mouths of the macro stacks, at 94% of what detailed routing can fill, with none above 100%.
