Runs
====

Each row is one build of the whole design at full size. Slack is the worst at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation; up to r03 it is taken before the clock tree, with ideal clocks and no hold, and from r04 on it is sign-off's figure on the extracted layout. Area is the standard-cell area in um2 without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - instances
     - area (um2)
   * - r01
     - 1333feb
     - synthesis, ``SKID_DEPTH`` 1 to 4
     - met by the synthesis estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,496 to 63,619
     - 13,848 (depth 1)
   * - r02
     - 28c0d93
     - placement and repair
     - +43.9
     - 0
     - not timed
     - 0 (global route estimate)
     - not run
     - 62,090
     - see r02

   * - r03
     - f254008
     - scan stitching, placement and repair
     - +34.6
     - 0
     - not timed
     - 0 (global route estimate)
     - not run
     - 66,208
     - see r03

   * - r04
     - d8866a8
     - routing, GDS, whole sign-off
     - +18.3 (sign-off, all clocks)
     - 0
     - +2.1 (sign-off)
     - 0 at global route
     - 2,191 router, 3 DRC, 7 shorts
     - 76,436
     - see r04

   * - r05
     - 7604e4a
     - whole sign-off from a clean checkout, recorded
     - +18.0 (sign-off, all clocks)
     - 0
     - +8.7 (sign-off)
     - 0 at global route
     - none
     - 77,614
     - 12,010

   * - r06
     - cbc225a
     - whole sign-off from a clean checkout, record compared, hand-off views
     - +18.0 (sign-off, all clocks)
     - 0
     - +8.7 (sign-off)
     - 0 at global route
     - none
     - 77,614
     - 12,010

   * - r07
     - 488ef3d
     - cluster's constraints and a wrapper read of every timing view, on the layout of r06
     - not timed (views read with at least 292 ps of margin at every port group)
     - n/a
     - n/a
     - n/a
     - n/a
     - 77,614
     - 12,010

   * - r08
     - ec73a11
     - two further draws of DRC windows and mutants on the layout of r06
     - not timed
     - n/a
     - n/a
     - n/a
     - 0 judged in 126 windows
     - 77,614
     - 12,010

   * - r09
     - 9d19c6b
     - release 1.0: whole sign-off from a clean checkout, recorded, and the release bars
     - +18.0 (sign-off, all clocks)
     - 0
     - +8.7 (sign-off)
     - 0 at global route
     - none
     - 77,614
     - 12,010

   * - r13
     - 506e23a
     - release 1.1: whole sign-off from a clean checkout, recorded, and the release bars
     - +18.0 (sign-off, all clocks)
     - 0
     - +8.7 (sign-off)
     - 0 at global route
     - none
     - 77,614
     - 12,010

   * - r14
     - 064676b
     - hold study of the layout of release 1.1, no build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 77,614
     - 12,010

   * - r15
     - 74dd8a3
     - clock tree and hold repair trials from the placed database; e14 routed and read by sign-off's timing checks
     - +52.9 (e14, sign-off)
     - 0
     - +3.1 (e14, sign-off); +9.5 (e19)
     - 0 at global route
     - 0 router violations
     - see r15
     - see r15

   * - r16
     - this record's commit
     - the release 1.2 clock plan to GDS, sign-off's placement, routing, slack, power and IR checks, recorded
     - +39.3 (sign-off, all clocks)
     - 0
     - +9.5 (sign-off)
     - 0 at global route
     - 0 router violations; DRC and LVS not run
     - 70,898
     - 11,432

   * - r17
     - 9a03ab4
     - release 1.2, first release run from a clean checkout: both sign-off runs passed, the project's DRC check of the unsampled windows failed on its own cut
     - +39.3 (sign-off, all clocks)
     - 0
     - +9.5 (sign-off)
     - 0 at global route
     - none in sign-off; 1 window in the project's check
     - 70,898
     - 11,432

   * - r18
     - 3e3d695
     - release 1.2, second release run from a clean checkout: the release bars passed; make signoff ended by the session's stop before its verdict
     - +39.3 (sign-off, all clocks)
     - 0
     - +9.5 (sign-off)
     - 0 at global route
     - none
     - 70,898
     - 11,432

   * - r19
     - 3e3d695
     - release 1.2, third release run from a clean checkout: make signoff and the release run both SIGNOFF PASS; release 1.2 signed off
     - +39.3 (sign-off, all clocks)
     - 0
     - +9.5 (sign-off)
     - 0 at global route
     - none
     - 70,898
     - 11,432
   * - r20
     - 2c56bc7
     - release 1.2's views against a flat read of the block, port by port, on the layout of r16; no build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,898
     - 11,432
   * - r21
     - 3a1bac3
     - release 1.3's views and both cluster reads on the layout of r16; every port within 1.04 ps of the flat read; no build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,898
     - 11,432
   * - r22
     - 08238a0
     - release 1.3, release run from a clean checkout: make signoff and the release run both SIGNOFF PASS, layout checksums of release 1.2; release 1.3 signed off
     - +39.3 (sign-off, all clocks)
     - 0
     - +9.5 (sign-off)
     - 0 at global route
     - none
     - 70,898
     - 11,432
   * - r23
     - 15fac16
     - revision 2 as an ECO on release 1.3's final database: 49 cells for the logic change, 2 hold cells, 26 threshold swaps, none moved; sign-off's logic, timing, layout, DRC and LVS checks pass
     - +31.0 (sign-off, all clocks)
     - 0
     - +9.3 (sign-off)
     - 0 (incremental global route)
     - none
     - 70,939
     - 11,438
   * - r24
     - 3eabbe6
     - release 1.4, release run from clean checkouts: make signoff (run alone) and both release runs SIGNOFF PASS, release 1.3's checksums kept, ECO files equal to r23's; release 1.4 signed off
     - +31.0 (sign-off, all clocks)
     - 0
     - +9.3 (sign-off)
     - 0 (incremental global route)
     - none
     - 70,939
     - 11,438

Records of the runs that decided something are beside this file: ``r01_size.rst``, ``r02_first_placement.rst``, ``r03_groups_and_scan.rst``, ``r04_first_route.rst``, ``r05_clean_route.rst``, ``r06_handoff.rst``, ``r07_cluster_read.rst`` (the cluster's read of the views, on the layout of r06), ``r08_sampled_checks.rst`` (further draws of the DRC windows and the mutants), ``r09_release.rst`` (release 1.0), ``r10_restart_placement.rst`` (placed restarts in the ``sequences`` bench run, and every bench run at seeds 1 to 10), ``r11_bench_cases.rst`` (the disable with a full skid, the wide counters, the byte ranks and the bench's faults in sign-off), ``r12_drc_windows.rst`` (every DRC window of the released layout), ``r13_release.rst`` (release 1.1), ``r14_hold_study.rst`` (where release 1.1's hold cost comes from), ``r15_clock_trials.rst`` (the clock tree and hold repair trials), ``r16_clock_plan_layout.rst`` (the layout of the release 1.2 clock plan), ``r17_release.rst`` (the first release run of release 1.2), ``r18_release.rst`` (the second), ``r19_release.rst`` (the third, which signed it off), ``r20_view_study.rst`` (release 1.2's views against a flat read, with ``r20_view_study.txt``), ``r21_views.rst`` (the views of release 1.3, with ``r21_compare.txt``), ``r22_release.rst`` (the release run of release 1.3), ``r23_eco.rst`` (revision 2's ECO, with ``r23_route.png``) ``r24_release.rst`` (the release run of release 1.4, with ``r24_signoff.txt``) ``r25_interface_points.rst`` (when a filter count leaves and nine further points of the interface specification, with the reference model's two changes; no build) ``r26_count_at_maximum.rst`` (when a count of 65535 leaves, with the reference model's change; no build) and ``r27_counts_wait_for_dictionary.rst`` (counts sent without an access wait for the dictionary as well as an empty skid, with the reference model's traffic; no build).
