r17: first release run of release 1.2
=====================================

This run took the release candidate of release 1.2, commit 9a03ab4, from a clean checkout through ``make signoff RECORD=--record`` and ``signoff run signoff/cobh_dte.toml --release --out build/signoff-release`` on the same build. The testbench is that of release 1.1 and of the locked copy (``signoff lock`` passes).

The RTL is that of the freeze, and synthesis and placement gave the files of releases 1.0 and 1.1: the synthesized netlist (MD5 ddbad425e5114b459d3988cc48e275d2) and the placed DEF (0244ef6e1550420e676e7674bc64dbbf). The clock tree, the hold repair, the routing and the ECO stages gave the final DEF (8528c48343a524c357858a4cf380f449) and netlist (35514a501efa076d5d1f71ae2b827acf) of run r16.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff RECORD=--record``
     - ``SIGNOFF PASS cobh_dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``, and every project check passed except ``make drc-unsampled``; exit 2
     - 89 minutes from the clean checkout, with the release run beside it
   * - ``signoff run --release``
     - ``SIGNOFF PASS cobh_dte: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check finding all 18 main figures within 2% of ``runs/signoff.csv``
     - 72 minutes

The record that ``make signoff`` wrote equals the committed one. ``runs/r17_signoff.txt`` holds the check lines of both runs and the project's checks.

What failed
-----------

``make drc-unsampled`` runs the kit's flow deck on the windows that sign-off's DRC draws never reach, and fails where a window shows a rule that no window sign-off passed shows. One window failed:

.. code-block:: text

   FAIL window_6_11: rules not seen in passed windows: M6.S.2 (M6.S.2 2, V4.M5.AUX.2 290, V5.M6.AUX.2 46)

The two markers stand 26 nm apart at (60.97, 109.07) um, between the M6 pads of a ``VIA_VIA67`` and a ``VIA_VIA56`` of one scan net (``net8227``, into ``u_lane[0].u_packer.open_payload[71]``). In the final GDS a 76 nm M6 wire joins the two pads. The window's cut (``flow/drc_cut.py``) keeps every cell that touches the window grown by 0.6 um, so both vias came in whole, since their M5 pads reach 9 nm into it, but the M6 wire ends 2 nm short of it and stayed out. The markers are therefore the cut's own, not the layout's. Release 1.1's layout had no via on such an edge.

Keeping the wires that reach such pads, or only the vias whose centre lies inside, each put other markers of their own at the edges of the margin. The comparison (``flow/drc_compare.py``) now counts only the markers inside each window's own grid cell: the margin gives the deck the shapes around the cell, and lies in a neighbouring cell, which its own window judges (window 6_10, here, with no new rule). On the same build the check then passes on all 23 windows, and its failing case still fails:

.. code-block:: text

   14 windows that sign-off passed: (unnamed) 343, ACTIVE.LUP.1 8, LIG.S.4-5 324, M4.S.3 6, M4.S.5 114, M5.S.5 42, V0.S.1 3, V2.M3.AUX.2 349, V4.M5.AUX.2 2384, V5.M6.AUX.2 1087, V6.M7.AUX.2 448, V7.M8.AUX.2 1043
   23 windows, 0 with markers of other rules
   FAIL window_1_7: rules not seen in passed windows: M3.W.1 (M3.W.1 2, M4.S.5 6, V4.M5.AUX.2 156, V5.M6.AUX.2 113)
   M3 wires below the minimum width fail, as they must

A second release run from a clean checkout of the commit that makes this change is run r18.
