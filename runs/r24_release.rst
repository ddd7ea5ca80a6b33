r24: release run of release 1.4
===============================

This run takes release 1.4, revision 2 of the block made as an ECO on release 1.3's routed database, from clean checkouts of commit 3eabbe6 through ``make signoff RECORD=--record``, which rebuilds release 1.3's layout and runs the sign-off command on it, builds the ECO from that layout, runs the sign-off command's configuration of revision 2 (``signoff/cobh_dte_range_exclude.toml``) and the project's checks on the ECO layout, and through ``signoff run --release`` of both configurations. It took three attempts; the first found a fault in ``make signoff`` itself, which commits fd13524 and 3eabbe6 mend.

.. list-table::
   :header-rows: 1

   * - attempt
     - command
     - verdict
     - time
   * - 1, commit 9b3361f
     - ``make signoff RECORD=--record``
     - exit 2. Both sign-off runs in it ended ``SIGNOFF PASS`` (release 1.3: 29 passed; revision 2: 29 passed), but the project's checks on the ECO layout failed: the power-on check's inner run gave revision 2's RTL to the simulation by overriding ``RTL_FILES``, on which release 1.3's synthesis depends. In a clean checkout the patched copy is newer than release 1.3's netlist, so that run synthesized revision 2 into release 1.3's build folder and rebuilt release 1.3's layout from it, while release 1.3's sign-off ran in the background. The ECO's logic step then stopped on its start checksums ("the final layout is not release 1.3's, which the ECO starts from"), and the logic change's failing case failed, since the rebuilt netlist already held the exclude registers
     - 114 minutes
   * - 1, commit 9b3361f
     - ``signoff run --release``, both configurations, one after the other
     - release 1.3: ``SIGNOFF PASS cobh_dte: 30 passed``, ended before the rebuild; revision 2: stopped by hand, as the build no longer held release 1.3's layout
     - 76 minutes
   * - 2, commit 3eabbe6
     - ``make signoff RECORD=--record``, with both release runs beside it
     - not judged. Four sign-off runs at once took the machine's 47 GB, and the kernel ended the ECO's sign-off run in ``make signoff`` after nine of its checks had reported. Every project check on the ECO layout then passed, each with its failing case, and release 1.3's final DEF and netlist kept their checksums at the end. Release 1.3's sign-off in the same target was ended by hand after that, to give the memory back
     - 63 minutes
   * - 2, commit 3eabbe6
     - ``signoff run signoff/cobh_dte.toml --release``, same build
     - ``SIGNOFF PASS cobh_dte: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, the record check finding all 18 main figures within 2% of ``runs/signoff.csv``; exit 0
     - 92 minutes
   * - 2, commit 3eabbe6
     - ``signoff run signoff/cobh_dte_range_exclude.toml --release``, same build
     - ``SIGNOFF PASS cobh_dte_range_exclude: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with frozen (7 of 7), goals (6 of 6) and the record check (18 of 18) passing; exit 0
     - 89 minutes
   * - 3, commit 3eabbe6
     - ``make signoff RECORD=--record``, alone on the machine
     - ``SIGNOFF PASS cobh_dte_range_exclude: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` and ``SIGNOFF PASS cobh_dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``; every project check on the ECO layout passed with its failing case, release 1.3's final DEF and netlist kept their checksums, and the record that it wrote equals the committed one; exit 0
     - 141 minutes

Commit fd13524 gives the power-on check its own variable, ``POWER_ON_RTL``, for another revision's RTL. Commit 3eabbe6 passes ``-o`` for release 1.3's synthesized netlist and final layout to every inner run of the ECO's build and checks, so that none of them can remake those files; it lets the DRC check of the unsampled windows take its layout from ``DRC_LAYOUT`` instead of overriding ``LAYOUT_DIR``; and it makes ``make signoff`` fail unless release 1.3's final DEF and netlist keep their checksums at its end. That last check was seen to fail on attempt 1's build and to pass on attempts 2 and 3.

Files. Attempts 2 and 3 give release 1.3's synthesized netlist (MD5 ddbad425e5114b459d3988cc48e275d2), placed DEF (0244ef6e1550420e676e7674bc64dbbf), final DEF (8528c48343a524c357858a4cf380f449) and final netlist (35514a501efa076d5d1f71ae2b827acf), and the ECO's final DEF (8b79ce27b4720f4f1fe55ac7a39478bf) and netlist (d74e90b02638a45de8c9995352cf17ee), revision 2's synthesized netlist (1e47e90bc7a2adc09ad74c69d5b87fc3) and the hand-off's abstract LEF and SPEF, all equal to those of run r23.

Project checks on the ECO layout (attempts 2 and 3): the scan shift simulation through all 16 chains (chain 12 of 1,065 registers) and its cut chain; the four-state power-on simulation on revision 2's RTL and the ECO netlist in both release orders and its start without the debug reset; the clock report at SS and FF in both modes; the floorplan check (0 faults; 23 on its bad floorplan); the hand-off check and both cluster reads (every timed port's view slack less flat slack from -0.7 to +0.6 ps with no wire at the ports and from -1.0 to +0.4 ps with 100 ohm and 20 fF, both modes, SS and FF) with their failing cases; revision 2's bench (15 runs) and its two faults; the logic change's failing case (59 inputs differ from revision 1's netlist); the paths before and after; and the DRC of the 23 windows that sign-off's draws never reach, with its failing case. ``runs/r24_signoff.txt`` holds the check lines.

Beside the release run, revision 2's bench ran at seeds 1 to 10 in its patched copy (``make bench-seeds bench-seeds-more`` with ``range_exclude`` added to the runs, commit 3eabbe6's patch): 150 runs, all ``BENCH PASS``, in 93 seconds. ``make signoff`` no longer runs the seeds; up to release 1.3 it ran them on revision 1. The test command of commit 3eabbe6 passed on a clean clone with an empty HOME in 1,352 seconds.

What stays open
---------------

The clock slew aim of 55 ps is missed by 0.1 ps at one pin (``signoff/pending``, key ``clock_plan_slew_ss``, run r15). The other open items are those of the README's Release 1.4, Release 1.3 and Release 1.2 sections.
