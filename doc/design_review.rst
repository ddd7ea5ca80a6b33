Cobh-DTE design review
======================

The plan was reviewed before design work by working concrete cases through it, in three passes: ordinary operation (O), limits, errors and mode changes (L), and budgets (B). A second review of the restart, bypass, clock gate and packer decisions gave cases S1 to S4. Cases found later by the protocol models, the bench and the mutant checks are T1 to T13, and those found by the layout runs P1 and P2. The clock and scan plan of release 1.2 (plan, section Clock trees) was reviewed before its layout runs in the same way, by an engineer who had no part in it, working cases through the requirements and the plan; its findings are C1 to C11. The views of release 1.2 were then compared port by port with a flat read of the block (run r20), which gave V1 to V3, and reading the block with other derates and altered tables gave V4 and V5. Revision 2 (exclude ranges, release 1.4) was reviewed before the ECO's scripts were written, independently of the change, by working the cases of its specification through the interface, the RTL patch and release 1.3's routed netlist; its findings are E1 to E4. The other cases worked there showed no fault: the range ends (BASE-1, BASE, LIMIT, LIMIT+1, 0, 0xFFFFFFFF), BASE above LIMIT as an include and as an exclude range, overlapping include and exclude ranges, both ranges exclude, the exclude bit of a disabled range, a FILTER write between two accesses of one lane and during a stall with a full skid, the debug reset in mid-traffic, the crossing from ``quarter_clk`` to the lanes, and the scan and clock leaf of the new registers. Each row below gives the failing case, its severity, the fix now in the design specification or the reason for none, and the run that covers it. "Planned" marks a test or run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - O1
     - A miss in a fresh set writes its value into one way and zero into the other. An access of value 0 to the same set one or two cycles later took way 0 from the macro, unwritten or unknown, because U and W forwarded only the written way.
     - high
     - U and W hold and forward both ways' data with a write enable per way.
     - dictionary model (``make model``); bench run ``sequences`` (fresh-set miss, then value 0 one and two cycles later)
   * - O2
     - With a filter active, or after a drop count saturated at 255, a decoder pairing records with the instruction trace could not tell which accesses were missing.
     - high
     - Drop and filter counts are exact 16-bit records; an overflowing count forces a restart; the decoder takes PC and size from the instruction trace.
     - bench decoder pairing records with the driven stream by access number, runs ``filters`` and ``overflow`` (a stall past 65,535 drops)
   * - O3
     - Two records in flight of unknown length could each need a new word, so with two word buffers H issued every second cycle, about 60% of the required dictionary rate.
     - medium
     - A four-entry record queue after C with credits for every slot in flight; the packer holds an open and an offered word.
     - dictionary model (H never stalls while at most one record is queued); bench run ``workload``, ``dictionary_rate_pct`` of 100
   * - O4
     - A decoder starting at a periodic sync word in a wrapped trace buffer never learned the table contents sent before it.
     - medium
     - Every sync word makes each enabled lane restart.
     - bench decoder that starts from a later sync word, in every run
   * - L1
     - A trace reset alone lost FIFO words while the lanes kept their tables; a core reset or a disable and enable left a decoder's table stale.
     - high
     - A lane restarts when its core reset or the trace reset ends and when its tracing is enabled.
     - bench runs ``resets`` (each domain alone in mid-traffic, an access in the first cycle after) and ``enable``, with the decoder check running
   * - L2
     - A lane clock gate driven by the enable alone never clocked a reset of a disabled lane, and a word granted as the lane was disabled stayed offered and was granted again after re-enable.
     - high
     - A gate's enable includes its group's reset and every pending handshake.
     - handoff model; bench run ``enable`` (disable as a word is offered, disable with a lone access); four-state simulation of the final netlist from power-on, with every lane left disabled after reset (``make power-on``)
   * - L3
     - After a stall with drops the core retired no more traced accesses, so the pending drop count waited forever or was blamed on a later capture.
     - medium
     - A pending count issues alone as a record-only slot once the skid is empty and H can issue.
     - bench run ``stall`` (stall with drops, then no traced access)
   * - L4
     - A plain two-bit divider made ``quarter_clk`` rise on a falling ``half_clk`` edge, while ``-divide_by`` definitions timed quarter to half paths at 2,222 ps where they had 1,111 ps.
     - medium
     - Divided clocks are gated branches of the core tree that pulse at the counter wrap, defined with ``-edges``.
     - assertion in the clock unit that every quarter_clk edge is a half_clk edge (checked by the simulator); bench check that trace outputs change only at half_clk edges and AHB outputs only at quarter_clk edges; sign-off timing in ``func`` mode, run r04
   * - L5
     - The record path and packer needed about 700 flops per lane rather than 500, so the size estimate was low.
     - medium
     - The size table was corrected before synthesis, and again from the first synthesis, with ``SKID_DEPTH`` 1.
     - first synthesis, run r01
   * - B1
     - Hold at the 1,440 macro inputs and on about 16,900 shift paths could add 5,000 to 11,000 delay cells, and eight single macro columns cut every row nine times.
     - medium
     - The size figure counts placed instances with tree and hold cells reported beside it; macros are clocked about 40 ps early; chains follow tree leaves; stacks of lanes 2k and 2k+1 stand back to back.
     - CI floorplan check of macro orientation and keep-outs, run r02; hold cells counted after the clock tree in run r04 (4,371 functional, 2,375 shift)
   * - B2
     - A flop divider clocked early enough for 420 ps at the divided sinks broke the 80 ps skew of ``core_clk``, and clocking it within the window put the divided sinks near 600 ps.
     - high
     - No divider flop in the clock path; the divided branches follow their gates with about 70 ps of added delay.
     - insertion and skew script on the routed layout, per tree and at crossing flops (``make clock-report``), run r04
   * - B3
     - Separate scan muxes on the divided clocks made ``scan_clk`` bypass the divider branches, so shift insertion there was about 205 ps and crossing pairs spread by 100 to 180 ps.
     - medium
     - One scan mux at the root; the gates' test enable is ``scan_en``, so shift uses the functional branches.
     - insertion and skew script in ``shift`` mode and sign-off timing in ``shift`` mode, run r04
   * - S1
     - A restart record did not say which access it preceded, so a decoder could not resume after a count overflow, a trace reset, an enable in running code or a join in mid-stream.
     - high
     - Every restart record carries the 48-bit access number, which counts every accepted access, also while disabled or stalled.
     - bench decoder resuming at each restart, runs ``overflow``, ``resets``, ``enable``
   * - S2
     - After a restart, the U and W bypass registers could supply values written before it.
     - high
     - The restart rides as a flag on an ordered slot through H, clears the flops at C, and cancels the older write held in W.
     - dictionary model; bench run ``sequences`` (restart in the middle, restart on a used set, each placed at a known edge), which two deliberate faults of this kind fail (``make bench-checks-bad``), run r10
   * - S3
     - After a disable, the lane clock gate could close with a lone access in H or R, holding its record until the next enable.
     - medium
     - The lane gate enable includes the valid bit of every stage.
     - dictionary model; bench run ``enable`` (disable with a lone access in flight)
   * - S4
     - The packer lost a cycle per word because the offered word could change only at half edges.
     - medium
     - An empty offered register loads at any core edge.
     - handoff model; bench runs ``workload``, ``trace_rate_pct`` of 100, and ``issue_rate`` (one word per half_clk cycle from one lane)
   * - T1
     - At one access per cycle, a slot with a drop or filter count took two formatter cycles, so the lane fell behind, dropped, and carried a drop record in the next slot again: the drops never ended, and the all-hit dictionary rate was 29%.
     - high
     - The records of one access form one group, placed in one cycle; only a restart before a miss of more than 18 nibbles takes two.
     - bench runs ``workload`` (``dictionary_rate_pct`` of 100) and ``issue_rate``
   * - T2
     - A div_sync that disagreed with the phase soon after trace_rst_n fell moved a half edge before the reset reached the arbiter, so a granted word was not taken by its lane and was sent twice.
     - medium
     - A disagreeing div_sync is allowed only after both resets have been low for their minimum lengths.
     - handoff model; bench check of the div_sync driver in every run, run ``div_sync``
   * - T3
     - A lane disabled while idle stopped its clock before its registered enable cleared, so the next enable gave no restart and a decoder kept a stale table.
     - high
     - The registered enable is part of the lane clock gate's enable.
     - bench run ``enable``, which ends with a directed re-enable of chosen lanes 0, 1, 2, 5 and 40 quarter_clk cycles after an idle disable, each lane checked for one restart before its next access and for a cleared table; with the registered enable taken out of the ingress busy term, and so out of the lane gate's enable, it fails ("lane 0 sent 0 restart records after the enable")
   * - T4
     - A lane clock gate whose enable is held at 1 (mutant draws: the lane enable expression stuck at 1, the dictionary's, the ingress's or a pending count's busy term stuck at 1, or the core reset term stuck at 1) passed every bench run, because it costs only power and changes nothing at the ports.
     - medium
     - None in the design. A bench check bound to every lane requires its clock to stop at most ``SKID_DEPTH`` + 7 cycles after the lane falls quiet with tracing disabled, and to run at the first edge at which tracing is enabled (design specification, section "Clock gating and scan").
     - ``make bench``; ``make bench-checks-bad`` (lane 5 gate enable tied to 1 fails "lane gate check: lane 5 clock still runs"); sign-off's coverage check, whose extra bench runs the bound checks on the RTL and stops with an error when one fires; RTL copies with the survivors of run r08 fail the same way. Sign-off's mutant check simulates a flattened netlist, where the checks have nothing to bind to, so these mutants remain survivors there (run r08).
   * - T5
     - Four assertions in the record queue and the packer (push into a full queue, pop from an empty one, a grant without an offered word, an empty record group) fired in a run from a random start state before reset had reached them, and were removed from the RTL at the freeze.
     - low
     - The four checks stand in the bench as checkers bound to ``dte_queue`` and ``dte_packer``, armed only after their domain's reset has been seen high and then low, and they fail the run with a named error. Sign-off's design rule keeps a bench that reaches inside the design out of its bench and gatesim checks, so the bound checks run in an extra bench, which sign-off's coverage check builds on the RTL with its hierarchy, and in the simulator bench. The netlists of gatesim and of the mutant check are flat, so the checks have nothing to bind to there.
     - ``make bench`` (every run); sign-off's coverage check (runs ``enable``, ``workload`` and ``stall`` of the extra bench); ``make bench-checks-bad``, one deliberate fault for each check
   * - T6
     - A mutant that inverts one PC bit of the filter stage (``f_pc``) survived every run.
     - none
     - None needed. The bit only enters the set index hash, and inverting it renames the sets one to one, so the dictionary holds the same values under other set numbers and every record at the ports is the same. The mutant is equivalent at the ports.
     - not testable at the ports
   * - T7
     - A mutant that made a lane's filter count overflow at 65,533 instead of 65,535 survived. The lane restarted two counts early and discarded its counts, and the decoder accepted a restart anywhere.
     - medium
     - None in the design. The bench now requires every restart record to follow a cause that the interface specification names (the end of a reset, an enable, a sync word, or a count past 65,535), and the ``overflow`` run filters past 65,535 on every lane, once with an empty skid and once behind a full one. With a spare cause left between two drains, as after frequent sync words, the check only bounds the number of restarts.
     - bench run ``overflow``; the mutant on lane 5 fails it ("restart at access 65535 without a cause"), run r08
   * - T8
     - At seeds other than the default, four bench runs failed: decoders that resumed on a word that a trace reset then lost, a sync interval checked from a sync word made before an enable, two legal restart-only words taken for a word sent twice, and a sync word after a trace reset that a debug reset one edge later did not suppress.
     - medium
     - None in the design, which met the interface specification in each case. The bench's decoders resume again when a trace reset ends, an interval is checked only from a sync word made after the last change, a restart-only word may come twice, and that sync word is optional. ``sequences`` at seed 10 is case T10.
     - ``make bench-seeds`` (every run at seeds 1 to 4) and ``make bench-seeds-more`` (seeds 5 to 10), runs r08 and r10
   * - T9
     - A mutant that holds the skid's empty flag at 1 in the ingress's pending flag survived (lane 5, run r08), and no run disabled a lane while its skid held accesses behind a stalled output.
     - low
     - None needed in the design. An access waits in the skid only after the dictionary could not take it, which happens only while H, R or the record queue holds a slot, and that slot is still in the dictionary or the queue in the next cycle. The dictionary's or the queue's busy term is therefore high whenever the skid holds an access, and both stand beside the pending flag in the lane clock gate's enable and in the packer's idle condition, so the mutant is equivalent. A k-induction proof of that invariant on the ingress, the dictionary and the record queue holds at skid depths 1 to 4, and fails without the queue's busy term (``make skid-proof`` and ``skid-proof-bad``). The interface specification now states the outcome of accesses held in the skid at a disable (section "Flow control and drops").
     - bench run ``disable_skid``, which disables lanes by ``TRACE_ENABLE`` and by ``CORE_ENABLE`` while their skids hold misses, with and without drops and filter counts, and enables them again after or before the stall ends; ``make bench-checks-bad`` (a skid that issues only while tracing is enabled, and a held drop count cleared at a disable, both fail it). The mutant passes it.
   * - T10
     - ``sequences`` failed at seed 10 (and 11) its own check that at least three restarts landed in the middle of a directed sequence and three on a used set. The restarts came from frequent sync words, most rounds lost an access to a drop or a waiting restart, and the sync words followed lane 0's own words, so few restarts fell where the run needed them.
     - medium
     - None in the design, which placed every restart as the interface specification states (run r10). The run now forces each sync word by a ``SYNC_INTERVAL`` write at a known edge and places each sequence at eight offsets from it, so that four restarts land in the middle and four on a used set at every seed; the frequent sync words stay as extra stress.
     - bench run ``sequences`` at seeds 1 to 10 (``make bench-seeds``, ``make bench-seeds-more``); two restart faults fail it at every seed (``make bench-checks-bad``, sign-off's fault check), run r10
   * - T11
     - No run reached the high bits of the 32-bit counters: a mutant holding bit 21 of lane 2's drop counter adder input at 0 survived (run r08), and the counters were compared exactly only after a run's own core reset, so lane 1's HITS bit 2 stuck at 0 passed ``workload``.
     - medium
     - None in the design. The ``counters`` run loads every TRACED, HITS and DROPS counter just below each of its 31 carries and its wrap through a checker bound into the lanes, and the timestamp below each of its 64 carries over AHB-Lite, and compares every read with the load plus the decoded events. The decoders now start fresh after power-on, so ``workload`` and ``ahb`` compare the counters exactly. The timestamp's three low bits after a debug reset and the access number's high bits stay unchecked.
     - bench run ``counters`` (simulator bench); the surviving mutant as a deliberate fault fails it (``make bench-checks-bad``, sign-off's fault check), run r11
   * - T12
     - Sign-off's fault check read N/A: the deliberate faults of the bench's own checks ran only in ``make bench-checks-bad``, so sign-off never showed that those checks can fail.
     - low
     - Each fault is a ``[[fault]]`` of the sign-off configuration, planted by sign-off in a copy of the project and followed by ``make bench-run``, the one run that must fail with the check's message.
     - sign-off's fault check, twelve faults, run r11
   * - T13
     - With the bench of this release, the default mutant draw left a survivor in lane 4's miss compaction: bit 0 of byte 7's rank inverted in its compare with slot 2, which ORs byte 7 into slot 2 when its rank is 3 and leaves it out when its rank is 2. Only the random data of the earlier ``sequences`` run had caught it, with one lane 4 miss of mask 0xf0.
     - medium
     - None in the design. The ``byte_ranks`` run sends every non-zero byte mask twice to every lane, first with distinct four-bit bytes so that a byte in a wrong slot always shows, so that every byte meets every rank from 0 to its index. Each of the 108 single-bit rank inversions of lane 4's 36 compares fails it, in RTL copies.
     - bench run ``byte_ranks`` (in sign-off's bench at the end of ``issue_rate``); the fault ``rank_compare`` fails it (``make bench-checks-bad``, sign-off's fault check), run r11
   * - P1
     - The kit's abstract of ``fakeregfile_128x64`` starts its 96 nm M4 supply stripes 24 nm east of the pin column, where wide M4 needs 72 nm to other metal. 150 of the 210 pins stand beside a stripe, so every wire that lands on one breaks the spacing rule, and the router's patches there shorted signals to the supplies (run r04: 2,191 router markers, 7 LVS shorts).
     - high
     - The layout and sign-off read a copy of the abstract, made at build time, whose stripes start 72 nm east of the pins, as the kit's 64x64 register file has them. Pins, size and obstructions stay as the kit has them.
     - router and LVS checks of sign-off, run r05
   * - P2
     - Sign-off's DRC deck runs on a sample of 63 of the die's 315 windows. Three draws had covered 143 windows (runs r06 and r08), and windows over the register-file columns were drawn rarely or never.
     - medium
     - Further draws on the released layout, each seed chosen for the unchecked windows it draws, until every window that the sampler reaches had been checked. The windows that no draw reached are cut from the GDS as sign-off cuts its windows and run through the kit's deck, and no rule may mark them that does not also mark a window that sign-off drew and passed.
     - sign-off's DRC check at the seeds listed in run r12; ``make drc-unsampled`` and ``drc-unsampled-bad``
   * - C1
     - The plan built all three trees to 350 ps, while the specification asks 420 ps on the divided clocks to balance with the cores; the trace and AHB-Lite ports would move 70 ps against the cluster's trees.
     - high
     - The divided trees aim at 410 ps, 2.4% under 420 and inside the plan's 10% window. 420 ps with 255 of ``quarter_clk``'s 286 registers at crossings would need either delayed ``core_clk`` registers (release 1.1's cost) or a crossing spread over 80 ps. The timing views carry the block's latencies to the cluster.
     - ``make clock-report`` on the final layout, timing views (``make handoff``), run r16
   * - C2
     - The plan set no aim against sign-off's rule for registers on port paths (at every corner within 5% of the period, 55.6 ps on ``core_clk``, of their mean); the retirement port registers already sat 15 ps late.
     - medium
     - The port registers stay where the tree puts them, and the lead of run r15's trial was not kept. The rule is sign-off's, read as 5% of the period.
     - sign-off's clocks check, port skew items at SS, TT and FF, run r16
   * - C3
     - The split of slow tree nets came after the balancing, so the far loads' extra buffer stage went unbalanced into the crossing spread.
     - medium
     - The split runs right after the root and branch delays, ahead of the macros' feeds and the crossing balance. Its threshold stays 60 ps on the placement estimate: at 55 ps it split five nets and spread ``core_clk`` from 30 to 71 ps (run r15).
     - ``make clock-report`` on the final layout (slew, skew and crossing spread), run r16
   * - C4
     - The plan cited "the constraints' 60 ps" of clock slew, which no SDC sets, and a clock report in ``shift`` mode under plain case analysis would see no register behind a gate.
     - medium
     - The 60 ps is sign-off's clock-pin rule at the typical corner, which the clock report applies at SS and FF; the aim is 55 ps at SS. The report already leaves ``scan_en`` free in ``shift`` mode and fails on any sink without a clock arrival.
     - ``make clock-report`` (every tree pin, both modes, SS and FF), run r16
   * - C5
     - A macro whose nearby tree nets all come late would keep no clock lead, as lane 5's way-0 macro and the second FIFO macro did in release 1.1 (127 hold cells).
     - medium
     - A pin that would come late weighs four times as much as one that comes early in the choice of its feeding net, and an early feed gets delay buffers in front of the pin's buffer until it reaches the 40 ps lead.
     - macro lead column of ``make clock-report``; hold cells at macro inputs (``flow/hold_cells.py``), run r16
   * - C6
     - The crossing budgets left out the variation on the non-common clock paths (about 21 ps at SS), the skew figures did not form one rule, and paths between ``half_clk`` and ``quarter_clk`` have 2,222 ps, not 1,111.
     - medium
     - The budgets and the hold sum in Timing budgets now include the variation, the half-to-quarter period is stated, and ``core_clk`` registers are delayed only for a pair over 60 ps on the estimate, by one buffer each.
     - sign-off's setup and hold at SS and FF; crossing spread in ``make clock-report``; crossing delay buffers on the final netlist, run r16
   * - C7
     - A lockup latch is clocked from the register that fed it after the first stitch; once a run of its chain is reordered, a register on another leaf net feeds it and the hop keeps a hold need.
     - medium
     - Restitching connects each lockup latch's clock to the leaf net of the register that now feeds it.
     - scan shift simulation on the final netlist with ``scan_chains_tree.txt``; sign-off's hold in ``shift`` mode, run r16
   * - C8
     - The plan did not place the restitch in the flow nor name the netlist and chain file of the shift simulation; leaf groups ordered by place leave each hop between leaf nets to chance.
     - medium
     - The restitch is the last step of the tree stage, before every hold repair, and ``make signoff`` runs the shift simulation on the final netlist with the new chain file. Ordering by place is kept for the wires; run r15 measured the hold cells that remain at scan inputs, and an order by falling arrival stays open.
     - ``flow/hold_cells.py`` at scan inputs; scan shift simulation, run r16
   * - C9
     - "One or two" hold buffers per retirement port register cannot cover the 78 to 83 ps that these paths need at SS with the margins; the plan gave no expected total.
     - low
     - The plan states two to three cells per port register, about 2,300, and the total aim of at most 4,400.
     - ``flow/hold_cells.py`` by class on the final layout, run r16
   * - C10
     - Release 1.1's least sign-off hold slack of 8.7 ps did not appear in the hold study, so the claim that it rests on the repair margins was not shown.
     - low
     - The endpoint is ``ahb_hwdata[17]`` into ``u_debug.timestamp[49]`` in ``shift`` mode at FF (sign-off of run r13), a port path into a ``quarter_clk`` register that the shift-mode repair times with its 15 ps margin. The study read that path above 10 ps on the same layout with the project's own extraction.
     - sign-off's hold items per mode and corner, run r16
   * - C11
     - Nothing keeps a reset synchronizer's two stages on one leaf net, so hold cells may land between them.
     - low
     - None yet; the two stages stay adjacent in the chain, and run r16 counts the hold cells on second stages' data inputs.
     - ``flow/hold_cells.py`` on the final netlist, run r16
   * - V1
     - Release 1.2's integration notes had the cluster read the timing views at ideal clocks, where the timer takes one clock tree path of the pin off every arc (404 ps latest, 287 ps earliest at SS) while the port registers arrive between the two, and the views' checks and arcs held no on-chip variation and the resets' checks held their first stage's clock latency. Against a flat read of the final netlist and parasitics inside the same wrapper, with the cores' flops at the specification's 350 and 420 ps, that read was optimistic at every timed port, by up to 188.9 ps (AHB-Lite input setup, func SS).
     - high
     - The cluster times the block at propagated clocks. The views' checks carry the block's on-chip variation, their delay arcs take the cluster's, and the resets' checks are written without the first stage's clock latency. ``make cluster-read`` reads each view and the flat block in the same wrapper for each mode and corner, with no wire at the ports and with a wire of 100 ohm and 20 fF at each, and fails where a port's view slack is more than 2 ps above or 15 ps below the flat slack; the views lie within 1.04 ps below and 0.63 ps above it. Its failing case is a view with the arcs of ``trace_valid`` 20 ps faster.
     - ``make cluster-read`` and ``make cluster-read-bad`` in ``make handoff`` and ``make signoff``; runs r20 and r21
   * - V2
     - The wrapper's launching flops shared one data input, so the timer took them for one signal and lengthened every gate that two of them reach; the flat read gave the AHB-Lite address inputs up to 43 ps less slack than the view read, from the wrapper alone.
     - medium
     - Each launching flop has a data input of its own.
     - ``flow/cluster_wrapper.py``; run r20
   * - V3
     - Read under the instance alone, the block's parasitics of each port net had no driver inside them, so the flat read dropped the wire of every port net; the ``scan_clk`` net's 2.2 ps of wire and its slew left the shift-mode flat read 4 to 6 ps off the view at every port.
     - medium
     - The wrapper writes a parasitics file of its own that joins each driver outside the block to the block's pin, and the flat read reads it after the block's.
     - ``flow/cluster_wrapper.py``, ``flow/cluster_read.tcl``; run r20
   * - V4
     - The views carry the block's 5% of on-chip variation in their checks and take the cluster's on their nominal delay arcs, so they are exact only where the cluster's variation is 5% on every cell and wire, alike on clock and data. With 8% on the clock and 5% on the data the view read was up to 12.5 ps optimistic at SS (an output's arc holds the block's clock tree but takes the data derate), and with 8% everywhere up to 38.2 ps on the inputs.
     - medium
     - None in the views. The integration notes state the condition, and that a cluster with another variation must read the block flat or write the views again with its derates.
     - run r21 (the cluster's constraints with the derates changed, both reads)
   * - V5
     - The comparison of the two reads had no list of the ports and checks to expect, so reads that both lacked a group, a slack that is no number, a repeated row or a row of another mode passed it.
     - medium
     - The wrapper writes the checks that each port must have, and the comparison fails on a port or check missing from either read, a repeated port, a row of the wrong width, read, mode or corner, and a slack that is no finite number. ``make cluster-read-bad`` shows reads without the AHB-Lite outputs and a view read with a slack of ``nan`` failing.
     - ``make cluster-read-bad``; run r21
   * - E1
     - The bench and the reference model were still those of revision 1: on the patched RTL the ``ahb`` run failed on ``ID`` (0xC0B10002 read, 0xC0B10001 expected) and on ``FILTER`` read back as 0x3F, and no run wrote ``FILTER`` bits 2 and 3, so no test or mutant of the new pass rule could fail.
     - medium
     - The patch of revision 2 carries the bench and the model: the expected ``ID`` and ``FILTER`` bits follow revision 2, the bench's and the model's pass rule take the exclude bits, and the run ``range_exclude`` drives the cases of the interface's section Revision 2 on every lane.
     - ``make eco-bench``, ``make eco-model-test``; sign-off's function checks of the revision 2 configuration
   * - E2
     - In release 1.3's netlist the range enables are folded into the lanes' comparator ends and into terms shared by all lanes, and the same enable nets feed the ``FILTER`` read data and the enables' own hold logic. Putting the include terms on those nets would make a written ``RANGE0_ENABLE`` clear itself at the next ``quarter_clk`` edge (``FILTER`` 0x35 read back as 0x34), and the exclude terms need each range's hit without its enable, which no single net carries in every lane.
     - medium
     - The enable nets keep every load. The include and exclude terms are new nets formed once in the slave, and each lane's selected term is built anew from that lane's own comparator ends, found by simulation with the range enable as the care set, and drives the net that the old term drove. The edited netlist is simulated against the resynthesized revision 2 at every register, clock gate, macro input and output before the layout stages run, and the sign-off command's equivalence checks prove it.
     - ``flow/eco_logic.py`` in ``make eco``; sign-off's equiv and rtl checks of the revision 2 configuration
   * - E3
     - The new term adds a gate stage after the comparators on the block's tightest paths: ``RANGEr_BASE`` to the lanes' filter stage had 38.7 ps of setup at SS (lane 2), against about 45 to 60 ps for two more stages of the comparator's cells.
     - medium
     - The lane gates are SLVT cells of double drive placed where the removed gate stood, and the ECO's setup repair swaps threshold flavors in place (no cell moves or changes footprint) to a 25 ps aim. On the extracted ECO the least ``core_clk`` setup slack at SS went from 1.8 ps before the repair to 26.9 ps after it.
     - run r23; sign-off's slack check of the revision 2 configuration
   * - E4
     - The interface put the debug reset's effect on ``FILTER`` at "the edge at which the reset reaches the slave", which no pin event fixes; the registers clear at the third ``quarter_clk`` edge at which ``dbg_rst_n`` is sampled low, so a bench that counted from the first would expect eight fewer filtered accesses.
     - low
     - The interface names the third ``quarter_clk`` edge at which ``dbg_rst_n`` is sampled low.
     - ``range_exclude`` run (debug reset case)
