r19: third release run of release 1.2
=====================================

This run takes the release candidate of release 1.2, commit 3e3d695, once more from a clean checkout through ``make signoff RECORD=--record``, which builds every level from the RTL to the GDS, runs the sign-off command and then the project's own checks, and ``signoff run signoff/cobh_dte.toml --release --out build/signoff-release`` on the same build, started once the first had begun its sign-off command. Run r18 on the same commit had passed the release run, but the session's stop had ended ``make signoff`` before its verdict. The testbench is that of release 1.1 and of the locked copy (``signoff lock`` passes).

Synthesis and every layout stage gave the files of runs r16 to r18: the synthesized netlist (MD5 ddbad425e5114b459d3988cc48e275d2), the placed DEF (0244ef6e1550420e676e7674bc64dbbf), and the final DEF (8528c48343a524c357858a4cf380f449) and netlist (35514a501efa076d5d1f71ae2b827acf).

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff RECORD=--record``
     - ``SIGNOFF PASS cobh_dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` (the record check writes the figures in this target and compares nothing), and every project check in the target passed with its failing case; exit 0
     - 111 minutes from the clean checkout, with the release run beside it for 89 of them
   * - ``signoff run --release``
     - ``SIGNOFF PASS cobh_dte: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check finding all 18 main figures within 2% of ``runs/signoff.csv``; exit 0
     - 89 minutes

The record that ``make signoff`` wrote equals the committed one, so the checkout stayed clean. The project's DRC check of the windows that sign-off never draws gave: 23 windows, none with markers of a rule that the windows sign-off passed do not show. ``runs/r19_signoff.txt`` holds the check lines of both runs and the lines of the project's checks.

The figures are those of run r18 (its record's table), since the layout is the same file.

What stays open
---------------

The clock slew aim of 55 ps is missed by 0.1 ps at one pin (``signoff/pending``, run r15). The other open items are those of the README's Release 1.2 section.
