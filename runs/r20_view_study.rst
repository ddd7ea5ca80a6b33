r20: release 1.2's timing views against a flat read of the block
================================================================

This run measures, port by port, how far the cluster's read of release 1.2's timing views stood from a flat read of the block, and what each part of the difference came from. It changes no layout: the final layout is that of release 1.2 (``final.def`` MD5 8528c48343a524c357858a4cf380f449, ``final.v`` MD5 35514a501efa076d5d1f71ae2b827acf), and the reads were made with ``make handoff`` and ``make view-study`` at commit 2c56bc7. ``make view-study`` takes release 1.2's scripts from its commit (3e3d695), writes that release's four views from this layout with them (their checksums equal those of the release run r19), writes release 1.2's cluster constraints with its own script, and reads the views through this release's wrapper and read script (``flow/cluster_read.tcl``), once for each step below. ``flow/view_study.py`` compares each read with the flat read of ``make handoff``; ``runs/r20_view_study.txt`` is its output.

The flat read
-------------

The reference is the wrapper of the cluster's read with the block's final netlist in place of the view and the block's extracted parasitics under its instance: the same cluster constraints and cluster flops, the block's own clock tree propagated from its pin, each mode and corner in a session of its own (integration notes, section "Timing views"). The cluster's flops are clocked at the latency of the cores' trees, 350 ps on ``core_clk`` and ``scan_clk`` and 420 ps on the divided clocks at SS, the specification's insertion delays to which the block was balanced; at FF each scales as the block's own tree does (205.5, 246.4, 249.9 and 205.2 ps). The cluster's clock reaches the block's pin in a 50 ps edge, and the constraints carry 5% of on-chip variation on every cell and wire and 10% on the register files.

Two faults of the read itself were found and mended before the figures below were taken. The wrapper's launching flops shared one data input, so the timer took them for one signal and lengthened every gate that two of them reach: the flat read gave the AHB-Lite address inputs 9 to 43 ps less slack than any view could, and nothing else (review finding V2). The block's parasitics, read under the instance alone, had no driver in any port net, so the flat read dropped the wire of every port net; on ``scan_clk`` that was 2.2 ps of wire and a slower edge, which left the shift-mode flat read 4 to 6 ps off at every port (V3). Each launching flop now has a data input of its own, and the wrapper's own parasitics file joins each outside driver to the block's pin.

The steps
---------

Each read is a table of every timed port's setup and hold slack. The difference from the flat read is taken at every port, view slack less flat slack, so that a positive figure is optimistic.

.. list-table::
   :header-rows: 1

   * - read
     - views
     - clocks
     - constraints
   * - shipped
     - release 1.2
     - ideal, every latency 0
     - release 1.2's
   * - constraints
     - release 1.2
     - ideal
     - this release's (on-chip variation, resets' bound, mode pins)
   * - propagated
     - release 1.2
     - propagated from the pin, cluster flops at the cores' latency
     - this release's
   * - view
     - this release
     - as the step before
     - this release's

The parts of a port's error are the differences between neighbouring steps: (1) the cluster's constraints, mostly its variation on the view's nominal arcs; (2) the clock tree path that a timer takes off every arc at an ideal clock, against the cores' latency at the cluster's flops; (3) the block's variation that release 1.2 left out of its checks, and the first synchronizer stage's clock latency in the resets' checks; (4) what this release's views leave. The register files' part (M) is the flat read with its derate against the flat read without it. The multicycle paths are the same exceptions in every read and give no part.

Result
------

The shipped read was optimistic at every timed port of both modes at SS and FF, from 9.4 ps (``ahb_hrdata[2]`` setup, func FF) to 188.9 ps (``ahb_haddr[8]`` setup, func SS). No port was pessimistic. The resets were not in release 1.2's read. Largest and least optimism of each group, with the parts of the most optimistic port, func SS and FF, in ps:

.. list-table::
   :header-rows: 1

   * - corner, group, check
     - most optimistic
     - least optimistic
     - 1
     - 2
     - 3
     - 4
   * - SS retirement inputs, setup
     - +100.2 ``ret6_data[54]``
     - +95.6 ``ret2_valid``
     - +5.0
     - +69.1
     - +25.5
     - +0.6
   * - SS retirement inputs, hold
     - +79.3 ``ret1_data[12]``
     - +68.9 ``ret6_valid``
     - +3.4
     - +49.7
     - +25.8
     - +0.3
   * - SS ``trace_ready``, setup
     - +168.4
     - +168.4
     - +3.4
     - +121.5
     - +43.8
     - -0.3
   * - SS ``trace_ready``, hold
     - +21.7
     - +21.7
     - +3.3
     - -4.5
     - +22.6
     - +0.3
   * - SS trace outputs, setup
     - +28.4 ``trace_valid``
     - +23.6 ``trace_data[99]``
     - +33.0
     - -3.9
     - 0.0
     - -0.7
   * - SS trace outputs, hold
     - +153.0 ``trace_valid``
     - +148.7 ``trace_data[99]``
     - +30.9
     - +122.1
     - 0.0
     - 0.0
   * - SS AHB-Lite inputs, setup
     - +188.9 ``ahb_haddr[8]``
     - +154.8 ``ahb_hwdata[5]``
     - +3.5
     - +121.5
     - +64.1
     - -0.3
   * - SS AHB-Lite inputs, hold
     - +30.8 ``ahb_hwdata[26]``
     - +26.9 ``ahb_hwdata[14]``
     - +3.4
     - -4.5
     - +31.6
     - +0.3
   * - SS AHB-Lite outputs, setup
     - +25.4 ``ahb_hrdata[0]``
     - +22.3 ``ahb_hrdata[2]``
     - +30.0
     - -3.9
     - 0.0
     - -0.7
   * - SS AHB-Lite outputs, hold
     - +150.5 ``ahb_hrdata[0]``
     - +147.5 ``ahb_hrdata[2]``
     - +28.4
     - +122.1
     - 0.0
     - 0.0
   * - SS scan outputs, hold
     - +98.0 ``scan_out[12]``
     - +89.6 ``scan_out[8]``
     - +31.3
     - +66.7
     - 0.0
     - 0.0
   * - FF retirement inputs, setup
     - +59.7 ``ret6_data[54]``
     - +56.4 ``ret1_valid``
     - +2.3
     - +43.4
     - +13.9
     - 0.0
   * - FF AHB-Lite inputs, setup
     - +110.0 ``ahb_haddr[8]``
     - +94.4 ``ahb_hwdata[15]``
     - +1.6
     - +76.3
     - +32.2
     - -0.2
   * - FF AHB-Lite outputs, hold
     - +92.4 ``ahb_hrdata[0]``
     - +91.0 ``ahb_hrdata[2]``
     - +15.8
     - +76.6
     - 0.0
     - 0.0
   * - FF AHB-Lite outputs, setup
     - +10.7 ``ahb_hrdata[0]``
     - +9.4 ``ahb_hrdata[2]``
     - +16.5
     - -5.1
     - 0.0
     - -0.6

The other groups, and shift mode, are in ``runs/r20_view_study.txt``; in shift mode the shipped read was optimistic by 36.9 to 140.9 ps.

Diagnosis
---------

- The clock tree path (part 2) is the largest part at most ports. At an ideal clock the timer takes one of the view's two clock tree paths (287 or 404 ps at SS) off every arc, for launching and capturing alike, and reads the clock at the pin with no edge, while the flat read has each port register at its own arrival from a 50 ps edge and the cores' flops at 350 or 420 ps. The part is therefore set by where the cluster's flops sit against those two figures: 45 to 74 ps at the ``core_clk`` and ``scan_clk`` ports at SS, up to 122 ps at the divided ports, and a few ps pessimistic at some checks (down to -5.4 ps).
- The block's own variation (part 3), 22 to 64 ps on the inputs at SS, is 5% of the data path and of the clock path, in opposite directions; release 1.2 wrote its views without derates, so the checks held none. Part 3 also holds the resets' checks, which held the first stage's clock latency against a bound that ignores it: with this release's constraints and propagated clocks, release 1.2's views were 195 to 397 ps optimistic on the three resets.
- The cluster's variation on the view's nominal arcs (part 1) is 28 to 33 ps on the outputs at SS, since an output's arc holds the whole clock tree path, clock to output and data path. On the inputs part 1 is the cluster flop's own variation, 3 to 5 ps, the same in both reads.
- What is left in this release's views (part 4) lies between -0.7 and +0.6 ps: the tables' interpolation and rounding.
- The register files' 10% (M) gives 0.0 ps at every port: no port path passes through a register file.

What followed
-------------

The views and their reads changed as the integration notes now state (section "Timing views"), and run r21 measured the new views against the same flat read. The finding is row V1 of the review table.
