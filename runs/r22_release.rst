r22: release run of release 1.3
===============================

This run takes the release candidate of release 1.3, commit 08238a0, from a clean checkout through ``make signoff RECORD=--record``, which builds every level from the RTL to the GDS, runs the sign-off command and then the project's own checks, the hand-off views and both cluster reads among them, and ``signoff run signoff/cobh_dte.toml --release --out build/signoff-release`` on the same build, started once the first had begun its sign-off command. The testbench is that of the locked copy (``signoff lock`` passes).

Synthesis and every layout stage gave the files of release 1.2: the synthesized netlist (MD5 ddbad425e5114b459d3988cc48e275d2), the placed DEF (0244ef6e1550420e676e7674bc64dbbf), and the final DEF (8528c48343a524c357858a4cf380f449) and netlist (35514a501efa076d5d1f71ae2b827acf). The hand-off's abstract LEF, SPEF and netlist are byte for byte those of release 1.2's release run r19, and its GDS differs from that run's only in the dates of its library and cell records. The four timing views, the cluster's constraints and every table of both cluster reads equal those of run r21.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff RECORD=--record``
     - ``SIGNOFF PASS cobh_dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``, and every project check in the target passed with its failing case; exit 0
     - 110 minutes from the clean checkout, with the release run beside it for 72 of them
   * - ``signoff run --release``
     - ``SIGNOFF PASS cobh_dte: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check finding all 18 main figures within 2% of ``runs/signoff.csv``; exit 0
     - 72 minutes

The record that ``make signoff`` wrote equals the committed one, so the checkout stayed clean. ``make cluster-read`` gave, in both modes at SS and FF, view slack less flat slack from -0.7 to +0.6 ps with no wire at the ports and from -1.0 to +0.4 ps with 100 ohm and 20 fF at each, and ``make cluster-read-bad`` failed each of its five cases as it must. ``runs/r22_signoff.txt`` holds the check lines of both runs and the lines of the project's checks.

What stays open
---------------

The clock slew aim of 55 ps is missed by 0.1 ps at one pin (``signoff/pending``, key ``clock_plan_slew_ss``, run r15). The other open items are those of the README's Release 1.3 and Release 1.2 sections.
