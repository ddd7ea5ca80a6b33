Cobh-DTE design specification
=============================

Cobh-DTE is the load/store data trace encoder of an eight-core cluster. Each core retires at most one load or store per ``core_clk`` cycle onto its retirement port. The block filters each access by address and type, looks its value up in a two-way dictionary of its own core, and records either a hit or the XOR of the value against way 0 with its zero bytes left out. A packer per core builds 128-bit words from these records, and the output stage merges the eight word streams into a FIFO behind the 128-bit trace port. An AHB-Lite slave holds the configuration, the counters and the timestamp.

The block is implemented on ASAP7 as one flat level, ``cobh_dte``, and the die carries 16 copies of it. The behaviour at the ports and registers is specified in the interface specification (document "Cobh-DTE interface"). This document specifies how that behaviour is built, placed and clocked, and it does not repeat the interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - clock
     - contents
   * - clocks
     - ``u_clocks``
     - ``core_clk``
     - scan clock mux, phase counter, ``div_sync`` register, two clock gates for the divided clocks
   * - reset synchronizers
     - ``u_core_reset_sync``, ``u_trace_reset_sync``, ``u_debug_reset_sync``
     - own domain
     - two flops each
   * - lane (8)
     - ``u_lane[N]``
     - ``core_clk`` behind the lane clock gate
     - ingress (port register, filters, skid), dictionary (two way macros, set-valid and MRU flops), record queue, formatter, packer, counters
   * - output stage
     - ``u_out``
     - ``half_clk``
     - arbiter, sync word insertion, trace FIFO (two macros) and its read-ahead registers
   * - debug registers
     - ``u_debug``
     - ``quarter_clk``
     - AHB-Lite slave, configuration registers, timestamp, counter read path

The eight lanes are identical instances of one module with the core number as a constant input. One flat level is used because about 63,000 cells place, route and sign off in well under an hour on this kit, while a hardened lane would add abstracts, a second grid level and flat timing for no gain.

Lane pipeline
-------------

A lane is a pipeline on ``core_clk``. Edges are counted from the edge at which the port register captures the access, for an access that meets no stall.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - P
     - the port register captures valid, type, size, PC, address and data
   * - 1
     - F
     - range filters and the load/store select; the value is masked to its size; the access number is assigned; pending counts and a pending restart are attached; the slot enters the skid or passes it
   * - 2
     - H
     - issue: the 7-bit set index is computed and registered, and H drives the read address of both way macros
   * - 3
     - R
     - both macros sample the address; the read data is valid about 240 ps after this edge at the slow corner
   * - 4
     - C
     - bypass select, two 64-bit compares, hit and way, set-valid and MRU update; the result enters the record queue, and U is loaded
   * - 5
     - U
     - U writes the new value into the victim way, and the zero into the other way on a set's first update
   * - 5 to 6
     - X
     - formatter: hit record, or XOR against way 0 with byte mask and compaction, joined with the slot's restart or counts into one group per cycle
   * - 6 and later
     - K
     - packer: each group is appended at the next nibble of the open word

The table read data of an access is at the compare at edge 4, within the five core cycles that the requirements allow after the port. An access reaches C at the earliest one cycle after the one before it. The index compare, the bypass select and the 64-bit compare close in the C cycle.

Bypass
~~~~~~

The access that follows an update by one cycle samples the macro at edge 4, before that update is written at edge 5. The access that follows by two cycles samples it at edge 5, at the same edge as the write, and the macro then returns an unknown word. The C stage therefore takes each way from one of four sources, in this priority:

#. zero, when the slot carries a restart;
#. U, when its index matches and U writes that way;
#. W, when its index matches and W wrote that way (W is U one edge later);
#. the macro read data, when the set-valid flop of the set is set, and zero otherwise.

The index matches are registered one stage early. At the edge at which a slot moves from H to R, ``match_u`` is loaded with the compare of H against R (R becomes U at that edge) and ``match_w`` with the compare of H against U (U becomes W). C therefore spends no time on an index compare. U and W hold both ways' written data and a write enable per way, so the zero that a set's first update writes into its second way is forwarded as well. The set-valid and MRU flops are read at C and already hold every earlier update, because they are written at the end of C.

After reset the macro contents are unknown. A set-valid flop per set (128 per lane) makes an unwritten set read as zero in both ways, which is also how a decoder's copy of the table starts. The victim of a miss is the way that is not MRU. The macro model of the testbench returns unknown data for a read of the address written at the same edge, so a missing bypass fails the testbench.

Restart
~~~~~~~

A restart travels as a flag on an ordered slot. It rides on the first traced access after the request, or, when no traced access is waiting, H issues it alone as a restart-only slot. The slot passes H and R like any other. At the end of its C cycle the lane clears all 128 set-valid and MRU flops and then applies the slot's own access as the first update of its set. In its own compare the slot sees an empty set (both ways zero, MRU on way 0), so its victim is way 1. When the slot completes C, the write enables of the update that moves from U into W are cleared, so that no slot after the restart can take a value from before it out of W. An older update that is still in U is written to the macro, which is harmless because its set is now invalid.

The restart record carries the 48-bit access number of the first access that is accounted for after it. The access number counts every access that the port accepts, traced or not, and it counts while tracing is disabled and while H is stalled, so that a decoder can resume after a count overflow, a trace reset, an enable in running code or a join in mid-stream. A lane restarts when ``core_rst_n`` ends, when its tracing is enabled, when the output stage inserts a sync word, and when a count would overflow. A request that arrives while a restart is still pending gives one record.

Issue, credits and record queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

H, R, C and U never stall once a slot is issued. The compare results enter a record queue of four entries ahead of the formatter. H issues a slot only while the queue has a credit for it and for every slot in flight, which is

.. code-block:: text

   credit = free_entries > h_valid + r_valid

where ``free_entries`` is four less the occupancy, taken from registers only. A slot issued at edge *k* pushes its result at edge *k* + 2, and no slot can push between the two except those in H and R, so the queue never overflows. The depth follows from the rate. When the formatter takes one record per cycle, one entry is occupied after every edge, so ``free_entries`` is 3 and exceeds the two slots in flight. A depth of three would stall H every other cycle. The queue, not the packer, absorbs the records in flight, because a record's length is known only after the compare.

Skid and drops
~~~~~~~~~~~~~~

When H cannot issue, slots leaving F wait in the skid buffer, in order. The skid holds ``SKID_DEPTH`` slots (1 in this build, 1 to 4 accepted). Once it is full, each further traced access is dropped at F and counted, so the table and a decoder's copy never diverge. A pending count rides with the next slot into the skid. When the skid is empty, no traced access arrives from F and H takes a slot, a pending drop count goes out at once in a record-only slot, with the filter count so far. A filter count without a drop count is held while filtered accesses keep arriving, so that a filtered stream does not send one record per access, and goes out alone in the first such cycle without a filtered access, or, once it has reached 65535, in the first such cycle after that, unless a traced access carries it first. A slot enters H directly from F when the skid is empty and H takes it.

Formatter and packer
~~~~~~~~~~~~~~~~~~~~

The formatter joins the records of one queue entry into one group, in the order restart, or drop count then filter count, then hit or miss, and emits one group per cycle. The access record lands at nibble 0, 5, 10 or 13 of the group, so a four-way select places it. A restart before a miss of more than 18 nibbles would make 32 nibbles, so that restart goes out alone first and the miss follows in the next cycle. The miss record's byte mask and compacted bytes are computed here and registered.

The formatter first emitted one record per cycle. At one access per cycle a slot with a count then took two cycles, the lane fell one slot behind, dropped an access, and the next slot carried a drop record in turn, so the drops never stopped and the workload's dictionary rate was 29%. Groups remove the extra cycle.

The packer holds an open word of 31 nibbles and one offered word. A group that does not fit, an open word that has held records for 32 cycles, and a disabled lane with nothing left upstream each close the open word. A closed word moves into the offered register whenever that register is empty, at any core edge. The offered register is cleared at the first core edge after a half edge at which its grant is high, and it can be loaded again at that same edge. The packer thus offers a new word at every half edge while words are ready.

Output stage
------------

The output stage runs on ``half_clk``. At each half edge the arbiter takes one word, either a sync word or the offered word of the next lane in round-robin order whose word is valid. It never takes a word while the lanes are in reset, while its own reset is asserted, or while the FIFO has no free entry. It registers the taken word and raises that lane's grant at the same edge. A grant and the restart request are registers that stay high for exactly one half cycle, and the lanes act on them only in the core cycle that directly follows a half edge (``half_edge_last``), so each pulse is taken exactly once.

The word mux is an AND-OR of one-hot selects, so that placement can spread it along the north edge and merge the western and eastern lanes' words near the arbiter.

A sync word is inserted when ``TRACE_ENABLE`` rises, after the trace reset ends with ``TRACE_ENABLE`` set (the previous-enable register resets to 0), and every ``SYNC_INTERVAL`` lane words. A sync word takes the arbiter's slot of its half cycle and raises the restart request.

The FIFO is two ``ram_128x64`` macros, one per 64-bit half, with both ports on ``half_clk``. A read-ahead pair of registers behind it drives ``trace_valid`` and ``trace_data`` from flops and moves one word at every half edge while ``trace_ready`` is high. The capacity is 130 words, and the arbiter counts both registers when it checks for a free entry.

Debug registers
---------------

The AHB-Lite slave decodes its 4 KB window on ``quarter_clk``. The register map and the responses are in the interface specification, section "AHB-Lite slave". Writes complete with no wait state. Configuration registers drive the lanes and the output stage directly, and those paths are timed as single-cycle paths into ``core_clk`` and ``half_clk``. The timestamp is a 64-bit counter on ``quarter_clk``.

The traced, hit and drop counters (32 bits each per lane) count on ``core_clk`` inside the lane. Each lane loads the counter chosen by ``counter_select`` into a read register on the ungated ``core_clk`` in every cycle. The slave samples that register at the quarter edge one cycle after the address phase, which gives a counter read its one wait state.

Clocks
------

``core_clk`` enters on the south edge and passes one scan clock mux (wrapper ``clock_mux``) that selects ``scan_clk`` while ``scan_mode`` is 1. Everything below the mux is one tree. The divided clocks are branches of it, each behind its own clock gate (wrapper ``clock_gate``).

A two-bit phase counter on the root clock, without reset, enables the ``half_clk`` gate while its bit 0 is 1 and the ``quarter_clk`` gate while it is 3. A gate passes the edge that follows the cycle in which its enable is high, so both gates pass the pulse at the edge where the counter wraps. Every ``quarter_clk`` edge is therefore a ``half_clk`` edge, and every ``half_clk`` edge a ``core_clk`` edge. The core domain reads the same counter (``half_edge_last`` is its inverted bit 0), so that logic on ``core_clk`` knows which of its edges are divided edges.

The generated clocks are defined at the gate outputs with ``-edges {1 2 5}`` for ``half_clk`` and ``-edges {1 2 9}`` for ``quarter_clk``, high for one ``core_clk`` phase. A definition by ``-divide_by`` would place the rising edge of a counter bit at the wrong core edge and would not describe the pulse that the gate passes.

``div_sync`` is registered, and in the cycle after it is seen the counter is loaded with 1, so that the edge two cycles after ``div_sync`` is a half edge and the edge four cycles after it a quarter edge. A load that agrees with the counter changes nothing. A load that disagrees shortens one divided period. It is allowed only after ``trace_rst_n`` and ``dbg_rst_n`` have both been low for their minimum lengths (8 and 16 core cycles), so that both resets have acted (see "Decisions" under "Protocol models").

Both gates take ``scan_en`` as their test enable, so in shift mode ``scan_clk`` reaches every register through exactly the branches it uses in functional mode. In ``func`` mode ``scan_mode`` and ``scan_en`` are 0 by case analysis, and in ``shift`` mode both are 1.

Resets
------

Each domain has its own active-low reset pin, asynchronous at the pin and released through a two-flop ``reset_sync`` on the domain's clock. Every register uses a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset, and only control registers are reset. What each reset alone does at the ports is stated in the interface specification, section "Resets". Inside the block it works as follows.

* ``core_rst_n`` clears every lane, including its access number, skid, pipeline valid bits, set-valid and MRU flops, queue, packer words and counters. The lane clock gates open while the reset is asserted, so a disabled lane is reset too. The synchronized core reset is also read by the arbiter as ``lanes_in_reset``, a synchronous crossing into ``half_clk``, and no lane is granted while it is set. The restart-pending flag of a lane resets to 1, so an enabled lane restarts when the reset ends.
* ``trace_rst_n`` clears the arbiter, the grants, the restart request, the FIFO pointers, the read-ahead registers and the sync interval count. The lanes keep their state and stall, since no word is granted. The previous-enable register resets to 0, so with ``TRACE_ENABLE`` set the first word after the reset is a sync word, and every lane restarts.
* ``dbg_rst_n`` returns every register to its reset value, so tracing is disabled. The lanes close their open words, which are sent, and their clock gates close once they are idle.

The minimum low time of each reset is the sum, in ``core_clk`` cycles, of one period of its domain for the asynchronous pin to be captured cleanly, two periods through the synchronizer, and one period in which the synchronous reset acts. For a domain whose period is *p* core cycles that is 4 *p*.

.. list-table::
   :header-rows: 1

   * - reset
     - period *p*
     - 4 *p*
     - handshake
     - minimum
   * - ``core_rst_n``
     - 1
     - 4
     - 2 + 2
     - 8
   * - ``trace_rst_n``
     - 2
     - 8
     - none
     - 8
   * - ``dbg_rst_n``
     - 4
     - 16
     - none
     - 16

The core reset adds two handshakes. The arbiter must see ``lanes_in_reset`` at a half edge, which takes one ``half_clk`` cycle (2 core cycles). A grant or restart request raised at the half edge before must end while the lanes are still in reset, which takes one more half cycle. The trace reset clears the grants and the restart request itself, and the debug domain has no handshake. The handshake model below shows that one reset edge in each domain suffices at the register level, so the handshake terms are margin rather than a requirement of the protocol.

Clock gating and scan
---------------------

Clock gates are ``clock_gate`` wrappers around ``ICGx2_ASAP7_75t_L`` cells, placed in the RTL, with ``scan_en`` as test enable. There is one gate per lane and one per wide register group (port data register, each skid entry, each queue entry, the formatter record, the open and offered words, and the output stage's word registers). A gate's enable includes its group's synchronous reset and every pending handshake. The lane gate is open while the lane is in reset, while its tracing is enabled, and while any of these is set: a valid bit of P, F, H, R, C or U, a skid entry, a queue entry, the formatter record, the open or offered word, a pending count or a pending restart. A gate that closed with a lone access in H or R after a disable would hold its record until the next enable, and one that closed with an offered word would miss its grant and send the word twice.

The lane gate closes, seen at the lane's ports, at most ``SKID_DEPTH`` + 7 ``core_clk`` cycles (8 in this build) after the lane's last accepted access once its tracing is disabled and no word of the lane is offered to the arbiter. In the worst case the lane still holds a full skid, one count slot, four slots in H, R and the record queue and a formatter record, and its last slot reaches the open word ``SKID_DEPTH`` + 6 cycles later, which the packer closes in the next cycle. The gate opens at the first ``core_clk`` edge at which the lane's tracing enable is high, because that enable is a term of the gate's enable, so the first access after an enable finds the lane clock running. A bench check bound to every lane holds each lane to both numbers (review finding T4).

The design has full scan with 16 chains. About 16,700 flops give chains of about 1,040 flops, and one shift load at 100 MHz takes about 10.4 us. Synthesis maps every flop to the ``SDFH`` scan flop of its size with its scan enable on ``scan_en``. The chains are stitched by location after global placement, and each run of a chain between lockup latches is stitched again in the order of the tree's leaves once the tree is built (see Clock trees). A ``DLLx1`` lockup latch is inserted wherever a chain passes from one clock branch to another (the core tree, each lane gate, the ``half_clk`` and ``quarter_clk`` branches). No chain ends on the first stage of a reset synchronizer. Because ``SDFH`` flops have only an inverted output, the chains invert, and the shift test accounts for it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - instances
     - clock
   * - dictionary, way 0 and way 1
     - 16
     - ``u_lane[N].u_dict.u_way[W]``
     - lane clock (``core_clk`` behind the lane gate)
   * - trace FIFO, low and high half
     - 2
     - ``u_out.u_fifo.u_ram[H]``
     - ``half_clk``

Each is a ``fakeregfile_128x64`` (128 words of 64 bits, one read and one write port, 8.36 um by 33.6 um, all signal pins on its west edge on M4) behind the ``ram_128x64`` wrapper, which ties both macro clocks together and the write mask high. The kit's behavioural model has the wrong ports, so the project simulates its own, which returns unknown data for a read of the address written at the same edge and for a read with the enable low. The kit's Liberty for the macro is typical only (218 ps clock to output, 50 ps setup and hold). Sign-off applies a 10% derate, so the macro read arrives about 240 ps after its edge at the slow corner. Every figure in this document that rests on the macro timing is an estimate.

The kit's abstract of the macro starts its 96 nm wide M4 supply stripes 24 nm east of the pin column, while wide M4 needs 72 nm to any other metal, so a wire that lands on 150 of the 210 pins breaks the spacing rule (review finding P1). The kit's 64x64 register file starts its stripes 72 nm from its pins. The layout and sign-off therefore read a copy of the abstract that ``flow/macro_abstract.py`` writes at build time, with the stripes starting 72 nm east of the pins and the pins, size and obstructions unchanged. The macro has no drawn layout, so the GDS does not change, and the abstract of any real macro that replaces this one must keep the same spacing.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the cell area of the scan-inserted netlist at the starting utilization. The figures below are those of the netlist at ``SKID_DEPTH`` 1, and the floorplan script recomputes them from whatever netlist it reads.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um\ :sup:`2`)
   * - standard cells, scan flops included
     - about 58,500
     - about 10,100
   * - ``fakeregfile_128x64``, 8.36 um by 33.6 um
     - 18
     - 18 x 280.9 = 5,056
   * - total
     -
     - 15,160

At 53% utilization the core is 15,160 / 0.53 = 28,600 um\ :sup:`2`. With width to height 1.4:1 the height is (28,600 / 1.4)\ :sup:`1/2` = 142.9 um and the width 200.1 um, both rounded to the row and site grid, with the long edge north. A margin of 2.16 um surrounds the core. The standard cells fill 10,100 / (28,600 - 5,056) = 43% of the area outside the macros, which leaves room for the clock tree, hold repair and the growth of cell area between the scan netlist and routing.

Pins
~~~~

Every wide interface is on the north edge in the cluster's order: core 0 to core 7 from west to east, then the trace port, then the AHB-Lite slave. That is 8 x 112 + 130 + 94 = 1,120 pins, spread evenly over the core width at 200.1 / 1,120 = 0.179 um. Consecutive pins alternate between M5 and M7, the two vertical layers allowed for pins, so each layer carries a pin every 0.357 um. That is one pin in about 7.4 tracks of M5 (0.048 um pitch) and 5.6 tracks of M7 (0.064 um pitch), which leaves free tracks between pins for the wires that go south and for the power straps. Each pin snaps to the nearest track of its layer. ``core_clk`` sits in the middle of the south edge, with ``div_sync``, the resets and the scan ports beside it on M5 at 1.08 um. The pin script finds ports by name and places them in this order.

Strips
~~~~~~

The eight lanes are vertical strips under their own pin groups, each 112 x 0.179 = 20.0 um wide, core 0 at the west. The trace port (23.2 um) and the AHB-Lite slave (16.8 um) take the 40 um at the east end. The ingress registers of a lane (port, filter stage and skid, about a sixth of its flops) sit just under its pins, in a band about 19 um deep. The dictionary logic sits beside the macro stack, and the record queue, formatter and packer below and beside it. A lane's cells (about 1,170 um\ :sup:`2`) fill about 49% of its strip outside the macros and their halos. The arbiter sits near the north edge on the boundary between lanes 3 and 4, so that the longest path from a packer to the arbiter is about half the die. The FIFO macros and the trace port registers sit under the trace pins, and the AHB slave under its pins at the east end, where the density is lower and the clock and hold cells find room.

Macro stacks
~~~~~~~~~~~~

The two way macros of a lane are stacked vertically just below the ingress band, their origins on a 2.16 um grid (a common multiple of the 0.27 um row height and the 0.048 um M4 pitch of the macro pins), so the two ways stand 0.96 um apart. Lanes 0 and 1, 2 and 3, 4 and 5, and 6 and 7 place their stacks back to back on the boundary between their strips, 64 nm apart (the obstructions fill M1 to M3 up to the macro edge and need 18 nm of spacing, and the site grid rounds it up), so that each double column is 16.78 um wide and 68.2 um tall. The even lane's macros are in R0 with their west-edge pins facing into its own strip, and the odd lane's are mirrored (MY) so that their pins face east into its strip. Four double columns cut the rows half as often as eight single ones, and each lane keeps a logic channel of about 8 um beside its stack and the whole strip width above and below it. The two FIFO macros stand back to back in the same way under the trace data pins.

Each stack has a halo of 3.24 um on its two pin sides and 1.08 um at top and bottom, and a placement blockage over the stack and its halo keeps cells out of the slivers between the macros. The wider halo on the pin sides gives each macro's 64 data and 16 address and control inputs room for their buffers, about five hold cells an input at worst.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails and followpins on every row boundary
   * - M5
     - vertical
     - 0.12
     - 5.4, and 2.16 over the macros
     - straps, and the connection to the macros' M4 supply stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 21.6
     - sparse straps between M6 and the supply layers
   * - M8, M9
     - horizontal, vertical
     - 1.6
     - 10.8
     - block supply pins, fed at M9

Signals use M1 to M7 only. The vias between M6 and M9 use the cut pitches that the DRC deck accepts.

The static IR drop limit is 3% per rail at the typical corner, 21 mV of 0.7 V. The current estimate is 84 mW, which is 54 mW of macros (sign-off counts all 18 at 3 mW, because both uses share one macro name, although the FIFO macros are stated at 2 mW) and about 30 mW of logic and clock at 900 MHz with the workload's activity. That is 120 mA per rail, or 4.2 uA/um\ :sup:`2` on average. A macro draws 4.3 mA in 281 um\ :sup:`2`, 3.6 times the average density, and a double column draws 17 mA, which is why the M5 straps are closer over the macros.

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget (mV)
     - estimate (mV)
   * - M1 and M2 rails, between M5 straps 5.4 um apart
     - 3
     - below 0.2
   * - M5 segments between M6 straps, with the macro columns
     - 6
     - 2.5
   * - M6 between M7 straps 21.6 um apart
     - 5
     - 2
   * - M7, M8 and vias to the M9 feed
     - 7
     - 4
   * - total
     - 21
     - about 9

These figures are hand estimates from the layer resistances of the kit, and the macro currents rest on the stated macro powers. The drops of the cluster and die levels add to this block's, so the block keeps its own drop at about half of its limit.

Clock trees
-----------

This section states the clock plan of release 1.2. It replaces that of releases 1.0 and 1.1, whose hold cost run r14 takes apart: of their 8,836 hold cells, 3,663 delayed the retirement port registers, 3,878 the shift paths, 1,084 other register data and 127 macro inputs, and the ``core_clk`` skew of 74.3 ps came from about 2,400 ``core_clk`` registers delayed toward the divided clocks.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - insertion delay at SS, specification
     - aim of the tree
     - skew
   * - ``core_clk``
     - about 15,700 registers and 16 macros
     - 350 ps
     - 350 ps, within 10%
     - 60 ps
   * - ``half_clk``
     - about 700 registers and 2 macros
     - 420 ps
     - 410 ps, within 10% of 420 ps
     - 60 ps
   * - ``quarter_clk``
     - about 450 registers
     - 420 ps
     - 410 ps, within 10% of 420 ps
     - 60 ps

Insertion delays are measured from the ``core_clk`` port in ``func`` mode and from the ``scan_clk`` port in ``shift`` mode, at SS, without on-chip variation. The specification's skew limits are 80 ps within each domain and 80 ps between ``core_clk`` and either divided clock at the flops of every crossing path; the aim at the crossing flops is 65 ps. Every pin of the tree aims at a slew of at most 55 ps at SS, against sign-off's 60 ps at the typical corner, which the project's clock report applies at SS and FF as well.

Insertion delays and the crossing flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the gated branches against the rest of the tree by itself: run r14 found the three branches at 315.6, 314.9 and 311.6 ps as built, 17.0 ps apart over all registers. The delay that brings ``core_clk`` to 350 ps is built at the root, ahead of every branch, where it is common to every register pair and costs no variation between them. The divided branches then get their extra delay behind their gates, as before, but only up to 410 ps.

The specification's 70 ps between ``core_clk`` and the divided clocks does not fit inside its own 80 ps limit at the crossing flops together with the tree's skew. ``quarter_clk`` has 255 crossing flops among its 286 registers and ``half_clk`` 164 among 442 (run r14), so the ``quarter_clk`` crossing flops cannot sit early in their branch while its mean stays at 420 ps. Releases 1.0 and 1.1 kept the crossings within 80 ps by delaying the ``core_clk`` end of about 2,400 crossing pairs, which cost about 1,300 hold cells and 57 ps of ``core_clk`` skew. Release 1.2 instead takes the divided trees to 410 ps, 2.4% under the specification's 420 ps and inside the plan's 10% window. With the ``core_clk`` crossing flops at 350 ps or later and the divided ones within 5 ps of 410, the crossing spread stays near 60 ps on the placement estimate. The balancing of crossing flops by delay buffers stays in the flow for a pair more than 60 ps apart on that estimate, keeping 20 ps for routing: it puts one buffer, about 20 ps, ahead of about 1,000 ``core_clk`` crossing flops (run r15), where releases 1.0 and 1.1 put up to three ahead of about 2,400. The cluster builds its trees to the latencies of the timing views, which carry the block's own figures.

Port registers
~~~~~~~~~~~~~~

A port register's hold is the largest single cost. Its input delay counts from the mean clock arrival, with a minimum of 0 ps, and on a path from a port the timer gives no common path credit, so the 5% on-chip variation of both clock paths, about 35 ps at 350 ps, adds to the 8 ps of uncertainty and the register's hold time of about 10 ps. Each retirement port register therefore needs about 75 to 85 ps of delay at SS and 50 to 60 ps at FF with the repair's margins, more than the kit's largest hold buffer gives (67 ps at SS and 34 ps at FF).

Clocking the lanes' port clock gates from earlier nets of the tree, so that the port registers arrive ahead of the core mean, moves that cost to the port registers' successors, which copy most of them without logic between. With 25 ps of lead (run r15) the retirement port paths missed by about 27 ps less and their hold cells on the global routes fell from 2,295 to 1,341, but the successors took 764 more, the total fell by only 6%, and the ``core_clk`` skew rose to 62 ps. The port clock gates therefore stay where the tree puts them, and the port registers pay their hold in two to three hold buffers each, about 2,300 cells for the 896 retirement port registers. Sign-off holds every register on a port path within 5% of the period (55.6 ps on ``core_clk``) of the mean of those registers, and the port registers, which stay where the tree puts them, sit within the tree's skew of each other. A lower insertion delay would cut the variation by 10% of the difference, and is left for a later release, since the cluster's tree is built against the 350 ps of these views.

Macros
~~~~~~

The macros' clock pins are taken off the tree before it is built, which would otherwise give them a tree of their own, clocked far from their registers. Each clock pin then gets a buffer of its own beside it, fed from the net of its gated tree that brings the pin nearest 40 ps ahead of the branch mean without slowing the other loads of that net, and where only earlier nets qualify, delay buffers in front of the pin's buffer close the gap. A pin that would come late counts four times as much in that choice as one that comes early, since a delay buffer can close an early gap but not a late one. The lead gives the macro inputs hold margin against the 50 ps hold of the macro Liberty, at the cost of setup slack on the short address and write data paths. One buffer for both pins of a macro (run r15) gave 90 ps of slew at the pins, since a macro clock pin loads a buffer like about fifty registers.

Slew
~~~~

A net of the tree whose loads lie far from its driver gives a slow edge at the far loads (run r14: 58.9 ps at the inputs of two leaf buffers about 108 um from their driver). Once the root and branch delays are in, and ahead of the macros' feeds and the crossing balance, a tree buffer whose slowest load passes 50 ps on the placement estimate becomes a ``BUFx12f``, which leaves the tree's stages as they are, and the loads of a tree net whose slew on the estimate still exceeds 60 ps get a buffer of their own at their centre. The routed tree came out about 13 ps faster than the estimate at those pins. The split adds a buffer stage ahead of the far loads, so it is kept to the slowest nets: a threshold of 55 ps split five nets and spread ``core_clk`` from 30 to 71 ps (run r15).

Scan chains on the tree
~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched twice. After the first placement the scan stage chooses each chain's registers, lockup latches and ports, in strips walked in bands of rows (see Clock gating and scan). Once the tree is built, the registers of each run between two lockup latches, which lie on one tree, are stitched again in the order of the tree's leaves: grouped by the leaf net that clocks them, the groups in the order of their mean place along the strip's walk, and each group in that walk's order. A shift path inside one leaf net has its clock paths in common up to the leaf buffer, and in run r14 none of the 9,345 such paths needed a hold cell, while 3,268 of the 7,692 paths between leaf nets did. Chains keep their lengths, their latches and their ports, so the 16 chains stay balanced to within one register, and a reset synchronizer's first stage stays directly ahead of its second. Each lockup latch is then clocked from the leaf net of the register that now feeds it. The restitch is the last step of the tree stage, after the macros' feeds and the crossing balance and before every hold repair. The new order is written beside the layout, in the chain file's form (``scan_chains_tree.txt``), and the shift simulation of ``make signoff`` runs on the final netlist with it.

Hold repair
~~~~~~~~~~~

Hold repair uses the kit's hold buffers, ``HB1xp67`` to ``HB4xp67`` in the RVT flavor, and no other cell. ``HB4xp67`` gives about 67 ps at SS and 34 ps at FF in the area of a ``BUFx4``, which gives 34 and 18 ps; release 1.1 used ``BUFx2`` and ``BUFx4``. The margins stay those of release 1.1, 10 ps in ``func`` mode and 15 ps in ``shift`` mode, on placement estimates and again on the global routes. Its least sign-off hold slack, 8.7 ps in ``shift`` mode at FF from ``ahb_hwdata[17]`` into a ``quarter_clk`` register, lies on a path that the shift-mode repair times with its 15 ps. The aim is at most 4,400 hold cells in all, half of release 1.1's, in at most half of their area.

Every hold repair mends only the ends that miss its margin. By default the repair also pads ends that meet the margin narrowly, to keep something in hand for the wires still to come. In the trials of run r15 that padding was almost half of the cells: 3,792 on the global routes with it and 2,092 without. The later stages catch what the wires take instead. On the routed and extracted layout one ECO stage for each mode repairs the ends that still miss 9.5 ps, a little over release 1.1's least sign-off hold slack; it moves no placed cell and routes only the nets that it changed. Run r15's first routed layout, repaired with padding and without the ECO, left one end in ``func`` mode and three in ``shift`` mode below 8.7 ps in sign-off, all from ports at FF.

Measurement
~~~~~~~~~~~

The clock tree is built with the wire set to M5 resistance and a skew bound of 40 ps. The project's scripts measure insertion delay, skew and clock slew on the final layout in both modes, per tree and at the crossing flops (``make clock-report``), and count the hold cells by the pin that each delays (``flow/hold_cells.py``) and by where the delayed path starts (``make hold-study``).

Timing budgets
--------------

Crossings
~~~~~~~~~

Every crossing between ``core_clk`` and a divided clock is a synchronous path timed in one ``core_clk`` period, 1,111 ps, at both corners. Because every divided edge is a core edge, the nearest capture edge after any launch is one core period away. Between ``half_clk`` and ``quarter_clk`` the nearest capture edge is two core periods away, 2,222 ps, because every quarter edge is a half edge. A path launched at a core edge that is not a half edge (an offered word loaded in the cycle after a grant) reaches the next half edge after one core period, and a path launched at a half edge (a grant) is taken at the next core edge. The timing analysis takes this worst alignment for every crossing, and the RTL needs no more time, so no multicycle path is set. No false path is needed either, because the three clocks come from one root through one tree and every crossing is a real single-cycle path.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - bits
     - longest wire
   * - offered word and valid
     - packer (``core_clk``) to arbiter (``half_clk``)
     - 129 per lane
     - about 150 um
   * - grant
     - arbiter to packer
     - 1 per lane
     - about 150 um
   * - restart request
     - output stage to all lanes
     - 1
     - about 100 um
   * - ``lanes_in_reset``
     - core reset synchronizer to arbiter
     - 1
     - about 100 um
   * - configuration
     - debug registers (``quarter_clk``) to lanes and output stage
     - about 170
     - about 190 um
   * - counter read
     - lane read registers (``core_clk``) to slave (``quarter_clk``)
     - 32 per lane
     - about 190 um

The tightest margin is at a capture on ``quarter_clk``, whose setup uncertainty is 133 ps. With 80 ps of skew, about 21 ps of on-chip variation on the clock paths that the two branches do not share (10.9 ps at FF on the worst crossing of run r14, scaled to SS), about 50 ps of clock to output and 30 ps of setup, 1,111 - 133 - 80 - 21 - 80 = 797 ps remain for logic and wire. The counter read path into ``quarter_clk`` crosses the die (about 190 um of buffered wire, about 200 ps) through a 32-bit eight-way select, and the configuration path into ``core_clk`` ends in the filter's two 32-bit range compares at F, about 150 ps of logic behind about 200 ps of wire. The offered word path (about 150 um) ends in the arbiter's AND-OR select, whose one-hot selects come from the word valid bits through the round-robin pick. Hold at a crossing sees at most 80 ps of skew, about 11 ps of variation at FF and 8 ps of uncertainty. The launch is the earlier end for ``core_clk`` into a divided clock, where the hold repair pays the difference, and the later end the other way.

Dictionary compare
~~~~~~~~~~~~~~~~~~

The C cycle starts with the macro data at about 260 ps, including the derate and the early macro clock. The four-way bypass select adds about 60 ps, the 64-bit compare (XOR and a six-level reduction) about 150 ps, and the hit, victim and write-enable logic with the queue push and the U load about 80 ps. With 30 ps of setup that is about 580 ps, against 1,111 - 33 - 80 = 998 ps, so about 420 ps remain. This is an estimate on the typical-only macro Liberty.

Ports
~~~~~

Port budgets count from the mean clock arrival at the block's registers. A port on a divided clock is constrained against that clock as generated at its gate.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - left inside
   * - retirement inputs
     - ``core_clk``
     - 600 ps
     - 1,111 - 600 - 33 = 478 ps to the port register
   * - ``div_sync``
     - ``core_clk``
     - 500 ps
     - 578 ps to its register
   * - ``trace_valid``, ``trace_data`` out
     - ``half_clk``
     - 1,000 ps
     - 2,222 - 1,000 - 67 = 1,155 ps from the read-ahead register
   * - ``trace_ready`` in
     - ``half_clk``
     - 1,000 ps
     - 1,155 ps to the read-ahead control
   * - AHB-Lite in and out
     - ``quarter_clk``
     - 1,800 ps
     - 4,444 - 1,800 - 133 = 2,511 ps

Minimum input delays and output hold budgets are 0 ps, so a port register needs only its own hold time, the 8 ps hold uncertainty and the skew of the port registers.

Size estimate
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - cells
   * - lane (x 8): port 112, filter stage 120, skid entries 110 each, H, R, C, U and W 420, set-valid and MRU 256, record queue 4 x 90, formatter 90, packer words 253, access number, counts and counters 130
     - about 1,960 at depth 2
     - about 6,100 at depth 2
   * - output stage (arbiter, FIFO control, read-ahead, sync words)
     - about 700
     - about 2,500
   * - debug registers and timestamp
     - about 450
     - about 1,500
   * - clocks and resets
     - about 20
     - about 50
   * - total, planned before synthesis
     - about 16,900
     - about 53,000

The size figure is the count of placed instances after placement and its repair, macros included and taps, endcaps, fill and decap left out. The clock trees and hold repair come on top and are reported beside it. Hold repair is the largest of these (see Clock trees): 8,836 cells on the final layout of run r05, nearly all of them in front of register data and scan inputs.

Each skid entry holds about 110 flops with their gate and select logic, about 225 cells, so each unit of ``SKID_DEPTH`` was planned to move the total by 8 x 225 = 1,800 cells. The first synthesis gave about 58,500 instances at depth 1 and 1,100 to 2,000 more for each further unit, so the table above was low by about 10%, and no depth brings the figure to 50,000. ``SKID_DEPTH`` is therefore 1, the depth nearest 50,000, and the planned size is corrected to about 58,500 instances from synthesis. Record groups (see Formatter and packer) later added a wider group register and a 124-bit shift into the open word, about 4,400 instances, so the planned size is now about 63,000 instances from synthesis and about 66,000 after placement repair. The design is neither padded nor cut to reach a size.

The specification's 50,000 placed instances is therefore an estimate, and the planned size is about 63,000 instances from synthesis. Sign-off's size check holds the synthesized count to at most 1.5 times the planned cell count of the limits (100,000 cells). Run r05 synthesized 62,845 cells, placement and its repair gave 66,366 instances, and the final layout has 77,614 placed instances (sign-off's count), of which the clock tree and its balancing buffers and 8,836 hold cells make most of the growth since placement. The clock plan of release 1.2 brings the final layout to 70,916 instances by the flow's own count (77,632 for release 1.1 by the same count), with 2,097 hold cells (run r16).

Protocol models
---------------

The word handoff between the packers and the output stage and the dictionary pipeline were model-checked before their RTL, with two Murphi models (``model/murphi``) run by ``make model`` outside CI. Each rule firing of a model is one ``core_clk`` edge, and a state with no successor is an error in both. Each model also holds constants that restore an earlier form of the design, and the run with ``--variants`` checks that every such form still gives a counterexample, so that the models keep the power to find these faults.

Handoff model
~~~~~~~~~~~~~

The model has two lanes, a FIFO of two words, the phase counter, the core reset register, the trace reset pin with its two-flop synchronizer, the global and per-lane enables, the grant and restart request registers, sync word insertion and the trace port. A grant, a restart request or a consumption that arrives in a state that does not expect it is an error. The arbiter skips lanes in reset, as in the RTL. The model checks that every grant and every restart request is taken exactly once by a lane out of reset, that each lane's words leave the trace port in order with none repeated and none lost except to a reset, that the first word after a trace reset with tracing enabled is a sync word, that a closed word never waits at a half edge behind an empty offered register, and that from every state all words can leave the block. It explores about 114,000 states in about 30 s.

It leaves out the records inside a word (the packer is reduced to empty, filling and closed), the sync interval count, the timestamp, the AHB-Lite slave (the debug domain is reduced to its enables, which may change at any half edge, a superset of the quarter edges), and more than one external event per core edge. Serial numbers of words are checker state and are kept relative to the last word sent, so the state stays finite.

Dictionary model
~~~~~~~~~~~~~~~~

The model has two sets, two ways, values 0 to 2 (0 being the value of a set's first update), the set-valid and MRU flops, both way macros with an unknown value for a read of the address written at the same edge, H, R, C, U and W with their registered index matches, the credit rule, the four-entry queue with a formatter that may stall in any cycle, slots that carry an access, an access with a restart, a restart alone or counts alone, and the lane clock gate. A reference table is updated in issue order, and every compare must see the way 0 value and the hit or miss that it gives. It also checks that an unknown macro word never reaches a compare, that the queue never overflows, that H never stalls while at most one record is queued, that the table equals the reference whenever the pipeline is idle, and that the lane clock stops only with the pipeline empty. It explores about 1.2 million states in under two minutes with four threads. Sets are a symmetric type, so the two sets are explored once.

It leaves out the hash (a set is chosen directly), more than three values, more than two sets, the skid and drops (a slot that cannot issue is offered again), the formatter's record lengths, the packer, and resets, which return the model to its start state apart from the macro contents, which set-valid hides.

Decisions
~~~~~~~~~

Writing the models fixed these points, which the sections above state.

* A restart slot compares against an empty set with MRU on way 0, not against the flops as they stand. With the flops, its victim and its first-update flag are wrong, and a later access reads an unknown macro word.
* The W register is cancelled by the restart slot as it completes C, and U is left to write the macro.
* The credit counts H as well as R. Counting R alone lets a burst of five slots overflow the four-entry queue while the formatter stalls.
* The lanes take a grant or a restart request only in the cycle after a half edge, and the output stage drops both at the next half edge, so no acknowledgement is needed.
* A lane word lost to a core reset is one that is neither in the FIFO nor already sent. A word granted just before the core reset is in the FIFO and is sent.
* A disagreeing ``div_sync`` is allowed only after ``trace_rst_n`` and ``dbg_rst_n`` have been low for their minimum lengths (8 and 16 core cycles), when each reset has acted. The interface specification allows it as soon as both pins are low. Under that rule the model finds a grant and a restart request that no lane takes, and, with those two checks removed, a word that leaves the trace port twice.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample becomes a testbench sequence. The first three come from the design as it now stands or from its rules, and the rest from the earlier forms that the models keep.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - must hold
   * - ``div_sync`` while a trace reset is being synchronized
     - a lane offers a word; ``trace_rst_n`` falls; at the next half edge the arbiter grants the word, ``trace_ready`` is high, and a disagreeing ``div_sync`` loads the counter at that edge; the next edge is again a half edge, so the lane never takes the grant and offers the word again after the reset
     - no word is sent twice (the testbench drives ``div_sync`` only as the tightened rule allows, and a checker flags a disagreeing ``div_sync`` outside it)
   * - disable with a lone access (review case S3)
     - one access issues at the edge at which the lane's tracing falls, with no other traffic
     - its record appears before the lane goes idle
   * - disable as a word is offered (review case L2)
     - a lane closes its last word at the edge at which ``TRACE_ENABLE`` falls, and the arbiter grants it at the next half edge
     - the word is sent exactly once, also after tracing is enabled again
   * - first update followed by zero (review case O1)
     - a miss of value 1 in a fresh set, then an access of value 0 to the same set in the next cycle, and again with one idle cycle between
     - the second access hits way 0
   * - access one cycle after a restart (review case S2)
     - a miss of value 1 in set A, then a restart on an access to set B in the next cycle, then value 1 to set A in the cycle after
     - the third access misses against zero
   * - restart on a used set
     - a miss of value 1 in set A (MRU becomes way 1), then a restart on an access of value 1 to set A in the next cycle, then value 0 to set A
     - the restart access misses with victim way 1, and the last access hits way 0
   * - output stalled through a burst
     - the formatter stalls while five slots issue in six cycles
     - no record is lost, and H stalls instead
   * - single lane at full rate (review case S4)
     - one lane closes a full word in every ``half_clk`` cycle, each at the core edge between two half edges
     - one word per half cycle at the trace port

Results
-------

Results of synthesis, layout and sign-off are recorded in runs/, in its table of runs and one record per run that decided something. This document states the design and its estimates only.

RTL freeze
----------

The RTL is frozen at commit 67e53b3, the last change under ``rtl/``. The first pass to GDS and its whole sign-off run (r04) called for no further RTL change: the unread AHB inputs that the structure check reported are those that the interface leaves unused, and every other miss lay in the layout. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit message quotes that reason.

Release 1.0
-----------

Release 1.0 is commit 9d19c6b, with the RTL of the freeze. Run r09 built it from a clean checkout and signed it off with ``make signoff`` and the sign-off command's release bars. Its layout is that of runs r05 and r06, with the same checksums.

Release 1.1
-----------

Release 1.1 is commit 506e23a. It keeps the RTL of the freeze and the layout of release 1.0: the bench's open cases and the further DRC draws found no design fault, so no ECO was made. It adds bench runs, a proof of the skid's pending term, the bench's deliberate faults in sign-off, and the DRC windows that sign-off's draws never reached. Run r13 built it from a clean checkout and signed it off with ``make signoff`` and the sign-off command's release bars, with the layout checksums of release 1.0.

Release 1.2
-----------

Release 1.2 keeps the RTL of the freeze, the synthesized netlist and the placement, and builds the clock tree, hold repair and routing from the clock plan of this release (see Clock trees), reviewed before its layout runs (review findings C1 to C11). Release 1.2 is commit 3e3d695. Its layout is that of run r16, and run r19 built it from a clean checkout and signed it off with ``make signoff`` and the sign-off command's release bars, with the same layout checksums.
