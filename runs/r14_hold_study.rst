r14: where the hold cost of release 1.1 comes from
==================================================

This run reads the hold paths of the layout of release 1.1 (the layout of runs r05, r06, r09 and r13: ``final.def`` MD5 f049be927f8342086187bc02629084c4) before and after its hold repair, and changes no layout. It was made with ``make hold-study`` (``flow/hold_study.tcl`` and ``flow/hold_study.py``) on that build. "Before repair" is the tree stage's database (``7_cts``): the tree is built and balanced and no hold cell is placed yet, and wires are placement estimates. "After" is the final layout with its extracted parasitics. Each mode and corner was timed in a session of its own, as sign-off does, with the repair's margins (10 ps in ``func``, 15 ps in ``shift``) as the bar. In ``shift`` mode ``scan_en`` is left free, as in the flow's shift-mode repair, so that the registers behind the RTL's clock gates are timed. A two-corner session, as the flow's repair runs, found the same endpoints below the margin at the tree stage (2,582 in ``func`` at FF, 4,912 in ``shift`` at FF).

The final netlist's 8,836 hold cells (5,629 BUFx2 and 3,207 BUFx4, 737.7 um2 by the Liberty areas of the cells) were counted by the pin each chain delays and by where the path that it delays starts.

Endpoints below the margin before repair
----------------------------------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - scan inputs
     - register data inputs
     - macro inputs
     - worst slack (ps)
   * - ``func`` SS
     - 104
     - 1,021
     - 1
     - -108.4
   * - ``func`` FF
     - 1,267
     - 1,231
     - 84
     - -82.6
   * - ``shift`` SS
     - 151
     - 1,145
     - 3
     - -168.8
   * - ``shift`` FF
     - 3,284
     - 1,535
     - 92
     - -123.8

On the final layout no endpoint is below the margin in ``func`` mode or in ``shift`` mode at SS; in ``shift`` mode at FF, 184 endpoints lie between 10.2 and 15 ps.

The delay that repair had to add
--------------------------------

The shortfall of an endpoint is the repair margin minus its slack, at the mode and corner where it is largest.

.. list-table::
   :header-rows: 1

   * - class, start of the path
     - endpoints
     - median, 90th percentile, largest (ps)
     - binding mode and corner
     - hold cells on the final layout
   * - scan inputs, from a register
     - 3,268
     - 3.2, 14.1, 39.9
     - ``shift`` FF (all)
     - 3,826
   * - scan inputs, from a scan input port
     - 16
     - 61.5, 103.6, 125.3
     - ``shift`` SS
     - 52
   * - register data, from a register
     - 380
     - 2.8, 15.9, 21.2
     - ``shift`` FF (all)
     - 1,084
   * - register data, from a retirement input port
     - 895
     - 75.5, 81.5, 85.2
     - ``shift`` SS (890), ``func`` SS within 2 ps of it
     - 3,663
   * - register data, from an AHB-Lite input port
     - 253
     - 60.0, 76.8, 123.0
     - ``shift`` SS (189), ``shift`` FF (64)
     - 114
   * - register data, from ``trace_ready`` and ``div_sync``
     - 7
     - up to 91.7
     - ``shift`` SS and FF
     - 8
   * - macro inputs, from a register
     - 90
     - 14.2, 17.1, 43.5
     - ``shift`` FF (all)
     - 127 (with 2 from a port)

Register data from the retirement ports is the largest cost: 3,663 cells, 41% of the total, about four cells in front of each of the 896 port registers. Shift paths come next with 3,878 cells, at about one cell per path that missed.

Split of the shortfall
----------------------

Each shortfall is the sum of the terms in its row (ps): the nominal launch-to-capture skew, the on-chip variation of 5% on the two clock paths, the credit of common path pessimism removal, the hold uncertainty, the capture pin's hold time, minus the path's own delay from the launching clock pin, plus the repair margin. For a path from a port the launch is the mean-arrival register that the input delay refers to; its early clock arrival is part of the path delay, and no common path is credited.

.. list-table::
   :header-rows: 1

   * - path
     - shortfall
     - skew
     - variation
     - CRPR
     - uncertainty
     - hold time
     - path delay
     - margin
   * - worst scan, ``u_lane[4]...access_number[32]`` to ``u_lane[6]...offered_payload[42]``, ``shift`` FF
     - 39.9
     - 39.3
     - 22.7
     - -11.7
     - 8.0
     - 6.2
     - -39.7
     - 15.0
   * - typical scan, ``u_lane[2].u_queue`` entry 2 to entry 3, ``shift`` FF
     - 3.2
     - 8.9
     - 21.5
     - -21.2
     - 8.0
     - 7.8
     - -36.8
     - 15.0
   * - mean of the 3,268 scan paths from registers
     - 5.7
     - 12.3
     - 22.2
     - -19.5
     - 8.0
     - 6.8
     - -39.1
     - 15.0
   * - worst register data, ``u_lane[7]...offered_payload[11]`` to ``u_out.word_register[11]``, ``shift`` FF
     - 21.2
     - 34.0
     - 25.6
     - -14.7
     - 8.0
     - 7.7
     - -54.4
     - 15.0
   * - mean of the 380 register data paths from registers
     - 6.0
     - 26.0
     - 23.7
     - -17.9
     - 8.0
     - 6.1
     - -55.0
     - 15.0
   * - worst macro, ``u_out.u_fifo.read_pointer[6]`` to FIFO macro 1 ``raddr_in[6]``, ``shift`` FF
     - 43.5
     - 35.3
     - 28.0
     - -30.2
     - 8.0
     - 50.0
     - -62.6
     - 15.0
   * - typical macro, ``u_lane[5].u_dict.u_value[12]`` to the way-0 macro, ``shift`` FF
     - 14.2
     - 19.0
     - 22.1
     - -22.2
     - 8.0
     - 50.0
     - -77.8
     - 15.0

A typical retirement port path, ``ret0_pc[1]`` to ``u_lane[0].u_ingress.p_pc[1]`` in ``func`` mode at SS, misses by 67.9 ps against a margin of 10: the reference register's early clock arrives at 332.2 ps and the port path adds 1.7 ps, while the port register's late clock arrives at 383.1 ps, then 8.0 ps of uncertainty and 10.6 ps of hold time. Of the 51 ps between the two clock arrivals, about 15 ps are nominal (the port registers sit behind their lane's port clock gate, which hangs at the leaves of the core tree, and one more leaf buffer) and about 36 ps are on-chip variation on two clock paths of about 350 ps that share nothing in the timer's eyes. The AHB-Lite input paths miss in ``shift`` mode only, where the tester's pins count from the mean ``scan_clk`` arrival and the ``quarter_clk`` registers arrive about 70 ps after it.

Chains against the tree
-----------------------

The scan stage stitched the chains after the first placement, in strips walked in bands of rows, before any tree existed. Of the 17,037 shift paths, 9,345 launch and capture on one leaf net, and none of those needed a hold cell. The other 7,692 cross from one leaf net to another; in 8,159 of all paths the capture clock arrives after the launch clock, by up to 84 ps. Every one of the 3,268 scan endpoints that missed crosses leaf nets; there the nominal skew averages 12.3 ps and the variation on the non-common clock path 22.2 ps, of which common path pessimism removal gives back 19.5.

The tree and the crossings
--------------------------

The tree builder gave all three branches one insertion delay: ``core_clk`` 315.6 ps, ``half_clk`` 314.9 ps and ``quarter_clk`` 311.6 ps at SS, with 17.0 ps of skew over all registers (the tree stage's log). The flow then added two delay buffers at the root to reach the plan's 350 ps, three behind each divider gate to reach 420 ps, and 240 buffers that delay the ``core_clk`` registers of crossing paths, in three rounds of 2,430, 1,416 and 192 registers, to hold the crossing spread to 80 ps. On the final netlist 2,430 registers are clocked behind those buffers; 370 data hold cells and 952 scan hold cells stand in front of them, and the skew of ``core_clk`` grew from 17.0 to 74.3 ps. No crossing needs the 70 ps: every crossing is a single-cycle path in one core period, and the tree balanced the branches by itself.

Causes, by the cells they cost
------------------------------

1. On-chip variation on the whole insertion delay of the port registers, with a minimum input delay of 0 ps at the mean arrival (3,663 cells at the retirement ports, 114 at the AHB-Lite ports in ``shift`` mode). The port registers' own place in the tree adds about 15 ps.
2. Shift paths that cross leaf nets in the chain order of the first placement (3,826 cells), worse where one end is a delayed crossing register.
3. The planned 70 ps between ``core_clk`` and the divided clocks, and the crossing delay buffers that it took (part of 2 and of the 1,084 data cells from registers, all of the ``shift`` misses at the AHB-Lite ports, and 57 ps of ``core_clk`` skew).
4. The repair's cells: BUFx2 and BUFx4 give 12 to 18 ps at FF each, where the kit's hold buffers give up to 34 ps at FF and 67 ps at SS in the area of a BUFx4; most paths took one to five cells.
5. Macros whose clock pin did not get its lead (lane 5's way-0 macro and the second FIFO macro, 127 cells).

The full report is ``build/layout/reports/hold_study/study.txt`` of ``make hold-study``; its summary on this layout is ``r14_hold_study.txt`` beside this record.
