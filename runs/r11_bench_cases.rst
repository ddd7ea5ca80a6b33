r11: the disable with a full skid, the wide counters, the byte ranks, and the bench's faults in sign-off
========================================================================================================

Three cases that no bench run reached on purpose are now driven, and the bench's deliberate faults run inside sign-off. The RTL is that of the freeze; no design fault was found. Figures come from the simulator bench and from ``signoff run signoff/cobh_dte.toml --only bench,faults,mutants`` at commit e7a0ffb, whose bench is that of release 1.1.

Disable with a full skid
------------------------

Run r08's third mutant draw left a survivor in lane 5: the skid's empty flag held at 1 in the ingress's pending flag. No run disabled a lane while its skid held accesses behind a stalled output. The interface specification did not state the outcome either. It now does (section "Flow control and drops"): every access in the skid is still looked up with the counts that were pending when it entered, the drop and filter counts held at the disable follow as a group alone before the word closes, and an enable before they leave discards them in favour of the restart, whose access number accounts for those accesses.

The run ``disable_skid`` fills the stalled output stage from one lane with 132 one-word misses, then gives each other lane enough misses that its skid holds 1 to ``SKID_DEPTH`` of them, with no, one or several drops and with filter counts, and disables the lanes by ``TRACE_ENABLE``, by ``CORE_ENABLE`` while stalled, by ``CORE_ENABLE`` as the stall ends (0 to 13 edges around the write), and by ``CORE_ENABLE`` with a re-enable before the stall ends. Lane 5 meets every case under every kind of disable (16 rounds, 19,888 cycles). After the release each lane must show exactly its expected lookups, its held counts in the last word after its last lookup, every access accounted for, and after the re-enable a restart that names the first new access, with a cleared table.

The survivor cannot fail this run or any other, because it is equivalent. An access waits in the skid only after the dictionary had no queue credit, which happens only while H, R or the record queue holds a slot, and that slot is still there in the next cycle, so the dictionary's or the queue's busy term is high whenever the skid holds an access. Both terms stand beside the pending flag wherever it is used (the lane clock gate's enable and the packer's idle condition). ``make skid-proof`` proves that invariant by k-induction on the ingress, the dictionary and the record queue at skid depths 1 to 4, and ``make skid-proof-bad`` shows the proof failing without the queue's term. With the survivor's change in a copy of the RTL, ``disable_skid``, ``enable`` and ``stall`` give the same trace words on the same edges.

Two faults that only ``disable_skid`` catches stand in ``tests/faults``: a skid that issues only while tracing is enabled, and a drop count cleared at a disable. Both fail "lane 1: accesses ... are not accounted for".

The wide counters
-----------------

Run r08 left bit 21 of lane 2's drop counter unchecked, since no run reaches two million drops. The run ``counters`` loads every counter through a module bound into each lane (``tb/dte_counter_preload.sv``), which forces the counter register at a falling ``core_clk`` edge and releases it. For each bit k of 1 to 31, and once below the wrap, every ``TRACED_N``, ``HITS_N`` and ``DROPS_N`` of all eight lanes is loaded with 2\ :sup:`k` less 1 to 3, each lane then gets 6 hits and 48 misses into a stalled trace port (about 37 drops), and every AHB-Lite read must equal the load plus the events decoded from the records, modulo 2\ :sup:`32`. A bench check fails the run if a counter did not move across its carry. The run ends with every counter loaded with ones and a core reset, after which all 24 must read zero. The timestamp is loaded over AHB-Lite below each of its 64 carries, read high, low, high after at least one more increment, and cleared by a debug reset. In all, 816 counter reads and 198 timestamp reads, 27,600 ``core_clk`` cycles, 1.4 s in the simulator.

The run needs the bound module, so it runs in the simulator bench only (``make bench``, ``make bench-seeds``). In sign-off's extra bench it failed the mutant check, which runs that bench's runs on flat netlists as well, where the preload has no lane to act in ("counter preloads not served: the preload module is not bound into the lanes"), so it was taken out again. The surviving mutant, written as ``tests/faults/drop_counter_bit21.patch``, fails it with "lane 2: DROPS expected 0x00200024 (0x001fffff preloaded and 37 counted), seen 0x00000024". Changes written by hand into copies of the RTL and not kept failed too: stuck-at-1 bits of the HITS adder input (lane 5, bit 9) and of the DROPS adder input (lane 4, bit 31; lane 6, bit 1), stuck-at-0 bits of TRACED (bit 31), HITS (bit 21) and the counter read register (lane 7, bit 30), the timestamp adder's bits 7, 40 and 63, the carry into its high half, and reset values left set in DROPS, HITS and the timestamp.

While the run was written, ``check_counters`` was found to compare the counters exactly only after a run's own core reset. The trace reset at power-on marked every decoder as having lost words, so in ``workload`` and ``ahb`` the counters were only bounded, and lane 1's HITS bit 2 stuck at 0 passed ``workload``. The decoders now start fresh after power-on, and that change fails ``workload``. Runs that reset the trace domain in their middle still only bound the counters.

Left unchecked:

- the debug reset's clear of the timestamp's bits 0 to 2, since the bench's model allows three counts below and two above after that reset
- the timestamp's path into sync words bit by bit; the sync word check is a window
- the high bits of the 48-bit access number in restart records, which no run takes past about 2\ :sup:`16`; it is not read over AHB-Lite, and the same preload would reach it

The byte ranks
--------------

With the bench changes above and in run r10, sign-off's default mutant draw caught 27 of 30 and 19 of 20 (``--only mutants``), one fewer than in run r09. The new survivor lies in lane 4's miss compaction: bit 0 of byte 7's rank inverted in its compare with slot 2 (``rtl/dte_format.sv``, ``rank[i] == 3'(k)``), so byte 7 is also ORed into slot 2 at rank 3 and left out at rank 2. The bench of release 1.0, built against sign-off's mutated netlist, caught it only in ``sequences``, with one lane 4 miss of mask 0xf0 drawn at random; that run's random stream has since changed.

The run ``byte_ranks`` sends every non-zero byte mask (0x01 to 0xff) twice to every lane in a random order, as misses against a way 0 that the bench tracks: first with distinct non-zero bytes of four set bits each, so that a byte ORed into a wrong slot always changes it, then with random bytes. Every byte thus meets every rank from 0 to its own index, and the bench fails if any pair of byte and rank was not scheduled. All 4,080 accesses must be looked up as misses, and every record is decoded (4,768 cycles, 0.75 s in the simulator). In copies of the RTL it caught all 108 single-bit rank inversions of lane 4's 36 compares, every compare stuck at 0 or 1 that was tried, 38 of the 42 rank bits stuck at 0 or 1 (the other four are bits that the rank never sets), and six wrong pair and quad counts. The survivor, written for every lane as ``tests/faults/rank_compare.patch``, fails it at every seed with a wrong miss record ("... seen miss mask 0x..."). Sign-off's design check allows at most 12 bench runs, so in sign-off's bench the byte ranks follow the ``issue_rate`` run in one simulation (run ``issue_rate,byte_ranks``), after every lane has been disabled and enabled so that its table starts empty; the simulator bench runs ``byte_ranks`` alone as well. A first try that made ``byte_ranks`` a thirteenth run failed that check ("bench/runs: 13 runs (at most 12)").

Faults inside sign-off
----------------------

Each deliberate fault of ``tests/faults`` is registered in ``signoff/cobh_dte.toml`` as a ``[[fault]]`` that sign-off plants in a copy of the project and follows with ``make bench-run RUN=...``, the one run that must fail with the named message. These are the four bound checks of the record queue and the packer, the lane clock gate check, the restart-cause check, the two restart faults of ``sequences`` (run r10), the two of ``disable_skid``, the drop counter fault of ``counters`` and the rank fault of ``byte_ranks``.

.. code-block:: text

   PASS  faults       12 of 12 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 882 s   (28 of 30 and 19 of 20 caught)

``make bench-checks-bad`` shows the same twelve faults in the simulator bench, in CI. With ``byte_ranks`` in sign-off's bench, the default mutant draw catches 28 of 30 and 19 of 20 again; mutant 20 falls to ``byte_ranks``, and the survivors are those of run r09 (a lane clock gate held open twice, review finding T4, and the renaming PC bit, T6).
