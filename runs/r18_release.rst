r18: second release run of release 1.2
======================================

This run takes the release candidate of release 1.2, commit 3e3d695, from a clean checkout through ``make signoff RECORD=--record``, which builds every level from the RTL to the GDS, runs the sign-off command and then the project's own checks, and ``signoff run signoff/cobh_dte.toml --release --out build/signoff-release`` on the same build. The testbench is that of release 1.1 and of the locked copy (``signoff lock`` passes). Since run r17 only the project's DRC check of the windows that sign-off never draws and the documents changed.

Synthesis and every layout stage gave the files of runs r16 and r17: the synthesized netlist (MD5 ddbad425e5114b459d3988cc48e275d2), the placed DEF (0244ef6e1550420e676e7674bc64dbbf), and the final DEF (8528c48343a524c357858a4cf380f449) and netlist (35514a501efa076d5d1f71ae2b827acf).

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff RECORD=--record``
     - every sign-off check had passed that had ended (23 passed; not applicable: frozen, antenna, rebuilt, levels) when the session's stop ended the target, with ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults`` and ``record`` still to end; no verdict line
     - 93 minutes from the clean checkout until the stop, with the release run beside it
   * - ``signoff run --release``
     - ``SIGNOFF PASS cobh_dte: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check finding all 18 main figures within 2% of ``runs/signoff.csv``; exit 0
     - 76 minutes

The project's checks that ``make signoff`` runs after the sign-off command (scan shift, power-on, clock measurement, floorplan, hand-off views and the cluster's read, the bench with its own checks at seeds 1 to 10, the skid proof and the DRC check of the unsampled windows, each with its failing case) were also run by hand beside it, on the same build of the same clean checkout, while the sign-off command was running; every one passed, with exit 0, and the DRC check found no other rule in its 23 windows. The release run is therefore complete, and ``make signoff`` is not: release 1.2 stays open until it runs to its end from a clean checkout. ``runs/r18_signoff.txt`` holds the check lines of both runs and of those checks.

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (release 1.1)
     - r18 (release 1.2)
   * - setup / hold slack, worst of both modes and all corners (sign-off)
     - +18.0 / +8.7 ps
     - +39.3 / +9.5 ps
   * - hold cells and their area
     - 8,836, 737.7 um2
     - 2,097, 166.3 um2
   * - ``core_clk`` skew, spread at crossing flops, worst clock slew (func, SS, the project's clock measurement)
     - 74.3, 68.1, 58.9 ps
     - 54.8, 66.5, 55.1 ps
   * - insertion delay of ``core_clk``, ``half_clk``, ``quarter_clk`` (func, SS)
     - 354.8, 433.2, 414.8 ps
     - 352.0, 410.7, 390.4 ps
   * - placed instances, cell area, utilization (sign-off)
     - 77,614, 12,010 um2, 58.2%
     - 70,898, 11,432 um2, 56.2%
   * - workload power, IR drop (sign-off)
     - 160.1 mW, 2.62%
     - 158.8 mW, 2.62%
   * - wire length (sign-off)
     - 514,534 um
     - 556,177 um
   * - DRC windows of the project's own check
     - 23, no other rule (run r12)
     - 23, no other rule

What stays open
---------------

The clock slew aim of 55 ps is missed by 0.1 ps at one pin (``signoff/pending``, run r15). The other open items are those of the README's Release 1.2 section.
