r09: release 1.0
================

This run signs off release 1.0, commit 9d19c6b, from a clean checkout: ``make signoff RECORD=--record``, which builds every level from the RTL to the GDS, runs the sign-off command and then the project's own checks, and ``signoff run signoff/cobh_dte.toml --release --out build/signoff-release`` on the same build, which applies the release bars.

Synthesis and every layout stage gave the same files as runs r05 and r06: the synthesized netlist (MD5 ddbad425e5114b459d3988cc48e275d2), the placed DEF (0244ef6e1550420e676e7674bc64dbbf), and the final DEF (f049be927f8342086187bc02629084c4) and netlist (003214e75528c682cb14fd7e1b15c4bf). The changes since r06 lie in the bench, the hand-off and the documents.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff RECORD=--record``
     - ``SIGNOFF PASS cobh_dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and every project check in the target passed with its failing case; exit 0
     - 68 minutes for the sign-off step and the project's checks (second attempt, see below)
   * - ``signoff run --release``
     - ``SIGNOFF PASS cobh_dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check finding all 18 main figures within 2% of ``runs/signoff.csv``
     - 70 minutes

The record that ``make signoff`` wrote equals the committed one, since every main figure is that of r05. ``runs/r09_signoff.txt`` holds the check lines of both runs and the project's checks.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
   * - setup / hold slack, worst of both modes and all corners
     - +18.0 / +8.7 ps
   * - synthesized cells, final instances
     - 62,845, 77,614
   * - die area (goal at most 31,100 um\ :sup:`2`)
     - 31,089.6 um\ :sup:`2`
   * - power on the workload, IR drop
     - 160.1 mW, 2.62%
   * - core_clk insertion and skew, divided branches, crossing spread (func, SS)
     - 354.8 and 74.3 ps, 433.2 and 414.8 ps, 68.1 ps
   * - clock slew, largest
     - 58.9 ps
   * - mutants caught at the default draw (main bench alone, which binds at a release)
     - 28 of 30 and 19 of 20
   * - coverage, lines and branches
     - 99.7% and 98.9%
   * - DRC, judged markers on 63 windows
     - 0
   * - bench at seeds 1 to 4
     - 44 of 44 runs pass

The mutant draw at the default seed left the three survivors of r05: lane 5's gate enable expression and its dictionary busy term stuck at 1 (each holds a lane clock gate open, which the bench's gate check catches on the RTL but which changes no port; design review, finding T4), and the inverted PC bit that renames sets one to one (finding T6).

What failed
-----------

The first attempt of ``make signoff`` lost its sign-off process to the machine's out-of-memory killer after 133 s of checks, while a sign-off and a release run of an earlier commit, on a build of their own, and a CI run shared the machine. The target ran the project's checks after it, which all passed, and exited 1. The earlier runs were stopped, and ``make signoff RECORD=--record`` was run again in the same checkout, where every build step was already up to date, so only the sign-off step and the project's checks ran again. The release run, started on the same build, was not affected.


Other draws and the bench at further seeds are in run r08.
