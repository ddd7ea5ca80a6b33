r21: the timing views of release 1.3 against the flat read
==========================================================

This run writes the views of release 1.3 from the final layout of release 1.2 (``final.def`` MD5 8528c48343a524c357858a4cf380f449, ``final.v`` MD5 35514a501efa076d5d1f71ae2b827acf) and reads each of them beside the flat read of the block, for both modes at SS and FF, with ``make handoff handoff-check-bad`` at commit 3a1bac3. No layout step ran again. The comparison reports are in ``runs/r21_compare.txt``.

Steps to the views
------------------

Each step was judged by reading every view and the flat read through the same wrapper and comparing every port (run r20 describes the flat read).

.. list-table::
   :header-rows: 1

   * - views and reads
     - view slack less flat slack, func SS
     - what it showed
   * - views written with the block's variation; the cluster's variation kept off the view; the wrapper's launching flops on one data input
     - inputs -1.2 to +0.7 but the AHB-Lite address and control inputs up to +43; outputs +23 to +32 in setup and hold; resets +306 to +364
     - the model puts the variation into its checks and leaves its delay arcs nominal; the shared data input made the timer lengthen gates in the flat read alone (review finding V2)
   * - each launching flop on a data input of its own
     - every input but the resets -1.2 to +0.7
     - the AHB-Lite inputs had been the wrapper's fault
   * - the cluster's variation on the view's delay arcs
     - every port but the resets -1.3 to +0.7
     - the cluster's derate of a cell's delays scales the nominal arcs as the flat read scales the block's cells, and leaves the checks alone
   * - the first stages' clock pins ideal at no latency while the model is written
     - ``core_rst_n`` -0.1, ``trace_rst_n`` +200, ``dbg_rst_n`` +217; shift mode 4 to 6 ps off at every port
     - the two resets on divided clocks keep the generated clocks' own latency up to their gates; the flat read dropped the wire of every port net (review finding V3)
   * - the flat read with the wrapper's parasitics joined to the block's port nets; the resets' checks from a second model without the divided clocks
     - every port -0.7 to +0.6 (shift SS -0.9 to +0.6)
     - each first stage is then clocked from the pin through its gate and ideal at no latency
   * - both reads with a 50 ps edge at the clock pins
     - every port -0.7 to +0.6
     - the tables hold at the edge of the cluster's tree
   * - both reads at an ideal edge and at a 150 ps edge at the clock pins (``make cluster-read CLUSTER_DIR=build/handoff/cluster_edge_0 CLUSTER_CLOCK_SLEW=0``, and 150), with and without the wire below
     - every port -1.1 to +0.6 at both edges, both modes, SS and FF
     - the clock tables hold over the cluster's likely edges
   * - copies of the cluster's constraints with 8% on clock paths and 5% on data paths, and with 8% everywhere, both reads, func, no wire
     - 8% and 5%: -0.3 to +12.5 at SS and -0.2 to +7.3 at FF, optimistic at every port; 8% everywhere: -0.7 to +38.2 at SS and -0.7 to +19.2 at FF, on the inputs
     - the views are exact only at the block's own variation, alike on clock and data (review finding V4)
   * - both reads with a wire of 100 ohm and 5, 20 or 80 fF at the far end of every input's or every output's wire, in both reads' parasitics
     - 5 and 20 fF: every port -1.0 to +0.6 (FF alike); 80 fF at the outputs: -2.5 to +1.6; 80 fF at the inputs: -3.5 to +6.8, at the hold of ``ret0_valid``, ``ret3_valid`` and ``ret5_valid``
     - the load and slew tables hold while the edges stay within the views' limits; at 80 fF the kit flop's edge at an input is about 870 ps against the views' 320 ps limit. A first try put the load on with ``set_load``, which replaces a net's extracted parasitics in the flat read and showed errors of up to 37 ps that were the experiment's own

Result
------

``make cluster-read`` passes. It reads each view and the flat block with no wire at the wrapper's ports and with 100 ohm and 20 fF at each. In both modes at SS and FF every timed port's setup and hold slack in the view lies within 0.73 ps below and 0.63 ps above the flat slack with no wire, and within 1.04 ps below and 0.36 ps above it with the wire, against the limits of 2 ps of optimism and 15 ps of pessimism, and both reads time the same ports and checks (1,156 ports in the wrapper, of which 9 AHB-Lite inputs reach no register in either read, and the resets have no hold check in either). Distribution of view slack less flat slack over the 2,291 checks of each mode and corner, with no wire and with the wire:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - least
     - most
     - under -0.5
     - -0.5 to 0
     - 0 to +0.5
     - over +0.5
     - median of the size
   * - func SS
     - -0.71
     - +0.63
     - 176
     - 1,150
     - 964
     - 1
     - 0.30
   * - func FF
     - -0.65
     - +0.38
     - 168
     - 1,157
     - 966
     - 0
     - 0.15
   * - shift SS
     - -0.73
     - +0.54
     - 181
     - 1,145
     - 964
     - 1
     - 0.41
   * - shift FF
     - -0.63
     - +0.44
     - 64
     - 1,262
     - 965
     - 0
     - 0.21
   * - func SS, wired
     - -0.96
     - +0.25
     - 173
     - 977
     - 1,141
     - 0
     - 0.02
   * - func FF, wired
     - -1.04
     - +0.36
     - 168
     - 375
     - 1,748
     - 0
     - 0.01
   * - shift SS, wired
     - -0.96
     - +0.27
     - 173
     - 975
     - 1,143
     - 0
     - 0.12
   * - shift FF, wired
     - -0.82
     - +0.30
     - 83
     - 1,060
     - 1,148
     - 0
     - 0.07

The residue comes from the tables: each arc is read between the slew and load points at which it was written, and its values are rounded to 0.01 ps. The budgets hold in every read: the least margin in functional mode is 217.3 ps beyond the retirement inputs' 600 ps at SS (217.5 ps flat), and in shift mode 6,220 ps beyond the tester's 2,500 ps at the AHB-Lite inputs. The least hold slack of a read, 13.6 ps at the cluster's flops that capture the AHB-Lite outputs at func FF, is the cluster's: it follows from the reference latency of those flops (249.9 ps) against the block's ``quarter_clk`` port registers (228.1 ps on average).

``make cluster-read-bad`` passes: without the multicycle paths the trace and AHB-Lite groups miss their budgets (``trace_valid`` leaves 826.0 ps of its 1,000, and ``ahb_haddr[8]`` 32.5 ps of 1,800 with -41.3 ps of setup slack); a copy of the func SS view with the arcs of ``trace_valid`` 20 ps faster fails the comparison as 20.3 ps optimistic in setup and 19.0 ps pessimistic in hold; a view read that lacks the row of ``ret3_data[7]`` fails it as a port missing from the view read; reads that both lack the AHB-Lite outputs fail it as ports missing from both; and a view read with a setup slack of ``nan`` at ``trace_valid`` fails it as a slack that is no finite number. The comparison takes the ports and checks to expect from the wrapper (review finding V5). ``flow/check_views.py`` passes the new views: 1,160 signal pins, every fast view's delays below the slow view's.

Latencies that the cluster balances to
--------------------------------------

Mean arrival at the registers that launch or capture a port, from the clock pin with a 50 ps edge, midway between early and late under 5% variation, in ps (``clocks_*.csv``): ``core_clk`` 341.1 at SS and 202.0 at FF (929 registers), ``half_clk`` 400.7 and 234.8 (142), ``quarter_clk`` 383.3 and 228.1 (285), and ``scan_clk`` in shift mode 351.8 and 208.0 (1,356). The cores' flops of the reads sit at 350 and 420 ps at SS, and at 205.5, 246.4 and 249.9 ps at FF (205.2 ps on ``scan_clk``), each the block's own FF over SS ratio applied to the specification's figure.
