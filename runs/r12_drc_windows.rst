r12: every DRC window
=====================

Sign-off's DRC check runs the kit's deck on 63 of the die's 315 windows, a grid of 21 by 15 windows of about 9.9 by 10.0 um counted from the south-west corner, and ``--seed`` draws another sample. This run takes further draws on the layout of release 1.0, which release 1.1 keeps (``final.def`` MD5 f049be927f8342086187bc02629084c4), with ``signoff run signoff/cobh_dte.toml --only drc --seed N``, until every window that the draws reach has been checked once.

Each window's place is read from the GDS that sign-off cuts for it (``flow/drc_windows.py``): a window holds every wire and via that touches its grid cell grown by 0.6 um, so their extents leave one cell. Run r08 located windows by their poly, which whole cells carry past the window's edge, and put one window of the default draw in the wrong column (19.10 for 18.10); its count of 143 windows is 144 by the wires and vias.

Draws reach the windows over the register-file columns seldom. To spend full draws where they add windows, the windows of each seed from 6 to 160 were read from the files that sign-off cuts at the start of a run, which was then stopped, and the seeds run in full were taken in turn for the most windows not yet checked.

Every draw passed, with no judged marker, and the GDS matched the database in each. The markers in rules that stock blocks break too are counted by sign-off and not judged.

.. list-table::
   :header-rows: 1

   * - seed
     - windows not checked before
     - windows checked in all
     - markers judged
     - markers in stock rules (rules)
   * - default
     - 63
     - 63
     - 0
     - 36,759 (14)
   * - 2
     - 47
     - 110
     - 0
     - 36,203 (14)
   * - 3
     - 34
     - 144
     - 0
     - 35,555 (14)
   * - 4
     - 30
     - 174
     - 0
     - 37,624 (13)
   * - 5
     - 19
     - 193
     - 0
     - 34,180 (14)
   * - 6
     - 19
     - 212
     - 0
     - 35,073 (13)
   * - 13
     - 21
     - 233
     - 0
     - 37,619 (13)
   * - 20
     - 10
     - 243
     - 0
     - 37,502 (13)
   * - 23
     - 7
     - 250
     - 0
     - 38,223 (14)
   * - 28
     - 10
     - 260
     - 0
     - 38,015 (14)
   * - 32
     - 11
     - 271
     - 0
     - 37,540 (13)
   * - 33
     - 4
     - 275
     - 0
     - 40,186 (13)
   * - 38
     - 5
     - 280
     - 0
     - 35,589 (13)
   * - 43
     - 4
     - 284
     - 0
     - 38,324 (13)
   * - 44
     - 3
     - 287
     - 0
     - 38,555 (13)
   * - 53
     - 2
     - 289
     - 0
     - 38,431 (13)
   * - 57
     - 3
     - 292
     - 0
     - 36,845 (14)
   * - 96
     - 1
     - 293
     - 0
     - 36,998 (13)
   * - 106
     - 2
     - 295
     - 0
     - 35,416 (14)
   * - 120
     - 1
     - 296
     - 0
     - 36,017 (13)
   * - 136
     - 2
     - 298
     - 0
     - 36,753 (13)

Together the 21 draws checked 298 of the 315 windows. The windows of each draw, as column.row:

.. code-block:: text

   default: 0.6 0.7 1.0 1.4 1.13 2.1 2.13 3.1 3.11 3.12 3.13 3.14 4.2 4.3 4.9 5.2 5.3 5.8 6.1 6.2 7.3 7.6
            7.11 7.13 7.14 8.0 8.5 9.12 10.5 10.12 10.13 11.2 11.5 11.13 12.0 12.6 12.7 12.12 13.2 14.3 14.13
            14.14 15.1 15.3 15.4 15.8 15.14 16.6 16.7 16.8 16.14 17.0 17.3 18.3 18.4 18.7 18.10 19.3 19.6
            19.11 19.12 20.6 20.10
   2:       0.1 0.3 0.13 1.1 1.4 2.4 2.13 2.14 3.0 3.7 3.9 3.10 4.2 4.3 4.4 4.6 5.10 6.2 6.5 7.3 7.7 7.14 8.1
            8.4 8.5 8.6 8.11 9.5 9.7 9.12 9.14 10.5 10.13 11.1 12.9 12.11 13.5 13.6 13.13 13.14 14.14 15.6
            16.4 16.5 16.6 16.11 17.1 17.4 17.12 17.13 17.14 18.1 18.3 18.13 18.14 19.2 19.5 19.7 19.8 19.11
            19.12 19.14 20.12
   3:       0.3 0.5 0.8 0.12 0.13 0.14 1.1 1.4 1.13 1.14 3.0 3.1 3.2 3.3 3.4 3.7 3.8 3.10 4.2 4.4 4.5 4.12
            5.2 5.12 6.4 7.6 7.13 8.1 8.4 8.6 8.7 9.2 9.7 9.13 10.1 10.2 10.3 11.2 11.3 12.8 13.4 13.14 14.0
            14.4 14.12 14.14 15.7 15.13 15.14 16.3 16.13 17.0 18.2 18.5 18.13 19.2 19.5 19.7 19.8 19.9 19.10
            19.12 20.5
   4:       0.2 0.7 0.11 0.13 1.1 1.4 3.2 3.4 4.2 4.3 4.7 4.9 4.12 4.13 5.4 6.1 6.14 7.0 7.3 7.12 8.3 8.5 8.8
            8.10 9.0 9.1 9.3 9.10 10.1 10.3 10.12 11.1 11.2 11.3 11.4 11.14 12.4 12.8 12.10 13.3 13.12 13.13
            14.1 14.7 14.12 15.13 15.14 16.2 16.6 16.10 17.1 17.5 17.6 17.10 17.13 18.13 18.14 19.6 19.9
            19.14 20.3 20.12 20.13
   5:       0.2 0.5 0.8 0.9 1.1 1.13 2.5 2.13 3.2 3.5 3.12 4.2 4.3 4.11 4.12 5.14 6.4 6.13 8.0 8.1 8.4 8.6
            8.7 8.8 9.7 9.11 10.1 10.2 10.4 10.5 10.13 11.10 12.0 12.1 12.2 12.5 12.7 12.8 13.3 13.5 13.14
            14.3 14.12 15.2 15.4 15.10 15.11 16.0 16.2 16.6 16.14 17.3 17.5 17.12 18.2 18.5 18.14 19.12 19.13
            19.14 20.2 20.4 20.10
   6:       1.0 1.1 1.4 1.10 2.1 2.2 2.4 2.8 3.4 3.5 3.7 3.14 4.1 4.5 5.3 5.4 5.6 5.7 6.2 6.4 7.3 7.4 7.11
            7.14 8.1 9.1 9.6 10.2 10.4 10.12 11.2 12.1 12.4 12.7 12.11 12.14 13.2 13.7 13.8 13.9 14.3 14.4
            14.5 14.13 14.14 15.5 15.12 16.1 16.3 17.1 17.5 17.12 17.14 18.6 18.7 19.2 19.4 19.8 19.13 19.14
            20.3 20.9 20.10
   13:      0.2 0.7 0.8 0.12 1.0 1.1 2.1 2.2 2.3 3.1 3.2 3.7 3.14 4.1 4.2 4.3 4.13 5.0 5.1 5.3 5.9 5.14 6.3
            7.0 7.1 7.5 7.8 7.9 8.14 9.1 10.3 10.14 11.0 11.7 11.13 12.0 12.2 12.3 12.4 13.1 13.2 13.3 13.14
            14.5 15.3 15.13 16.0 16.2 16.3 16.9 16.11 17.2 17.4 17.6 17.8 17.14 18.7 18.10 18.12 19.1 19.2
            19.7 20.7
   20:      0.2 0.3 0.5 1.3 1.13 1.14 2.1 2.4 3.12 3.13 4.0 5.2 5.4 6.0 6.14 7.0 7.4 7.9 7.13 8.1 8.3 8.6 8.9
            8.13 8.14 9.1 9.2 9.14 11.8 11.13 11.14 12.6 12.8 12.12 12.14 13.1 13.2 13.6 13.10 13.14 14.1
            14.14 15.0 15.2 15.4 15.5 15.11 16.0 16.1 16.3 16.5 16.7 16.8 17.2 17.7 17.14 18.7 19.1 19.8 19.9
            19.10 20.8 20.10
   23:      1.0 2.2 2.5 2.13 3.0 3.5 3.13 3.14 4.1 4.7 4.9 4.14 5.2 5.14 6.3 6.4 7.1 7.2 7.3 7.4 7.5 7.13
            7.14 8.1 8.5 8.8 8.9 8.14 9.1 9.2 9.4 9.6 9.13 9.14 10.2 10.14 11.4 11.7 11.12 12.3 12.6 12.10
            12.14 13.4 14.9 14.14 15.8 16.6 16.7 16.11 16.13 17.4 17.8 18.4 18.7 18.8 18.14 19.0 19.2 19.5
            19.9 19.11 19.12
   28:      0.0 0.9 0.13 1.12 3.0 3.5 3.6 3.8 3.13 4.1 4.4 4.9 4.12 5.2 5.13 7.6 7.9 8.2 8.6 8.9 8.14 9.3 9.6
            10.3 10.14 11.3 11.5 11.7 11.14 12.0 12.4 12.12 12.13 12.14 13.1 13.3 13.4 13.11 13.12 14.4 14.11
            15.3 15.11 15.14 16.1 17.6 17.8 18.1 18.3 18.6 18.7 18.12 18.13 18.14 19.0 19.5 19.7 19.10 19.12
            19.14 20.1 20.6 20.14
   32:      0.4 0.10 0.11 0.14 1.12 2.1 2.12 4.0 4.1 4.3 4.8 4.13 5.4 5.5 6.14 7.3 7.4 7.8 7.10 8.12 8.13 9.0
            9.4 9.6 9.13 9.14 10.1 10.3 10.14 11.2 11.3 11.4 12.8 12.14 13.0 13.8 13.14 14.0 14.2 14.12 14.13
            15.2 15.3 16.9 16.12 16.14 17.1 17.2 17.3 17.6 17.13 17.14 18.4 19.2 19.5 19.7 19.8 19.9 20.3
            20.9 20.10 20.11 20.14
   33:      0.2 0.9 0.11 1.14 2.0 2.1 2.3 2.5 2.12 4.8 4.9 4.10 5.2 5.13 6.2 6.14 7.3 7.7 7.8 7.13 8.6 9.1
            9.2 9.5 9.7 9.12 10.0 10.4 10.14 11.4 11.5 11.10 11.12 11.13 12.11 12.12 13.4 13.7 13.8 13.13
            14.3 14.12 14.13 15.1 15.3 15.8 16.9 17.2 17.6 17.7 17.12 18.2 18.3 18.5 18.8 19.1 19.3 19.7 19.9
            19.14 20.0 20.2 20.14
   38:      0.3 0.9 0.13 1.0 1.13 1.14 2.1 2.13 3.4 3.7 3.9 3.12 3.13 3.14 4.1 4.3 4.5 4.8 4.12 4.14 5.0 5.1
            6.2 6.6 6.14 7.4 7.6 7.12 7.14 8.2 8.4 8.8 8.9 9.6 9.9 9.14 10.2 11.6 12.6 12.13 13.2 13.3 13.13
            14.0 14.12 15.4 15.5 15.11 16.0 16.6 16.7 17.0 17.7 17.11 18.0 18.14 19.2 19.5 19.10 19.13 20.5
            20.7 20.11
   43:      0.3 0.10 1.0 1.1 1.3 1.9 1.13 2.14 3.3 3.8 4.2 4.4 4.6 4.8 4.10 4.12 5.14 6.3 6.12 6.13 7.2 7.3
            7.4 7.6 7.11 8.12 8.14 9.8 9.11 9.13 10.0 10.14 11.5 11.8 11.12 11.13 12.7 12.14 13.1 13.7 13.12
            13.13 14.0 15.9 15.11 15.14 16.1 16.5 16.8 16.14 17.1 17.3 17.14 18.1 18.2 18.3 18.5 19.5 19.7
            19.14 20.1 20.11 20.12
   44:      0.4 0.7 1.1 1.5 1.13 2.0 2.2 2.3 2.5 2.13 2.14 3.9 4.1 4.3 4.10 4.13 5.1 5.4 5.11 6.1 6.3 6.4 7.1
            7.3 7.10 7.13 7.14 8.9 8.14 9.0 9.1 9.12 10.0 10.1 11.2 11.4 12.1 12.3 12.12 13.1 13.7 13.12
            14.12 15.3 15.6 15.9 16.1 16.2 16.3 16.13 16.14 17.4 17.5 17.9 18.2 18.5 18.13 18.14 19.5 19.7
            19.8 19.9 20.12
   53:      0.3 0.9 1.2 1.3 1.5 2.0 2.1 3.9 3.12 3.13 4.2 4.3 4.6 4.7 4.12 5.2 6.13 7.3 7.5 7.10 8.1 8.9 8.10
            8.13 8.14 9.1 9.2 9.14 10.13 11.3 11.5 11.9 11.14 12.1 12.3 12.5 12.14 13.0 13.1 13.4 13.7 13.14
            14.2 14.14 15.4 15.13 16.7 16.8 17.1 17.3 17.5 17.7 17.8 17.13 17.14 18.1 18.6 18.8 18.13 19.4
            19.8 19.10 20.9
   57:      0.4 0.14 1.4 1.8 1.11 2.3 2.4 2.14 4.0 4.1 4.2 4.6 4.10 4.12 5.1 5.4 6.5 7.2 7.8 7.11 8.3 9.3 9.8
            9.10 10.2 11.0 11.4 11.9 11.11 11.13 12.0 12.3 12.7 13.1 13.2 13.5 13.8 13.13 14.0 14.5 14.13
            15.2 15.4 15.14 16.0 16.1 16.2 16.3 16.7 16.13 17.0 17.1 17.2 17.3 17.7 17.8 18.14 19.7 19.10
            19.12 20.2 20.7 20.11
   96:      0.1 0.3 0.7 0.8 1.0 1.1 1.4 1.10 2.2 3.8 3.9 4.1 4.8 5.1 5.8 5.10 5.14 6.3 7.1 7.9 7.14 8.1 8.4
            8.6 8.11 8.12 9.1 9.3 10.13 11.3 11.7 12.0 12.3 12.5 12.6 12.7 13.2 13.3 13.8 13.10 13.11 13.13
            14.2 14.3 14.4 14.14 15.0 15.13 16.1 16.4 16.6 16.13 16.14 17.1 17.2 17.13 18.5 18.11 20.7 20.8
            20.9 20.11 20.12
   106:     0.3 0.8 0.11 1.0 1.3 1.4 1.13 2.0 3.4 3.7 3.10 4.6 4.7 4.8 5.4 6.0 6.3 6.8 7.4 7.9 8.2 8.3 8.10
            8.14 9.4 9.14 10.0 10.1 10.2 11.1 11.2 11.3 11.13 12.4 12.9 12.12 13.2 13.3 14.2 14.3 14.6 14.12
            16.3 16.5 16.7 16.11 17.0 17.1 17.2 17.8 17.14 18.2 18.5 18.7 18.8 18.13 19.4 19.5 19.9 19.11
            19.12 20.3 20.10
   120:     0.1 0.14 1.0 1.8 2.0 2.1 2.14 3.3 4.2 4.3 4.5 4.6 4.10 4.12 5.0 5.4 5.11 6.3 7.8 7.13 8.3 8.4 8.5
            8.7 8.9 8.10 10.14 11.3 11.4 11.5 11.6 12.1 12.9 12.11 12.13 13.0 13.3 13.4 14.0 14.8 14.13 15.1
            15.4 15.12 15.14 16.0 16.1 16.3 16.7 16.9 16.12 17.0 17.12 18.7 19.1 19.4 19.6 19.10 19.14 20.1
            20.2 20.4 20.6
   136:     0.2 0.3 0.10 0.12 1.3 1.6 1.12 2.12 3.1 3.2 3.4 3.14 4.3 4.10 4.13 4.14 5.4 5.5 5.6 6.1 6.3 6.13
            6.14 7.3 7.4 7.6 7.11 8.0 8.3 8.9 8.12 9.9 9.13 9.14 10.3 11.1 11.14 12.1 12.3 12.4 12.8 12.14
            13.0 13.5 13.6 13.14 14.0 14.14 15.14 16.2 16.6 16.7 17.3 17.7 18.1 18.5 18.6 18.7 18.9 19.8
            19.10 19.11 19.14

Windows no draw reached
-----------------------

No draw among the 147 seeds whose windows were read (6 to 160, less eight whose files were lost when the disk filled) reached 17 windows, all over the register-file columns, where a window holds little besides the macros' black boxes, their pins and the supply grid: 1.7, 2.6, 2.7, 2.9, 2.10, 2.11, 6.7, 6.9, 6.10, 6.11, 10.6 to 10.11 and 14.10. They are checked by the project's own ``make drc-unsampled``, which sign-off cannot stand in for here. It cuts each window from the final GDS as sign-off cuts its windows (the grid cell grown by 0.6 um, every cell and wire that touches it whole; ``flow/drc_cut.py``), runs the kit's flow deck on it, and fails on any rule that marks one of these windows but none of 14 windows that sign-off drew and passed, chosen over and beside the register files (``flow/drc_compare.py``). Its list holds 23 windows, those unreached when it was written; six of them (1.8, 6.8, 14.6, 14.8, 18.9 and 18.11) were drawn by seeds 57, 106, 120 and 136 since.

.. code-block:: text

   14 windows that sign-off passed: (unnamed) 562, ACTIVE.LUP.1 8, GATE.S.1 143, LIG.S.4-5 561, M2.S.6 1,
      M4.S.3 6, M4.S.4 2, M4.S.5 100, M4.W.5 16, M5.S.5 42, V0.S.1 4, V1.M2.EN.2 16, V2.M3.AUX.2 467,
      V4.M5.AUX.2 2932, V5.M6.AUX.2 1228, V6.M7.AUX.2 504, V7.M8.AUX.2 1617
   ok   window_2_7: V4.M5.AUX.2 318, V5.M6.AUX.2 45, V6.M7.AUX.2 112, V7.M8.AUX.2 441
   ok   window_6_9: V4.M5.AUX.2 290, V5.M6.AUX.2 60
   ok   window_10_8: V4.M5.AUX.2 296, V5.M6.AUX.2 50
   23 windows, 0 with markers of other rules

Every marker in these windows lies in a rule that the same deck reports in the windows that sign-off passed, mostly the via enclosure rules of V4 to V7 over the supply straps. With M3 wires below the minimum width added to a window, the check fails as it must (``make drc-unsampled-bad``: "rules not seen in passed windows: M3.W.1").

This stands in for sign-off's judgement only in part. The flow deck is not sign-off's deck (258 rules, which reports M1.S.2 where the flow deck reports GATE.S.1, for one), and the comparison is by rule, not by marker, so a new marker of a rule that is already marked elsewhere would pass. These figures are from ``make drc-unsampled`` at commit cdfdc26 on the released layout; ``make signoff`` of release 1.1 (run r13) runs it again.

