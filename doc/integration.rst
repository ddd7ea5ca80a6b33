Cobh-DTE integration notes
==========================

Cobh-DTE is delivered to the cluster as one hard macro, ``cobh_dte``, of 207.846 um by 149.580 um, placed with its long edge north. Its behaviour at the ports is specified in the interface specification (document "Cobh-DTE interface"), and its internal structure in the design specification (document "Cobh-DTE design specification"). This document covers what the cluster needs to place, connect, time and test it. This is the manual of release 1.2, whose layout is new. The RTL, the synthesized netlist and the placement are those of release 1.1, and the clock tree, the hold cells and the routing were built again (design specification, section "Clock trees"). The figures below come from run r16, which built that layout and measured it, and ``make handoff`` built the views from it and read them in the same run r16.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the final layout and checks them against it. No view is kept in the repository, because each is rebuilt from the committed scripts.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cobh_dte.gds``
     - the layout, with the 18 register-file macros as empty cells named ``fakeregfile_128x64``, to be replaced by the memory's own layout at die assembly
   * - ``cobh_dte.lef``
     - the abstract: size, signal pins on M5 and M7, ``VDD`` and ``VSS`` on M8 and M9, and obstructions over the whole block on M1 to M9
   * - ``cobh_dte.v``
     - the final netlist, without taps, fill and other cells that have no logic
   * - ``cobh_dte.spef``
     - the parasitics of the final layout, one extraction for both corners
   * - ``cobh_dte_func.sdc``, ``cobh_dte_shift.sdc``
     - the block's constraints of each mode as sign-off reads them, with the port budgets resolved against the layout's clock arrivals
   * - ``cobh_dte_func_SS.lib``, ``cobh_dte_func_FF.lib``, ``cobh_dte_shift_SS.lib``, ``cobh_dte_shift_FF.lib``
     - the timing views, one for each mode and corner
   * - ``cobh_dte_func_cluster.sdc``, ``cobh_dte_shift_cluster.sdc``
     - the cluster's constraints for the block's ports in each mode (section "Timing views")
   * - ``cobh_dte_pins.csv``
     - the pin placement: name, direction, layer, centre and edge of every signal pin

The check (``flow/check_views.py``) requires the abstract to have the die's size and the layout's pins on the same layers and places, the netlist and every timing view to have exactly the layout's ports, every timing view to state the die area, every port except those listed below to have a timing arc or check against the mode's clock, and every delay in a fast view to be shorter than in the slow view of its mode. It also compares each cluster constraint file with the block's constraints of the same mode. Every clock of the block must be defined there, the divided clocks with the block's edges, and every port that the block times on a divided clock must have its setup and hold multicycle pair, while no other port may have one. ``make handoff-check-bad`` gives it fast views that carry the slow delays and a functional cluster file without ``quarter_clk`` and without the hold multicycle path of ``trace_ready``, and passes only if the check reports all three.

Placement and pins
------------------

The 1,120 pins of the wide interfaces sit on the north edge in the cluster's order: the retirement ports of core 0 to core 7 from west to east, then the trace port, then the AHB-Lite slave. Each pin is 0.384 um long at the edge, and consecutive pins alternate between M5 and M7 at a pitch of about 0.179 um. The other 40 pins (``core_clk``, ``scan_clk``, ``div_sync``, the three resets and the scan ports) sit on M5 in the middle of the south edge, between 82.3 um and 124.4 um from the west edge. The order assumes the block in R0, and a mirrored copy reverses the cores' order along the edge.

The obstructions cover every layer over the whole block, so the cluster routes no wire across it. A wire reaches a pin from outside the block's edge on the pin's own layer.

Register-file abstract
----------------------

The block was routed against a copy of the kit's abstract of ``fakeregfile_128x64`` whose M4 supply stripes start 72 nm east of the pin column, as the kit's 64x64 register file has them. The kit's own 128x64 abstract starts them 24 nm from the pins, closer than the wide-metal spacing of M4, so that every wire landing on a pin beside a stripe breaks the spacing rule (design review, finding P1). Pins, size and obstructions of the copy are the kit's, and ``flow/macro_abstract.py`` writes it at build time. The macro views used at die assembly must keep the 72 nm spacing, or the block must be routed again against the real abstract.

Power
-----

``VDD`` and ``VSS`` are 19 vertical M9 straps each, 1.6 um wide at a pitch of 10.8 um, with horizontal M8 straps below them. The cluster connects to the M9 straps from above.

The block's static IR drop, with every M9 strap taken as an ideal supply, is 2.52% on ``VDD`` and 2.62% (18.3 mV of 0.7 V) on ``VSS``, at the 158.8 mW of the sign-off workload at the typical corner (run r16). Of that power, 138.6 mW are the 18 register files: the power that the kit's macro Liberty gives, plus 3 mW on every register file from the limits, the two FIFO macros included, for which the specification gives 2 mW. The block therefore leaves 0.38% of the specification's 3% (about 2.7 mV) to the cluster's and the die's grids, if the limit is one for all levels. The figure is an estimate, because the register files have no power model of their own. At the specification's 3 mW per dictionary macro and 2 mW per FIFO macro alone the block would draw about 72 mW.

Clocks and resets
-----------------

``core_clk`` is the only functional clock port. The block divides it into ``half_clk`` and ``quarter_clk`` with clock gates that pass every second and every fourth ``core_clk`` pulse, so each divided clock rises with a ``core_clk`` edge and is high for one ``core_clk`` phase. ``div_sync``, timed as an input on ``core_clk``, aligns the divided edges with the cluster's dividers (interface specification, section "Clocks"). The cluster asserts it at the edge where its own divide-by-4 wraps, and from then on every fourth ``core_clk`` edge is a ``quarter_clk`` edge and every second one a ``half_clk`` edge, in the block and in the cluster alike. The cluster's constraints (section "Timing views") define the cluster's divided clocks in that phase.

The insertion delay from the ``core_clk`` pin to the registers averages 352.0 ps at the slow corner in functional mode, against an aim of 350 ps, and 410.7 and 390.4 ps on the ``half_clk`` and ``quarter_clk`` branches against an aim of 410 ps (the project's clock measurement, run r16). The specification asks 420 ps of the divided clocks. Their trees aim 10 ps lower, so that the crossing flops stay within the specification's 80 ps of the ``core_clk`` flops (design specification, section "Clock trees"). ``quarter_clk`` comes out 19.6 ps under its aim, and every mean lies within 10% of the specification's figure. Sign-off's mean arrival at the port registers alone is 342.2, 401.2 and 381.5 ps (run r16). The cluster balances its tree to the block's pin with these figures. The views state the spread of the tree from the pin as minimum and maximum clock tree paths.

.. list-table::
   :header-rows: 1

   * - view
     - clock tree path, minimum
     - clock tree path, maximum
     - minimum period
   * - func, SS
     - 287 to 346 ps
     - 404 to 476 ps
     - 1,016 ps
   * - func, FF
     - 167 to 205 ps
     - 238 to 282 ps
     - 562 ps
   * - shift, SS
     - 283 to 340 ps
     - 401 to 471 ps
     - 2,971 ps
   * - shift, FF
     - 165 to 202 ps
     - 236 to 280 ps
     - 1,581 ps

The ranges run over the input slew at the clock pin, from none to 319 ps.

The three resets are asynchronous at their pins, and each is released through a synchronizer on its own clock. The views give them a setup check alone, from the block's bound of one ``core_clk`` period on the wire to the first synchronizer stage, and no hold check. Their minimum lengths and the order at power-up are in the interface specification, section "Resets".

Timing views
------------

Each view was written with one corner loaded, so the fast views keep the fast corner's delays. They hold no port drivers, loads or derates, so the cluster applies its own driving cells, loads and on-chip variation to the block's arcs as to any cell. Paths that stay inside the block are not in the views. Sign-off timed them with 5% on-chip variation and 10% on the register files, whose timing is typical only.

Every port is related to ``core_clk`` in the functional views and to ``scan_clk`` in the shift views, because the divided clocks are generated inside the block. The trace port changes and is sampled only at ``half_clk`` edges, and the AHB-Lite slave only at ``quarter_clk`` edges, but a view cannot tell which ``core_clk`` edges those are. A cluster that read the views alone would time these ports within one ``core_clk`` period, with less time than the specification's budgets. ``make handoff`` therefore also writes the cluster's constraints for the block's ports, one file for each mode (``flow/cluster_constraints.py``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cobh_dte_func_cluster.sdc``
     - ``core_clk``, and ``half_clk`` and ``quarter_clk`` as clocks generated from it that rise at the edge where the cluster's divide-by-4 wraps, which is where the cluster asserts ``div_sync`` (interface specification, section "Clocks"); multicycle paths of 2 cycles (hold 1) on the trace port and of 4 cycles (hold 3) on the AHB-Lite slave, counted in ``core_clk`` cycles at the launching end for outputs and at the capturing end for inputs, each with its reason from the RTL; the outside budget of every port group
   * - ``cobh_dte_shift_cluster.sdc``
     - ``scan_clk``, and the tester's budget of 2,500 ps each way at every port

The files name the block's instance ``u_dte`` and take the divided clocks from ports ``half_clk`` and ``quarter_clk``, as the wrapper below has them. The script writes them for the cluster's own names with ``--instance``, ``--core-clock``, ``--half-clock`` and ``--quarter-clock``. It writes a multicycle path only where a router session on the final layout (``flow/port_clocks.tcl``) finds every register, clock gate and macro that launches or captures the port on the port's own divided clock, and it stops on any other port. The AHB-Lite inputs that the slave ignores reach no register and get no multicycle path.

The views were read as the cluster would read them. A wrapper (``flow/cluster_wrapper.py``) holds the timing view of the block and one ``DFFHQNx1_ASAP7_75t_R`` at every port of each group, on the cluster's clock of that group, and ``make cluster-read`` times it with the cluster's constraints in one router session for each mode and corner (``flow/cluster_read.tcl``). The clocks are ideal, and at an ideal clock the timer takes the view's clock tree path off its arcs, as for a cluster whose tree is balanced to the block's. For each group the read gives the latest arrival at the block's output pins against the divided period less the outside budget, and the block's required time at its input pins against the outside budget, both counted from the cluster's launching edge. It fails on a negative margin or slack, and on a group without a timed port. ``make cluster-read-bad`` reads the functional view with the multicycle paths taken out and passes only if the trace and AHB-Lite groups fail their budgets. The functional read of run r16 is as follows, in ps.

.. list-table::
   :header-rows: 1

   * - group
     - budget
     - at the pins, SS
     - limit
     - setup slack, SS
     - hold slack, SS
     - hold slack, FF
   * - retirement inputs
     - 600
     - required at 895.4
     - 600.0
     - 808.4
     - 245.6
     - 117.2
   * - ``div_sync``
     - 500
     - required at 967.0
     - 500.0
     - 900.0
     - 238.9
     - 120.7
   * - ``trace_ready``
     - 1,000
     - required at 1,777.0
     - 1,000.0
     - 1,708.4
     - 261.4
     - 127.9
   * - ``trace_valid``, ``trace_data``
     - 1,000
     - arrival 255.9
     - 1,222.0
     - 1,870.3
     - 224.4
     - 111.8
   * - AHB-Lite inputs
     - 1,800
     - required at 3,551.2
     - 1,800.0
     - 3,480.9
     - 247.1
     - 114.4
   * - AHB-Lite outputs
     - 1,800
     - arrival 195.4
     - 2,644.0
     - 4,086.7
     - 199.8
     - 104.6
   * - scan inputs
     - 555
     - required at 872.5
     - 555.0
     - 805.7
     - 241.6
     - 113.8
   * - scan outputs
     - 555
     - arrival 239.9
     - 556.0
     - 809.1
     - 149.8
     - 69.0

In shift mode every group has at least 6,340 ps of margin on the tester's budget, and the least hold slack is 69.0 ps (scan outputs at FF). The timer takes the view's latest clock tree path (404 ps at SS) off the arcs that launch and the earliest (287 ps) off the checks that capture, whereas the block's registers arrive at 332 ps on ``core_clk``, 390 ps on ``half_clk`` and 371 ps on ``quarter_clk`` on average. Against a tree balanced to those averages, the read is optimistic by up to 104 ps on input setup, 72 ps on input hold and 72 ps on output arrival at SS. Every figure at SS in the table is larger than that. The two paths now lie closer to the register means than in release 1.1, so the read is less optimistic than it was.

The ports without arcs are ``scan_en`` and ``scan_mode`` (constant in each mode by case analysis), the clock of the other mode, and the AHB-Lite inputs that the slave ignores (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and ``ahb_htrans[0]``). The Liberty area is the die area (31,089.6 um\ :sup:`2`), which the view writer takes from the layout, so that the cluster counts the block's footprint. The cells and macros take 16,386 um\ :sup:`2` of it.

Margins at the ports
--------------------

The cluster inherits the block's slack at its ports. The table gives sign-off's figures of run r16 in ps, at the block's own port budgets (those of the specification, and the tester's 2,500 ps each way in shift mode). For an output it is the worst slack at its pins, and for an input the least slack among the endpoints whose worst path starts at one of its pins. Hold is worst at FF in both modes.

.. list-table::
   :header-rows: 1

   * - port group
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - retirement inputs
     - 205.4
     - 12.8
     - 6,923.3
     - 15.3
   * - ``div_sync``
     - 377.8
     - 17.5
     - 6,995.6
     - 20.0
   * - ``trace_ready``
     - 606.5
     - 69.1
     - 6,677.5
     - 20.4
   * - ``trace_valid``, ``trace_data``
     - 876.3
     - 62.0
     - 6,860.8
     - 92.2
   * - AHB-Lite inputs
     - 1,752.0
     - 52.7
     - 6,225.7
     - 9.8
   * - AHB-Lite outputs
     - 2,276.2
     - 63.0
     - 6,926.3
     - 85.9
   * - ``scan_in``
     - 229.2
     - 10.7
     - 6,902.0
     - 13.2
   * - ``scan_out``
     - 185.3
     - 53.8
     - 6,865.4
     - 51.6
   * - resets (bound of one ``core_clk`` period)
     - 1,018.9
     - no hold check
     - 1,018.9
     - no hold check

In release 1.1 no endpoint's worst hold path in functional mode started at ``trace_ready``, and sign-off gave the port no hold slack. In release 1.2 the read enable of a FIFO macro has its worst hold path from ``trace_ready``, which gives the port 69.1 ps at FF, and the wrapper read above gives it 127.9 ps. The least hold slack at a port, 9.8 ps, is at an AHB-Lite input in shift mode at FF, where the tester's budget has no minimum delay. The least hold slack of the block is no longer at a port. It is 9.5 ps at FF in both modes, inside the block at a register file's read address. The smallest functional margins are 205.4 ps of setup on the retirement inputs beyond their 600 ps budget and 10.7 ps of hold on the scan inputs. A cluster whose wires to these pins take more than their budget, or arrive earlier than the budget's minimum, must keep within these margins.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of 1,063 to 1,067 registers each. Shift runs on ``scan_clk`` at 100 MHz with ``scan_mode`` and ``scan_en`` high, and ``scan_clk`` takes the same branches of the tree as ``core_clk``. Every scan flop of the kit has only an inverted output, so each bit leaves a chain inverted once per register that it passed. Lockup latches stand where a chain passes from one clock branch to another. In functional mode ``scan_mode`` and ``scan_en`` must be low, and the chain ports are timed there at half a ``core_clk`` period each way, so that both ends of every chain have hold margin.

What is not covered
-------------------

The views were checked against the layout and against each other, and read through a wrapper with the cluster's constraints, but the block's timing in the views has not been compared with a flat analysis of the block inside a cluster. The register files are black boxes in the GDS, with typical-only timing and the kit's stated power, so every figure that rests on them is an estimate. Sign-off's figures of run r16 come from its placement, routing, timing, power and IR checks on the final layout. The release runs r17 to r19 ran every sign-off check and the failing cases of the view checks (``make handoff-check-bad`` and ``make cluster-read-bad``) on the same layout, and all of them passed; run r19 signed release 1.2 off.
