r15: clock tree and hold repair trials
======================================

Each trial ran the tree stage, the functional repair and the shift-mode hold repair (``7_cts`` to ``9_shift_hold``) from the placed database of release 1.1 (``6_place.def`` MD5 0244ef6e1550420e676e7674bc64dbbf), with four threads, in a build folder of its own, and some went on to the global route and its repair (``10_global_route``). The figures are the flow's own on placement estimates or global routes, not sign-off's. Hold cells are counted by ``flow/hold_cells.py`` and split by where their path starts by ``flow/hold_study.py``. The baseline is release 1.1's flow on the same database.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold cells after the shift-mode repair
     - hold cells after the global-route repair
     - ``core_clk`` setup at SS after the repair, on the global routes (ps)
     - other findings
   * - baseline
     - release 1.1
     - 7,309
     - 8,836
     - +29.6, -3.1
     - 2,430, 1,416 and 192 ``core_clk`` registers delayed at crossings
   * - e1
     - divided trees at 350 ps, as ``core_clk``
     - 7,031
     - not run
     - +36.6
     - no crossing delay buffer, ``core_clk`` skew 29.7 ps on the estimate
   * - e2
     - e1 and the kit's hold buffers alone
     - 5,015
     - not run
     - +23.2
     - data inputs 3,323 to 1,542 cells
   * - e3
     - e1 and the chains stitched again on the tree
     - 3,973
     - not run
     - +37.4
     - scan inputs 3,286 to 233 cells; 15,837 of 17,035 shift paths within one leaf net
   * - e4
     - e1, e2 and e3 together
     - 1,960
     - 3,471 (243 um2)
     - +27.0, +20.6
     - slew 71.7 ps on the estimate at the far leaf buffers of one tree net; the global-route repair adds 887 cells at the retirement ports
   * - e5
     - e4 with at most 50 um between tree cells
     - 2,226
     - not run
     - +9.7
     - slew 51.1 ps, but insertion 391 ps on ``core_clk``, over 350 ps and 10%, and more port cells
   * - e6
     - e4 with the lanes' port clock gates fed from earlier nets, the port registers 25 ps ahead of the ``core_clk`` mean
     - 2,295
     - 3,248
     - +32.9, +23.9
     - retirement port cells 2,295 to 1,341 on the global routes, their successors' 479 to 1,243; not kept
   * - e7
     - e6 and far loads of tree nets over 60 ps split
     - 2,182
     - not run
     - +36.2
     - slew 71.7 to 58.8 ps on the estimate; ``core_clk`` skew 62.0 ps with the port lead
   * - e8
     - e4, the split, and one buffer for both clock pins of a macro
     - 2,323
     - 4,307
     - +29.1, +19.8
     - 90 ps of slew at the macro clock pins, 483 macro input cells; not kept
   * - e12
     - divided trees at 410 ps, the split at 55 ps
     - stopped at the tree stage
     - 
     - 
     - five nets split, ``core_clk`` from 336.6 to 407.9 ps; not kept
   * - e14
     - divided trees at 410 ps, the split at 60 ps, chains on the tree with their latches, hold buffers, macro feeds that may be delayed
     - 1,906
     - 3,792 (264 um2)
     - +32.0, +21.6
     - 992 ``core_clk`` registers delayed by one buffer at crossings; macro leads -12.1 to 45.0 ps; slew 58.8 ps on the estimate
   * - e15
     - e14 with a hold margin of 16 ps in the functional repair on placement estimates
     - 2,055
     - 3,940
     - +32.2, +18.4
     - more cells and less setup; not kept
   * - e16
     - e14 with tree buffers whose slowest load passes 50 ps on the estimate made ``BUFx12f``
     - 1,905
     - 3,811
     - +29.0, +15.7
     - one buffer resized; routed clock slew 55.7 to 55.1 ps
   * - e17
     - e16 with the ECO on the extracted layout (9.5 ps), first with the repair's padding, then without
     - 1,905
     - 3,811 (3,814 after the ECO)
     - +29.0, +15.7
     - the ECO added 827 cells with padding and 3 without; sign-off: setup +49.7 ps, hold +10.6 ps
   * - e18
     - e17 with the split at 57.5 ps
     - 2,540
     - 4,506
     - +24.6, +23.4
     - four nets split; routed clock slew 52.8 ps, but ``core_clk`` skew 68.3 ps
   * - e19
     - e17 with every hold repair mending only the ends that miss its margin
     - 1,874
     - 2,092 (2,097 after the ECO)
     - +31.0, +17.3
     - sign-off: setup +39.3 ps, hold +9.5 ps; routed clock slew 55.1 ps, ``core_clk`` skew 54.8 ps; kept
   * - e20
     - e19 with the split at 57.5 ps
     - 2,473
     - 2,761 (2,763 after the ECO)
     - +31.7, +24.3
     - routed clock slew 51.1 ps, ``core_clk`` skew 69.2 ps
   * - e21
     - e19 with the slow tree nets at twice the width and spacing
     - 1,961
     - 2,293 (2,295 after the ECO)
     - +29.8, +23.9
     - eleven nets widened; routed clock slew 55.9 ps, slower than without

Trials e9 to e11 and e13 were stopped before their figures, and e22 is below: e9 had e8's shared macro buffer, and e10, e11 and e13 still built the divided trees at 350 ps after the design review's finding C1 set them back toward the specification's 420 ps.

Findings
--------

The largest steps are the chain order and the cell choice. Stitching each run of a chain again in the order of the tree's leaves cut the scan input cells from 3,286 to 233 on placement estimates, and hold buffers in place of ``BUFx2`` and ``BUFx4`` about halved the data input cells. Building the divided trees without 70 ps of extra delay removed every crossing delay buffer and took the ``core_clk`` skew to about 30 ps; at the 410 ps that the design review asked for, about 1,000 ``core_clk`` crossing flops still get one buffer of about 20 ps.

The retirement port registers remain the largest class: about 2,400 cells on the global routes, about 2.7 for each of the 896 registers. The repair on placement estimates gives each port path about one ``HB4xp67`` and one smaller cell, and the repair on the global routes adds a further ``HB1xp67`` to most of them, since the clock paths come out later on the routes and no common path is credited on a port path. Clocking the port registers early (e6) moved the cost to their successors. Raising the functional margin on placement estimates (e15) did not save the later cells either.

Splitting a slow tree net adds a buffer stage ahead of its far loads. One net split at 60 ps cost about 5 ps of ``core_clk`` skew; five nets at 55 ps cost 41 ps (e12). A smaller distance between tree cells (e5) met the slew aim but took the insertion delay out of its window.

e14 was routed, extracted and read by sign-off's slack, electrical, clocks and corners checks (``signoff run --only``): setup +52.9 ps, but hold +3.1 ps in ``func`` mode and +5.2 ps in ``shift`` mode at FF, all from ports (``scan_in[15]`` into the first register of chain 15 after the restitch, and ``ahb_hwdata[14]``). Sign-off saw four ends below 8.7 ps, and the project's own extraction over 700 below 9.5 ps only because the repair pads the ends that meet its margin narrowly. The ECO stage on the extracted layout, without that padding, mended them with three cells (e17). Without the padding at every stage (e19) the flow needs 2,097 cells in all, and sign-off reads +9.5 ps of hold and +39.3 ps of setup.

The clock slew aim of 55 ps was not met without breaking the skew aim of 60 ps. The slowest pin, the input of a leaf buffer 55 um from the root buffer of a gated tree, reads 55.1 ps routed after the resize; splitting the nets over 57.5 ps (e18, e20) brings every pin to 51 to 53 ps but puts a buffer stage ahead of their far loads and takes the ``core_clk`` skew to 68 to 69 ps; twice the width and spacing on those nets (e21) made them slower; at most 50 um between tree cells (e5) took the insertion delay out of its window.

The full layout of the chosen flow (e19's) is run r16.
