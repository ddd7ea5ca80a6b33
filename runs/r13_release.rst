r13: release 1.1
================

This run signs off release 1.1, commit 506e23a, from a clean checkout: ``make signoff RECORD=--record``, which builds every level from the RTL to the GDS, runs the sign-off command and then the project's own checks, and ``signoff run signoff/cobh_dte.toml --release --out build/signoff-release`` on the same build, which applies the release bars.

No design fault was found by the work of this release (runs r10 to r12), so it makes no ECO. The RTL is that of the freeze, and synthesis and every layout stage gave the files of runs r05, r06 and r09: the synthesized netlist (MD5 ddbad425e5114b459d3988cc48e275d2), the placed DEF (0244ef6e1550420e676e7674bc64dbbf), and the final DEF (f049be927f8342086187bc02629084c4) and netlist (003214e75528c682cb14fd7e1b15c4bf). The changes since release 1.0 lie in the bench, the sign-off configuration's faults, the project's checks and the documents.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff RECORD=--record``
     - ``SIGNOFF PASS cobh_dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``, and every project check in the target passed with its failing case; exit 0
     - 85 minutes from the clean checkout, with the release run beside it
   * - ``signoff run --release``
     - ``SIGNOFF PASS cobh_dte: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check finding all 18 main figures within 2% of ``runs/signoff.csv``
     - 73 minutes

The record that ``make signoff`` wrote equals the committed one. ``runs/r13_signoff.txt`` holds the check lines of both runs and the project's checks.

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (release 1.0)
     - r13 (release 1.1)
   * - setup / hold slack, worst of both modes and all corners
     - +18.0 / +8.7 ps
     - +18.0 / +8.7 ps
   * - synthesized cells, die area, power on the workload
     - 62,845, 31,089.6 um\ :sup:`2`, 160.1 mW
     - the same
   * - bench runs in sign-off's bench
     - 11
     - 12, with ``disable_skid`` added and ``byte_ranks`` at the end of ``issue_rate``
   * - mutants caught at the default draw
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - sign-off's fault check
     - N/A
     - 12 of 12 deliberate faults fail their check
   * - DRC windows checked by sign-off, over all draws on this layout
     - 143 (runs r06, r08)
     - 298, and the other 17 by ``make drc-unsampled`` (run r12)
   * - bench at further seeds
     - 44 runs at seeds 1 to 4
     - 140 runs at seeds 1 to 10
   * - skid proof
     - none
     - proved at skid depths 1 to 4, failing without the queue's term

The mutant draw at the default seed left the three survivors of r09: lane 5's gate enable expression and its dictionary busy term stuck at 1 (each holds a lane clock gate open, which the bench's gate check catches on the RTL but which changes no port; design review, finding T4), and the inverted PC bit that renames sets one to one (finding T6). The lane 4 compaction mutant that the changed ``sequences`` run no longer caught falls to ``byte_ranks`` (finding T13).

What failed
-----------

A first attempt at this release, at commit c4da638, stopped when the machine's disk filled: the window files read from about 150 DRC seeds (run r12) had taken the free space, and ``make signoff`` and the release run failed at the sign-off step. The files were removed. Its release run, started at the wrong moment by a waiting script that read the earlier log, also showed that sign-off's design check allows at most 12 bench runs ("bench/runs: 13 runs (at most 12)"), which ``byte_ranks`` as a run of its own broke; it now runs at the end of ``issue_rate`` in sign-off's bench (commits 9d0f043 and 068856a). This run is the second attempt, on a new clean checkout of 506e23a.

CI on 506e23a, from a clean clone with an empty home folder, passed in 976 s.
