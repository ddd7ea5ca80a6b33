r03: record groups and scan chains
==================================

Two changes came between r02 and this run. The bench's workload showed a dictionary rate of 29% against the required 100%: a slot with a drop or filter count took a second formatter cycle, so at one access per cycle the lane fell behind, dropped, and carried a drop record in the next slot again. The formatter and packer now place the records of one access as one group per cycle, and the workload gives ``FIGURE dictionary_rate_pct 100`` and ``FIGURE trace_rate_pct 100``. The wider group register and the 124-bit shift into the open word cost about 4,400 instances at synthesis.

The 17,053 scan flops were stitched into 16 chains of 1,063 to 1,067 after global placement, ordered by location within each lane strip, with two lockup latches. A pattern shifted through every chain arrived at its scan output on the placed netlist.

.. code-block:: text

   core 203.526 x 145.260 um
   utilization 54.1 % (cells and macros), 54.5 % (with taps)
   placed instances 66208 (macros 18)
   setup at SS, 5 % ocv
     core_clk: worst slack 34.6 ps, target -55 ps, met
     half_clk: worst slack 190.2 ps
     quarter_clk: worst slack 486.5 ps
   global route: usage 21.54 %, overflow 0 (horizontal 0, vertical 0)

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - instances from synthesis
     - 58,496
     - 62,863
   * - placed instances
     - 62,090
     - 66,208
   * - worst core_clk slack (ps)
     - +43.9
     - +34.6
   * - tightest global route spot
     - 94%
     - 88%

The worst path before buffering now runs from the packer's fill count through the fit test to the record queue's pop and free count; after placement repair it meets the period. The placed netlist was proved equal to the synthesized one with ``scan_en`` held low, the lockup latches bridged. Not run: clock tree, hold, routing and sign-off.

.. image:: r03_place.png
