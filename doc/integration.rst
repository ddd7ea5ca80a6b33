Cobh-DTE integration notes
==========================

Cobh-DTE is delivered to the cluster as one hard macro, ``cobh_dte``, of 207.846 um by 149.580 um, placed with its long edge north. Its behaviour at the ports is specified in the interface specification (document "Cobh-DTE interface"), and its internal structure in the design specification (document "Cobh-DTE design specification"). This document covers what the cluster needs to place, connect, time and test it. This is the manual of releases 1.3 and 1.4. Release 1.4 carries revision 2 of the block, an ECO on the routed layout of release 1.3 (section Revisions); what follows holds for both unless that section says otherwise. The layout of release 1.3 is that of release 1.2, with the same final netlist and DEF to the checksum: the RTL, the synthesized netlist and the placement of release 1.1, and the clock tree, hold cells and routing of the design specification's clock plan (section "Clock trees"). Release 1.3 changes the timing views, the cluster's constraints and the way the cluster reads the views, and adds a flat read of the block that every view is held to, port by port (section "Timing views"). The layout's figures below come from run r16, which built that layout; the views' figures from run r21, which wrote and read them with ``make handoff``; and the error of release 1.2's views from run r20.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - ``ID``
     - layout
     - hand-off
   * - 1
     - 1.0 to 1.3
     - 0xC0B10001
     - release 1.2's (final DEF MD5 8528c48343a524c357858a4cf380f449)
     - ``make handoff REVISION=1``, into ``build/handoff_revision1``
   * - 2
     - 1.4
     - 0xC0B10002
     - release 1.3's with the ECO of revision 2 (``make eco``, into ``build/eco/range_exclude/layout``)
     - ``make handoff``, into ``build/handoff``

Revision 2 adds the exclude bits of ``FILTER`` (interface, section Revision 2). Its ports, pin shapes and order, outline, abstract, supply pins, clocks and constraints are those of revision 1, so a cluster that integrated revision 1 takes revision 2's GDS, netlist, SPEF and timing views in place of revision 1's with nothing else changed. The ECO adds 51 cells, removes 10 and swaps the threshold flavor of 26 in place, moves none, and reroutes 153 nets (run r23). Its port timing differs from revision 1's by under 1 ps: in the cluster's reads of revision 2's views against its flat netlist, every timed port lies within -1.0 to +0.6 ps, against release 1.3's bounds of 2 ps of optimism and 15 ps of pessimism (run r23). The two exclude registers join scan chain 12 after ``RANGE0_ENABLE``, so that chain is 1,065 registers long in revision 2 and 1,063 in revision 1. The chain lists come with the hand-off build (``scan_chains_tree.txt`` of each layout).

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

The cluster's clock reaches the block's registers through the block's own tree, from the ``core_clk`` pin (``scan_clk`` in shift mode), so the cluster's tree takes that pin as one sink with an insertion delay of its own. That insertion delay is 350 ps at SS and 205.5 ps at FF on ``core_clk``, and 350 and 205.2 ps on ``scan_clk``: the specification's insertion delay to which the block's tree was built, scaled to FF as the block's own tree scales. The cluster delivers the edge at the pin that much before its cores' ``core_clk`` flops, and the reads below place the pin and the flops so. A tree builder that takes a sink's insertion delay from the clock tree paths of a timing view must be given these figures instead, because those paths state the block's earliest and latest sinks (table below), not a point of balance. Because the views carry each register's own arrival (section "Timing views"), a cluster that balances the pin to another figure still gets the flat slack at propagated clocks, and only the skew between its flops and the block's registers moves. The table gives the mean arrival of the block's registers that launch or capture a port on the final layout, with the cluster's clock at the pin in a 50 ps edge, midway between the early and the late arrival under 5% on-chip variation, in ps (``make handoff``, ``clocks_*.csv`` in ``build/handoff/cluster``, run r21). The mean over all registers of each clock is given beside it.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - port registers, SS
     - port registers, FF
     - all registers, SS
     - all registers, FF
   * - ``core_clk``
     - 929
     - 341.1
     - 202.0
     - 344.3
     - 202.2
   * - ``half_clk``
     - 142
     - 400.7
     - 234.8
     - 402.5
     - 236.1
   * - ``quarter_clk``
     - 285
     - 383.3
     - 228.1
     - 383.3
     - 228.1
   * - ``scan_clk`` (shift mode)
     - 1,356
     - 351.8
     - 208.0
     - 342.1
     - 200.6

All three functional clocks enter at one pin, so the cluster balances one insertion delay. With the pin at 350 ps before the cores' ``core_clk`` flops at SS, the block's ``core_clk`` port registers arrive 8.9 ps before those flops, and the ``half_clk`` and ``quarter_clk`` port registers 19.3 and 36.7 ps before the cores' divided flops at 420 ps. The project's clock measurement of run r16, with the block's own driver at the pin, gives 352.0, 410.7 and 390.4 ps over the registers of each tree (design specification, section "Clock trees").

The views also state the spread of the block's tree as minimum and maximum clock tree paths, over the input slew at the clock pin from none to 319 ps. A timer uses these only at ideal clocks, which the views do not serve (section "Timing views").

.. list-table::
   :header-rows: 1

   * - view
     - clock tree path, minimum
     - clock tree path, maximum
     - minimum period
   * - func, SS
     - 287 to 346 ps
     - 404 to 476 ps
     - 1,075 ps
   * - func, FF
     - 167 to 205 ps
     - 238 to 282 ps
     - 594 ps
   * - shift, SS
     - 283 to 340 ps
     - 401 to 471 ps
     - 3,104 ps
   * - shift, FF
     - 165 to 202 ps
     - 236 to 280 ps
     - 1,644 ps

The minimum periods include the block's on-chip variation, which the views of release 1.2 left out (1,016 ps at func SS then).

The three resets are asynchronous at their pins, and each is released through a synchronizer on its own clock. The block bounds the wire from each reset pin to its first synchronizer stage to one ``core_clk`` period, without regard to clock latency, and gives it no hold check. The views state that bound as a setup check that holds no clock latency of the first stage, and the cluster's constraints apply it with ``set_max_delay -ignore_clock_latency 1111`` (section "Timing views"). Their minimum lengths and the order at power-up are in the interface specification, section "Resets".

Timing views
------------

The cluster times the block at propagated clocks. Its clock propagates through its own tree to the block's clock pin, and each arc of a view carries the block's tree from that pin to the register, clock gate or macro pin that launches or captures the port, as the layout has it. An input's setup check is the latest data path from the pin to the register that captures it, plus that register's setup time, less the register's earliest clock arrival; its hold check is the earliest data path, less the hold time, against the latest clock arrival. An output's arcs run from the clock pin's edge through the launching register's clock arrival and its clock to output to the pin, as a late arc and an early arc (the one with an ``sdf_cond``), which a timer takes as parallel arcs: the larger for setup and the smaller for hold. A timer that reads one arc alone must take the late one for setup and the early one for hold, which differ by 31.3 ps on ``trace_valid`` at SS. The views are extracted timing models of the placed and routed block, written from the final layout and its extracted parasitics with one corner loaded (``flow/views.tcl``), without the port drivers and loads of the block's constraints, since the cluster's own drive and load the pins.

Propagated clocks are the only convention under which the arcs can be exact. At an ideal clock a timer takes one clock tree path of the pin off every arc, the latest off those that launch and the earliest off the checks that capture (404 and 287 ps at SS), while the block's port registers arrive anywhere between those figures. Release 1.2's notes had the cluster read the views at ideal clocks, and the comparison with the flat read (run r20, below) found that read optimistic at every port, by up to 188.9 ps. A cluster that times at ideal clocks before its tree is built cannot use the views' arcs as they stand.

On-chip variation is counted once. The views' setup and hold checks hold the block's own variation as sign-off applies it, 5% on every cell and wire and 10% on the register files, whose Liberty is typical only: late data against the early clock for setup, early data against the late clock for hold. No derate that the cluster put on a check could give that, because the two paths of one check take opposite factors. The views' delay arcs are nominal and take the cluster's variation like any cell's: the cluster's constraints set 5% on every cell and wire (``set_timing_derate -cell_delay`` and ``-net_delay``, early 0.95 and late 1.05), which scales the view's late and early output arcs and leaves its checks alone. The views are therefore exact only where the cluster's variation is the block's, 5% on every cell and wire and alike on clock and data paths. With 8% on clock paths and 5% on data paths the view read was optimistic at every port, by up to 12.5 ps at SS and 7.3 ps at FF, because an output's arc holds the block's clock tree but takes the data paths' derate. With 8% everywhere the inputs were up to 38.2 ps optimistic at SS and 19.2 ps at FF (run r21). A cluster with another variation must read the block flat, or write the views again with its derates in the block's constraints (``constraints/boundary.sdc``) by ``make handoff``. No port's delay passes through a register file (the flat read with and without the register files' derate gives the same slack at every port, run r20), so their 10% does not reach the delay arcs. The register files' own setup and hold times carry no margin, in the block's sign-off as in the views: the hold of ``trace_ready`` into the read enable of a FIFO macro, 50 ps at FF, goes into the view as the macro's typical Liberty gives it.

Each reset's check is written in a second model with the divided clocks taken out, so that each first synchronizer stage is clocked from the pin through its gate, and with the first stage's clock pin taken as ideal at no latency. The view's reset check is then the latest wire and cell delay to the first stage plus its setup time, which the cluster's bound of one ``core_clk`` period, ignoring clock latency, compares with what it is: the block's own bound.

Every port is related to ``core_clk`` in the functional views and to ``scan_clk`` in the shift views, because the divided clocks are generated inside the block. The trace port changes and is sampled only at ``half_clk`` edges, and the AHB-Lite slave only at ``quarter_clk`` edges, but a view cannot tell which ``core_clk`` edges those are. A cluster that read the views alone would time these ports within one ``core_clk`` period, with less time than the specification's budgets. ``make handoff`` therefore also writes the cluster's constraints for the block's ports, one file for each mode (``flow/cluster_constraints.py``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cobh_dte_func_cluster.sdc``
     - ``core_clk``, and ``half_clk`` and ``quarter_clk`` as clocks generated from it that rise at the edge where the cluster's divide-by-4 wraps, which is where the cluster asserts ``div_sync`` (interface specification, section "Clocks"); ``scan_mode`` and ``scan_en`` held at 0; the cluster's on-chip variation of 5% on cells and wires and 10% on the register files; the resets' bound of 1,111 ps without clock latency and no hold check; multicycle paths of 2 cycles (hold 1) on the trace port and of 4 cycles (hold 3) on the AHB-Lite slave, counted in ``core_clk`` cycles at the launching end for outputs and at the capturing end for inputs, each with its reason from the RTL; the outside budget of every port group
   * - ``cobh_dte_shift_cluster.sdc``
     - ``scan_clk``; ``scan_mode`` and ``scan_en`` held at 1; the same variation and resets' bound; the tester's budget of 2,500 ps each way at every port

The files name the block's instance ``u_dte`` and take the divided clocks from ports ``half_clk`` and ``quarter_clk``, as the wrapper below has them. The script writes them for the cluster's own names with ``--instance``, ``--core-clock``, ``--half-clock``, ``--quarter-clock``, ``--scan-mode`` and ``--scan-enable``. It writes a multicycle path only where a router session on the final layout (``flow/port_clocks.tcl``) finds every register, clock gate and macro that launches or captures the port on the port's own divided clock, and it stops on any other port. The AHB-Lite inputs that the slave ignores reach no register and get no multicycle path.

The views are read as the cluster would read them, and the block is read flat beside them. A wrapper (``flow/cluster_wrapper.py``) holds the block and one ``DFFHQNx1_ASAP7_75t_R`` at every port of each group, the resets included, on the cluster's clock of that group, and each launching flop has a data input of its own. ``make cluster-read`` times it with the cluster's constraints twice for each mode and corner, in a router session of its own each (``flow/cluster_read.tcl``): once with the timing view as the block, and once with the block's final netlist and its extracted parasitics under the instance, joined to the wrapper's nets by a parasitics file of the wrapper, which both reads take. That file has a resistor of 1 milliohm from each driver to each pin, or at every port a resistor of 100 ohm with 20 fF at the far pin. Each pair of reads runs twice, with no wire at the wrapper's ports and with a wire of 100 ohm and 20 fF at every port, so that the views' load and slew tables are read away from their first points. In both reads the block's clock propagates from its pin, which the cluster's clock reaches in a 50 ps edge, and the wrapper's flops are clocked as ideal pins at the latency of the cluster's tree: 350 ps on ``core_clk`` and ``scan_clk`` and 420 ps on the divided clocks at SS, the specification's insertion delays to which the block was balanced. At FF each figure scales as the block's own tree scales from SS to FF (its mean arrival at FF over that at SS, per clock), because the cores' trees are built from the kit's same buffers and wires: 205.5, 246.4 and 249.9 ps, and 205.2 ps on ``scan_clk``. For every timed port, ``flow/cluster_compare.py`` then takes the setup and hold slack of the worst path through it in each read, and fails where the view's slack is more than 2 ps above the flat slack (optimistic) or more than 15 ps below it (pessimistic), where a read lacks a port or check that the wrapper expects or times one that it does not, and on a missing table, a row of the wrong width, read, mode or corner, a repeated port, or a slack that is no finite number. Each read also fails on a group outside its budget or without a timed port, and on a negative slack. The wrapper lists the setup and hold checks that each port must have in both reads. ``make cluster-read-bad`` shows the failing cases: the functional read without the multicycle paths fails the trace and AHB-Lite budgets, a copy of the func SS view with the arcs of ``trace_valid`` 20 ps faster fails the comparison as 20.3 ps optimistic, and a view read without the row of one port, reads without the AHB-Lite outputs and a view read with a slack that is no number fail it too.

The functional reads of run r21 with no wire at the ports, in ps, worst slack of each group, flat read against view read:

.. list-table::
   :header-rows: 1

   * - group
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - retirement inputs
     - 708.1 / 708.7
     - 169.1 / 169.4
     - 903.9 / 904.0
     - 73.2 / 73.4
   * - ``div_sync``
     - 806.0 / 805.7
     - 163.0 / 163.3
     - 935.8 / 935.6
     - 77.7 / 77.8
   * - ``trace_ready``
     - 1,539.9 / 1,539.6
     - 239.6 / 239.9
     - 1,871.9 / 1,871.8
     - 111.3 / 111.4
   * - ``trace_valid``, ``trace_data``
     - 1,841.9 / 1,841.2
     - 75.7 / 75.7
     - 2,010.9 / 2,010.3
     - 24.0 / 23.9
   * - AHB-Lite inputs
     - 3,292.0 / 3,291.7
     - 220.2 / 220.5
     - 3,887.9 / 3,887.7
     - 102.7 / 102.8
   * - AHB-Lite outputs
     - 4,061.3 / 4,060.6
     - 52.3 / 52.3
     - 4,193.7 / 4,193.1
     - 13.6 / 13.6
   * - scan inputs
     - 708.6 / 708.3
     - 164.2 / 164.5
     - 904.5 / 904.4
     - 70.6 / 70.7
   * - scan outputs
     - 727.9 / 727.2
     - 60.2 / 60.1
     - 893.9 / 893.2
     - 16.3 / 16.2
   * - resets (bound)
     - 928.0 / 927.7
     - no hold check
     - 1,017.3 / 1,017.2
     - no hold check

At every port of both modes, at SS and FF, setup and hold, the view's slack lies between 0.73 ps below and 0.63 ps above the flat slack with no wire at the ports (2,291 checks in each mode and corner; half of them within 0.30 ps at SS and 0.15 ps at FF in functional mode, 0.41 and 0.21 ps in shift mode), and between 1.04 ps below and 0.36 ps above it with the wire. Both reads time the same ports: every port but the clock pins, ``scan_mode``, ``scan_en`` and the nine AHB-Lite inputs that reach no register. What is left comes from the tables: each arc is read between the slew and load points at which it was written, and its values are rounded to 0.01 ps. The least slack of a read is the hold at the cluster's flops that capture the AHB-Lite outputs at FF, 13.6 ps, where those flops sit at the scaled latency of 249.9 ps and the block's ``quarter_clk`` port registers arrive at 228.1 ps on average. The scan outputs keep 14.0 ps of hold in shift mode at FF. A cluster whose tree clocks these flops later than the reads do must repair their hold. In shift mode every group keeps more than 6,100 ps of margin on the tester's budget.

Run r20 read the views of release 1.2, rebuilt from that release's scripts on this same layout, as release 1.2's notes had the cluster read them: at ideal clocks, with release 1.2's cluster constraints. Against the flat read above, that read was optimistic at every timed port, most of all on the inputs and on the hold of the outputs:

.. list-table::
   :header-rows: 1

   * - group, check
     - optimism, SS
     - optimism, FF
     - main cause
   * - retirement inputs, setup
     - 95.6 to 100.2
     - 56.4 to 59.7
     - the earliest clock tree path (287 ps) taken off at an ideal clock, where the cores' flops launch at 350 ps; the block's variation left out of the check
   * - AHB-Lite inputs, setup
     - 154.8 to 188.9
     - 94.4 to 110.0
     - the same, with the cores' ``quarter_clk`` flops at 420 ps, and the variation of a data path of about 800 ps
   * - trace and AHB-Lite outputs, hold
     - 147.5 to 153.0
     - 87.8 to 92.4
     - the latest clock tree path (404 ps) taken off where the cores' divided flops capture at 420 ps, and the cluster's variation not applied to the nominal arc
   * - trace and AHB-Lite outputs, setup
     - 22.3 to 28.4
     - 9.4 to 15.3
     - the cluster's variation not applied to the nominal arc

The resets were not in release 1.2's read. The parts of each port's error, by step, stand in ``runs/r20_view_study.rst``.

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

In release 1.1 no endpoint's worst hold path in functional mode started at ``trace_ready``, and sign-off gave the port no hold slack. In release 1.2 the read enable of a FIFO macro has its worst hold path from ``trace_ready``, which gives the port 69.1 ps at FF, and the wrapper reads above give it 111.3 ps against the cores' tree (run r21). The least hold slack at a port, 9.8 ps, is at an AHB-Lite input in shift mode at FF, where the tester's budget has no minimum delay. The least hold slack of the block is no longer at a port. It is 9.5 ps at FF in both modes, inside the block at a register file's read address. The smallest functional margins are 205.4 ps of setup on the retirement inputs beyond their 600 ps budget and 10.7 ps of hold on the scan inputs. A cluster whose wires to these pins take more than their budget, or arrive earlier than the budget's minimum, must keep within these margins.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of 1,063 to 1,067 registers each. Shift runs on ``scan_clk`` at 100 MHz with ``scan_mode`` and ``scan_en`` high, and ``scan_clk`` takes the same branches of the tree as ``core_clk``. Every scan flop of the kit has only an inverted output, so each bit leaves a chain inverted once per register that it passed. Lockup latches stand where a chain passes from one clock branch to another. In functional mode ``scan_mode`` and ``scan_en`` must be low, and the chain ports are timed there at half a ``core_clk`` period each way, so that both ends of every chain have hold margin.

What is not covered
-------------------

The flat read is the block inside a wrapper, not inside the cluster: one kit flop at each port with no wire between, the cluster's tree as ideal latencies at its flops, and a 50 ps edge at the block's clock pin. The views were compared with it at that edge, at an ideal edge and at a 150 ps edge, and agreed within 1.1 ps at each (run r21); their tables reach from no slew to 319 ps at the clock pin. With 80 fF at the far end of every port's wire, where the kit flop's edge at an input passes the 320 ps that the views allow, the view read of three valid inputs was up to 6.8 ps optimistic in hold (run r21); a cluster must keep its edges at the block's pins within the views' limits. The router's timer lengthens a gate whose inputs carry one signal, as when two of the block's pins are driven from one net; a view's pins are independent, so a cluster that drives two ports from one signal must read the block flat to see that (the wrapper's launching flops once shared one data input, and the flat read then gave the AHB-Lite inputs up to 43 ps less slack, run r20). The register files are black boxes in the GDS, with typical-only timing and the kit's stated power, so every figure that rests on them is an estimate. Sign-off's figures of run r16 come from its placement, routing, timing, power and IR checks on the final layout. The release runs r17 to r19 signed release 1.2's layout off; the release run of release 1.3 is recorded in the README.
