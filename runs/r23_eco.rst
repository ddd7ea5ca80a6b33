r23: revision 2 as an ECO on release 1.3's routed database
===========================================================

This run builds revision 2 of the block (exclude ranges in ``FILTER``, ``ID`` 0xC0B10002) with ``make eco`` from release 1.3's final database as make rebuilds it (final DEF MD5 8528c48343a524c357858a4cf380f449, netlist 35514a501efa076d5d1f71ae2b827acf), and judges the result with the sign-off command's configuration of revision 2 (``signoff/cobh_dte_range_exclude.toml``) and the project's checks on the ECO layout (``make eco-checks``).

Method
------

The change is made by gates instantiated at the changed nets, not by copying cones from the resynthesized netlist. Synthesis flattens the range logic, so the nets of the two netlists share no names, and a copied cone would bring each lane's 32-bit comparators along (several hundred cells) where the old ones can be kept. ``flow/eco_logic.py`` reads release 1.3's routed netlist with the kit's cell functions and simulates it from named sources over 1,024 random patterns, the register offsets drawn from the map so that the decodes are met. It finds each lane's selected term (type and range pass) and the lane's comparator ends by their values, with the range enable as the care set, and the slave's write, reset and read-data terms the same way. It then writes the edit list, applies it to its copy of the netlist, and simulates the result against the resynthesized revision 2 at every register, clock gate and macro input and every output, over three further sets of 1,024 patterns (59,793 inputs, none differing). Against revision 1's netlist the same comparison fails at 59 inputs (``make eco-logic-bad``). The patched RTL is synthesized for the proofs, and the sign-off command's equivalence checks prove the ECO netlist against it and against the RTL.

Logic change
------------

.. list-table::
   :header-rows: 1

   * - part
     - cells added
     - cells removed
     - pins moved to other nets
     - new nets
   * - slave: the two exclude registers with their next-state gates, and the include and exclude terms formed once
     - 16
     - 0
     - 0
     - 16
   * - scan: the new registers after ``RANGE0_ENABLE`` in chain 12
     - 0
     - 0
     - 1
     - 0
   * - read data: ``ID`` bits 0 and 1, ``FILTER`` bits 2 and 3
     - 3
     - 0
     - 4
     - 3
   * - lane 0, 2, 4, 6, 7 (whole comparator ends)
     - 3 each
     - 1 each
     - 0
     - 2 each
   * - lane 1, 5 (both ranges from their two ends)
     - 5, 6
     - 3, 1
     - 0
     - 4, 5
   * - lane 3 (range 0 from its two ends)
     - 4
     - 1
     - 0
     - 3
   * - total
     - 49
     - 10
     - 5
     - 43

In each lane the new term drives the net that the old selected term drove, so the buffers and gates behind it into ``f_traced`` and ``f_filtered`` stay. The old merging gates are left without loads and removed. The lane gates are SLVT cells of double drive, placed where the removed gate stood. The registers hang on the ``quarter_clk`` leaf of the range enables (``clknet_leaf_1__018206_``) and take their scan enable.

Stages and results
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - what changed
     - result
   * - ``1_logic``
     - the edits; new cells placed with every other cell locked (displacement at most 2.5 um), fill lifted and given back but for 55 fill cells where new cells stand
     - placement legal
   * - ``2_route``
     - incremental global route of the 98 nets whose pins changed, their wires removed; detailed route (2 s)
     - 0 router violations
   * - ``3_repair_func``
     - extracted; setup repair by threshold swaps in place to a 25 ps aim (26 cells swapped, none moved); hold repair
     - ``core_clk`` setup at SS 1.8 ps before the repair, 26.9 ps after; no hold miss
   * - ``4_repair_shift``
     - hold repair in shift mode: 2 hold cells on the new scan hop
     - 0 router violations
   * - ``final``
     - plain fill in the gaps, extraction, GDS
     - 70,957 instances, utilization 55.8%

Worst slack before (release 1.3) and after (``make eco-paths``, the flow's extraction, in ps). The changed cones end at the lanes' filter stage, the read data registers and the range enable and exclude registers; the 100 worst other ends are matched end by end.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - changed cones, before
     - after
     - 100 worst ends outside, before
     - after
     - largest change at one of them
   * - func SS setup
     - 38.7
     - 26.9
     - 35.6
     - 35.6
     - +0.3
   * - func SS hold
     - 88.4
     - 88.4
     - 37.3
     - 37.3
     - +1.1
   * - func FF setup
     - 767.6
     - 738.3
     - 331.1
     - 331.0
     - +0.3
   * - func FF hold
     - 24.1
     - 24.1
     - 10.6
     - 10.6
     - +0.5
   * - shift SS hold
     - 68.5
     - 69.0
     - 37.3
     - 37.3
     - +1.1
   * - shift FF hold
     - 16.1
     - 16.3
     - 10.6
     - 10.6
     - -0.7

Sign-off of the ECO layout
--------------------------

``signoff run signoff/cobh_dte_range_exclude.toml --only logic,timing,layout,decks`` on this layout ended ``SIGNOFF PARTIAL``, with all 22 checks that it ran passed and antenna not applicable: frozen (ports, pins, pin order, outline, placement and clock tree of release 1.3, with the 10 removed gates and the 2 added registers excepted), equiv, rtl, structure, crossings, placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r22)
     - revision 2 (r23)
   * - cells added, removed, resized, moved
     - n/a
     - 51, 10, 26, 0
   * - nets rerouted
     - n/a
     - 153 (98 nets whose pins changed, the repairs' nets and the neighbours that the router moved)
   * - placed cells
     - 70,898
     - 70,939
   * - utilization
     - 56.2%
     - 56.2%
   * - worst setup slack (func SS)
     - +39.3 ps
     - +31.0 ps
   * - worst hold slack
     - +9.5 ps (func FF)
     - +9.3 ps (shift FF; func FF +9.5 ps)
   * - core_clk skew, insertion (func SS, the project's clock report)
     - 54.8 ps, 352.0 ps
     - 54.7 ps, 352.1 ps
   * - clock slew (sign-off)
     - 32.9 ps
     - 32.9 ps
   * - power, IR drop
     - 158.8 mW, 2.62%
     - 158.8 mW, 2.62%

The project's checks on the ECO layout (``make eco-checks``) passed, each with its failing case: the scan shift simulation through all 16 chains (chain 12 now 1,065 registers), the four-state power-on simulation on revision 2's RTL and the ECO netlist, the clock report at SS and FF in both modes (targets met), the floorplan check on the final DEF, the hand-off check and both cluster reads of revision 2's views against its flat netlist (every timed port within -0.7 to +0.6 ps with no wire at the ports and -1.0 to +0.4 ps with 100 ohm and 20 fF, both modes, SS and FF), and the DRC of the windows that sign-off's draws never reach. The bench of revision 2 was not yet in the patch at that time, so its runs failed on ``ID``. With the bench patch in, ``make eco-bench`` passed all 15 runs, ``range_exclude`` among them, and ``make eco-bench-bad`` failed its two faults (exclude ranges inverted, exclude bits a cycle late) with their messages. The sign-off command's function checks of revision 2 (commit aa8bcb7's patch) passed: bench, coverage 99.75% of lines and 98.9% of branches, mutants 28 of 30 and 19 of 20 in control logic. The survivors are those of revision 1: lane 5's clock gate enable held at 1, which costs only power, and one index bit of lane 1 inverted at every access, which renames sets; none fell on the exclude logic.

What stays open
---------------

A whole run of the revision 2 configuration on the same layout, with the bench patch in (``signoff run signoff/cobh_dte_range_exclude.toml --record``, commit bff58c9's sources), then ended ``SIGNOFF PASS cobh_dte_range_exclude: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``: gate simulation on the synthesized and the ECO netlist, goals (cells moved 0, cells added 51, nets rerouted 153) and every check above among them. It wrote the configuration's 16 main figures into ``runs/signoff.csv`` beside release 1.3's, which it kept. This is not yet the release run: that runs ``make signoff`` and ``signoff run --release`` of both configurations from a clean checkout of the release commit. The picture ``r23_route.png`` is the routed ECO with the supply layers above M7 hidden; the change's cells are too few to see at that scale.
