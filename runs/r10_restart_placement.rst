r10: placed restarts in the sequences run
=========================================

Every bench run was run in the simulator at seeds 1 to 10 (``make bench-seeds BENCH_SEEDS="1 2 3 4 5 6 7 8 9 10"``), first on the bench of release 1.0 and then at commit 46c4294. The RTL is that of the freeze. On the release bench 109 of the 110 runs passed. ``sequences`` failed at seed 10, and at seed 11 as well:

.. code-block:: text

   sequences: 3 restarts in the middle, 2 restarts on a used set, 32 between two accesses to one set in consecutive cycles
   BENCH FAIL 1 errors, first: bench: only 3 restarts landed in the middle and 2 on a used set

Cause
-----

The run placed 400 rounds on lane 0 (two random misses in set A, then A=1, B, A=1 or A=1, A=1, A=0, A=1) and made restarts with sync words every 3 lane words. It counted a round when its first four accesses were looked up and a restart fell between the first two. At seed 10, 274 rounds lost an access to a drop or to a restart that waited behind a full skid. The two 19-nibble misses that open each round, and a sync word in every fourth slot of the trace port, stalled lane 0 in most rounds. Of the 126 whole rounds, 99 had their restart three accesses after the round's first A=1, and only 5 between the first two. Most sync words were called by lane 0's own words, which close at fixed points of its rounds, so the restarts did not spread evenly.

In the round at edge 7351 (access 2827), the output stage took the sync word at half edge 7356, the lane took the restart request at the next core edge, and the restart rode on access 2830, the one sampled at edge 7356. The decoder and the restart-cause check found no fault in lane 0's 907 restart records, and every restart named the first access accounted for after it. The design met the interface specification (Trace format, Records and Sync words and restarts), and the failure was a bench fault: the landings were left to chance.

Fix
---

The interface does not state how many edges a sync word takes to reach a lane. The run now forces each sync word with a ``SYNC_INTERVAL`` write of 1, after a lane word has been sent, and writes 0 at the next quarter edge so that exactly one comes. Each of the two rounds is placed 4 times at each of eight offsets from the write's data edge (one cycle before the edge to six after it for the restart), so that at any fixed delay in that window one offset in eight lands. The restart lands before the access sampled two edges after the write's data edge, at every seed. The landing bars and the bar of 3 restarts between two accesses to one set in consecutive cycles are now met by these 64 rounds alone. The 400 rounds under frequent sync words follow as before, and their landings are reported but not counted.

.. list-table::
   :header-rows: 1

   * - seed
     - before: middle, used set
     - forced: middle, used set, one set in consecutive cycles
     - frequent: middle, used set
   * - 1
     - 8, 9
     - 4, 4, 8
     - 4, 7
   * - 2
     - 3, 4
     - 4, 4, 8
     - 5, 5
   * - 3
     - 6, 6
     - 4, 4, 8
     - 7, 4
   * - 4
     - 8, 6
     - 4, 4, 8
     - 7, 5
   * - 5
     - 6, 6
     - 4, 4, 8
     - 10, 6
   * - 6
     - 10, 4
     - 4, 4, 8
     - 4, 6
   * - 7
     - 5, 6
     - 4, 4, 8
     - 9, 6
   * - 8
     - 9, 4
     - 4, 4, 8
     - 4, 7
   * - 9
     - 7, 8
     - 4, 4, 8
     - 6, 7
   * - 10
     - 3, 2 (fails)
     - 4, 4, 8
     - 8, 11

Two deliberate faults in ``tests/faults`` fail the run at a placed landing. With the W register kept after a restart, the access in the middle hits a value from before it ("lane 0 access 2857 (edge 7523, set 52, value 0x0000000000000001): expected miss mask 0x01 xor 0x0000000000000001, seen hit in way 1"). With the restart slot taking its way from U, the restart on a used set hits (access 2861, the same message). Both faults also failed the release bench, through the landings that chance gave it.

After the change all 110 runs pass at seeds 1 to 10, and ``sequences`` passes at seeds 11 to 40 with 4, 4 and 8 forced landings at each. The runs built as sign-off's bench check builds them (``make bench-verilator``) pass at the default seed. Seeds 5 to 10 now run in ``make signoff`` (``make bench-seeds-more``), and CI keeps seeds 1 to 4. Neither ``make signoff`` nor the sign-off command was run for this record.
