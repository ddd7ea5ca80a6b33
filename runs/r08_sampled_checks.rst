r08: other draws of the sampled checks
======================================

Sign-off runs its DRC deck on a sample of 63 of the die's 315 windows, and its mutant check on one draw of 30 mutants over all modules and 20 in control logic. This run takes two other draws of both on the signed-off layout of run r06 (``final.def`` MD5 f049be927f8342086187bc02629084c4), with ``signoff run signoff/cobh_dte.toml --only drc,mutants --seed N`` for N = 2 and 3, at commit ec73a11. Every marker and surviving mutant is a finding, and each is answered below.

DRC
---

Both draws passed. The GDS matched the database in both (no wire, via, pin or cell missing or different), and no marker was judged.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - markers judged
     - markers in rules that stock blocks break too (not judged)
   * - r06 (default seed)
     - 63
     - 0
     - not recorded
   * - seed 2
     - 63
     - 0
     - 36,203 in 14 rules
   * - seed 3
     - 63
     - 0
     - 35,555 in 14 rules

The windows drawn are given below as column.row on a grid of 21 by 15 windows of about 9.9 by 10.0 um, counted from the south-west corner. They were located by the extent of the poly shapes in each window's GDS that sign-off cut. Together the three draws cover 143 of the 315 windows. The other 172 have not been checked by the deck.

.. code-block:: text

   r06:    0.6 0.7 1.0 1.4 1.13 2.1 2.13 3.1 3.11 3.12 3.13 3.14 4.2 4.3 4.9 5.2 5.3 5.8 6.1 6.2 7.3
           7.6 7.11 7.13 7.14 8.0 8.5 9.12 10.5 10.12 10.13 11.2 11.5 11.13 12.0 12.6 12.7 12.12 13.2
           14.3 14.13 14.14 15.1 15.3 15.4 15.8 15.14 16.6 16.7 16.8 16.14 17.0 17.3 18.3 18.4 18.7
           19.3 19.6 19.10 19.11 19.12 20.6 20.10
   seed 2: 0.1 0.3 0.13 1.1 1.4 2.4 2.13 2.14 3.0 3.7 3.9 3.10 4.2 4.3 4.4 4.6 5.10 6.2 6.5 7.3 7.7
           7.14 8.1 8.4 8.5 8.6 8.11 9.5 9.7 9.12 9.14 10.5 10.13 11.1 12.9 12.11 13.5 13.6 13.13 13.14
           14.14 15.6 16.4 16.5 16.6 16.11 17.1 17.4 17.12 17.13 17.14 18.1 18.3 18.13 18.14 19.2 19.5
           19.7 19.8 19.11 19.12 19.14 20.12
   seed 3: 0.3 0.5 0.8 0.12 0.13 0.14 1.1 1.4 1.13 1.14 3.0 3.1 3.2 3.3 3.4 3.7 3.8 3.10 4.2 4.4
           4.5 4.12 5.2 5.12 6.4 7.6 7.13 8.1 8.4 8.6 8.7 9.2 9.7 9.13 10.1 10.2 10.3 11.2 11.3 12.8
           13.4 13.14 14.0 14.4 14.12 14.14 15.7 15.13 15.14 16.3 16.13 17.0 18.2 18.5 18.13 19.2 19.5
           19.7 19.8 19.9 19.10 19.12 20.5

Mutants
-------

Both draws passed the bars with the bench of commit ec73a11: seed 2 caught 29 of 30 and 19 of 20, seed 3 caught 28 of 30 and 19 of 20. Five mutants survived.

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - effect at the ports
     - answer
   * - seed 2, 1
     - lane 5: the filter count's overflow compare against 65533 instead of 65535
     - the lane restarts two counts early and discards its pending counts; the decoder accepted a restart anywhere
     - a better test: every restart record must now have a cause that the interface specification names, and the ``overflow`` run filters 65,536 accesses and more on every lane with an empty skid; with this change on lane 5 (and on each other lane in turn) the run ends "BENCH FAIL 3 errors, first: lane 5: restart at access 65535 without a cause" (design review, finding T7)
   * - seed 2, 93
     - lane 6: the ingress's pending count term stuck at 1
     - the lane clock gate stays open, and a disabled lane's open word closes by age instead of at once
     - gate check (below)
   * - seed 3, 12
     - the core reset term of every lane clock gate's enable stuck at 1 (the synchronizer's output as it reaches the gates; the registers take their reset from the flop itself)
     - every lane clock gate stays open
     - gate check (below)
   * - seed 3, 18
     - lane 1: the ingress's busy term stuck at 1
     - the lane clock gate stays open
     - gate check (below)
   * - seed 3, 96
     - lane 2: bit 21 of the 32-bit drop counter's adder input stuck at 0
     - the drop counter read over AHB-Lite is wrong after 2,097,152 drops
     - listed: no bench run reaches two million drops within sign-off's 40 s for all runs (about 2.3 ms of ``core_clk`` for one lane dropping in every cycle); the counter's low bits and its read path are covered by the ``overflow`` and ``ahb`` runs

A gate held open changes no port, so no bench can catch these at the ports, and sign-off's mutant check simulates a flattened netlist of the mutated RTL, in which the checkers bound to the lanes have no module to bind to. The lane clock gate check of the bench (design review, finding T4) catches each of them on the RTL. Each change was written into a copy of the RTL and run with the simulator and the checkers, runs ``enable`` and ``workload`` (``stall`` too for the first three rows):

.. list-table::
   :header-rows: 1

   * - change in the RTL copy
     - first message
   * - lane 1 gate enable held at 1 (as seed 3, 18 does)
     - lane gate check: lane 1 clock still runs after 9 quiet core_clk cycles, limit 8
   * - lane 6 gate enable held at 1 (as seed 2, 93 does)
     - lane gate check: lane 6 clock still runs after 9 quiet core_clk cycles, limit 8
   * - every lane gate enable held at 1 (as seed 3, 12 does)
     - lane gate check: lane 7 clock still runs after 9 quiet core_clk cycles, limit 8
   * - the ingress's pending count term stuck at 1 in every lane
     - lane gate check: lane 7 clock still runs after 9 quiet core_clk cycles, limit 8
   * - the ingress's busy term stuck at 1 in every lane
     - lane gate check: lane 7 clock still runs after 9 quiet core_clk cycles, limit 8

The same checkers run in sign-off's coverage check, which builds an extra bench on the RTL with its hierarchy, and a firing check stops that check with an error: with lane 5's gate enable tied to 1, ``--only coverage`` ended "run test=enable of cobh_dte_tb does not pass: ... lane gate check: lane 5 clock still runs after 9 quiet core_clk cycles, limit 8". They do not act in the mutant check, so the survivors above stay survivors there. Sign-off's fault check cannot show them either: given the five faults of ``tests/faults`` with ``fails = "coverage"``, it reported that no coverage item went from pass to fail, since a run that does not pass is an error of that check, not a failing item. ``make bench-checks-bad`` shows each check failing on its fault instead.

A third draw, seed 1, was run with the bound checkers in the extra bench. It caught 27 of 30 and 18 of 20, within the bars, and left five survivors, listed here with their reasons:

- lane 5: the skid's empty flag stuck at 1 in the ingress's pending flag. A lane disabled while its skid still holds accesses could stop its clock with them inside, and a packer could close its word before they arrive. No run disables a lane while its skid holds accesses during an output stall, so this is a gap in the bench: a directed run of that case is the next test to add.
- lane 5 way 0: the macro's read enable stuck at 1, a read in every cycle whose data nothing uses.
- lane 1: the formatter's emit term stuck at 1. Only an entry with nothing to emit would give a record group, and an empty one, which the packer's bound check reports; no run produced such an entry.
- lane 7: the dictionary's busy term stuck at 1, a lane gate held open as above.
- lane 2: the pending restart term stuck at 0 in the ingress's pending flag. A restart is pending only while tracing is enabled, when the lane gate is open anyway, so the change shows nowhere.

Other bench seeds
-----------------

While the restart check of finding T7 was written, the bench was also run with ``+seed=2``, ``+seed=3`` and ``+seed=4`` in every run, with the simulator, before and after that change. Sign-off runs each run at its default seed only, where all 11 pass. At the other seeds four runs fail, with the same messages before and after the change:

.. list-table::
   :header-rows: 1

   * - run, seed
     - first error
   * - ``div_sync``, 2
     - lane 7 access 1193: expected miss mask 0x0f xor 0x00000000105ab288, seen miss mask 0x01 xor 0x0000000000000028 (26 errors)
   * - ``div_sync``, 4
     - lane 1 access 1435: expected miss mask 0x01 xor 0x00000000000000ac, seen hit in way 0 (62 errors)
   * - ``enable``, 2
     - sync word after 15 lane words, SYNC_INTERVAL is 48 (14 errors)
   * - ``enable``, 3
     - sync word after 47 lane words, SYNC_INTERVAL is 48 (3 errors)
   * - ``enable``, 4
     - disable as a word is offered: lane 5 word 0x0000000000000000000000000007486 sent twice
   * - ``resets``, 3
     - lane 4 access 1157: expected miss mask 0x0f xor 0x000000003f933001, seen miss mask 0x03 xor 0x000000000000b7b2 (22 errors)
   * - ``resets``, 4
     - lane 6 access 832: expected miss mask 0x0f xor 0x00000000f7d146b9, seen miss mask 0x3f xor 0x00007ffc9838fbd1 (52 errors)
   * - ``reset_together``, 4
     - sync word after 1 lane words, SYNC_INTERVAL is 256

All four causes lie in the bench, and the design met the interface specification in every case traced back to its first wrong event. The bench's driver broke no rule that the specification places on the cluster (each ``div_sync`` pulse lay in its window, each reset kept its minimum length).

- Dictionary mismatches (``div_sync`` at seeds 2 and 4, ``resets`` at 3 and 4): the decoders resumed when ``trace_rst_n`` fell, and words still left the port until the reset reached the output stage. A restart record in one of them became a decoder's starting point, and the reset then lost the words after it. The specification says that a decoder resumes each lane at its next restart record after words were lost at a trace reset, so the bench now resumes its decoders again when the reset ends.
- Sync interval (``enable`` at seeds 2 and 3): with the trace port stalled in bursts, the FIFO still held sync words made before a ``TRACE_ENABLE`` change, and the bench restarted its interval count at the first of them. The interval counts from the sync word that the output stage makes, so a sync word stamped before the last enable or interval change now leaves the interval unchecked.
- Word sent twice (``enable`` at seed 4): a sync word restarted lane 5 in the cycle before its disable, and the re-enable sent a second restart-only word with the same number, as the specification allows (a restart sent without an access carries the number that the next access will get). A word that holds only a restart may now come twice, and any other word once.
- Sync word after a trace reset (``reset_together`` at seed 4): ``dbg_rst_n`` fell one edge after ``trace_rst_n``, so ``TRACE_ENABLE`` was still set when the output stage left its reset and a sync word was made. The bench now counts that sync word as optional.

With these fixes every run passes at the default seed and at seeds 1 to 4 (``make bench-seeds``), and the same target fails as before on the bench without them. At seeds 5 to 10 every run passes except ``sequences`` at seed 10, which fails the bench's own check that enough restarts landed in the middle of traffic; it fails the same way without the fixes and has not been looked into (design review, finding T8).
