r06: hand-off views and a repeated sign-off
===========================================

This run builds the hand-off views for the first time and repeats the whole sign-off from a clean checkout (``make signoff`` at commit cbc225a), with sign-off's record check comparing its figures with those of r05 in ``runs/signoff.csv``.

The constraints changed only in that the port drivers, loads and derates now stand in a block that the timing views skip. Synthesis and every layout stage gave the same files as in r05 (the same checksums of the synthesized netlist, the placed DEF, and the final DEF and netlist), so every figure of r05 holds for this commit. Sign-off ended ``SIGNOFF PASS cobh_dte: 29 passed``, with the record check passing on all 18 figures (``runs/r06_signoff.txt``). The scan shift, power-on, clock and floorplan checks passed again with their failing cases, and so did the new check of the hand-off views.

Views
-----

``make handoff`` wrote the abstract, the constraints of both modes and a timing view for each mode at SS and FF, each in a router session with one corner loaded, and checked them against the layout. The check found the 1,160 signal pins of the layout in the abstract, the netlist and all four timing views, and compared 360 delay arcs between the FF and SS views of each mode, every one of them faster at FF. Given FF views that carry the SS delays, it fails as it must.

.. list-table::
   :header-rows: 1

   * - view (r06)
     - clock tree path from the clock pin
     - latest clock to output
     - minimum period
   * - func, SS
     - 262 to 549 ps
     - 694 ps (``trace_valid``)
     - 1,026 ps
   * - func, FF
     - 155 to 318 ps
     - 371 ps (``trace_valid``)
     - 562 ps
   * - shift, SS
     - 256 to 542 ps
     - 689 ps (``trace_valid``)
     - 2,995 ps
   * - shift, FF
     - 152 to 314 ps
     - 367 ps (``trace_valid``)
     - 1,592 ps

Clock to output is read at the smallest input slew and load of the table.

Noticed and left as it is
-------------------------

The macros' clock pins do not all come out about 40 ps ahead of their branch, as the plan has them. At SS the dictionary macros range from 9.8 ps late to 72.2 ps early against the mean of the ``core_clk`` registers, and the FIFO macros from 47.9 ps late to 64.9 ps early against ``half_clk``'s. The worst is the read clock of the second FIFO macro. The tree script hangs each macro pin on the tree net that brings it nearest the target, among the nets whose slew estimate stays under 40 ps. Read on the clock tree stage's database, the two nets that would put that pin within 25 ps of its target (at 378 and 413 ps against 389 ps) are over that slew on the estimate (41.0 and 42.2 ps), and the earlier nets form the delay chain of the whole ``half_clk`` branch, which a load would slow for every register behind it. The script therefore took a leaf that put the pin at 494 ps. Hold into both FIFO macros is met in sign-off, so the script was left as it is for this hand-off, and the README lists the pin among the open items.

Three changes to the tree script were then tried at the clock tree stage of the same layout and not kept. Each was judged on the stage's log, with the leads taken against the branch means before the macros were hung (360.1 ps on ``core_clk`` and 428.5 ps on ``half_clk``).

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - as in r06
     - one buffer for both clock pins of a macro
     - the same, and a second pass for macros more than 10 ps from their target
     - one buffer a macro, early nets preferred, and delay buffers up to the lead
   * - dictionary macros, lead
     - -17.0 to 70.0 ps
     - -30.6 to 54.4 ps
     - -30.6 to 54.4 ps
     - -30.4 to 38.6 ps
   * - FIFO macros, lead
     - -65.8 to 51.6 ps
     - 6.0 to 43.5 ps
     - 3.4 to 36.0 ps
     - 6.0 to 43.4 ps
   * - core_clk skew at the stage
     - 72.3 ps
     - 58.3 ps
     - 73.3 ps
     - 58.3 ps

A shared buffer mends the FIFO macro's read clock, but the dictionary macro of lane 5 way 0 moves later, and the second pass keeps every macro on the net it had, because the nets near each target are over the slew aim or would slow the registers behind them. With early nets preferred and up to four delay buffers in front of a macro's buffer (12 were placed), the early macros came to between 20 and 39 ps ahead, but the late ones kept their nets, since no earlier net near them was under the slew aim, and most dictionary macros stay about 20 ps short of the lead. None of the three reaches the plan's lead for every macro. The last one also lowered the core_clk skew at the stage from 72.3 to 58.3 ps, so it was taken through routing and the clock measurement. There the skew was 62.2 ps, the crossing spread 64.7 ps and the flow's setup slack +20.9 ps, but the clock measurement failed:

.. code-block:: text

   clock slew over 19707 tree pins, limit 60 ps; the largest:
       90.3 ps  clock_macro5763/Y
   FAIL 55 clock tree pins have a slew over 60 ps

A BUFx8 that drives both clock pins of a macro gives them 90 ps of slew, where with a buffer for each pin no clock tree pin of r06 passes 58.9 ps, and the slew aim of the script is held only on the net that feeds the buffer. The script therefore stays as in r06. A tap of its own for the late macros, taken from a net higher in the tree with its slew held by a buffer near the net's driver, is the next change to try.
