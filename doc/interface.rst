Cobh-DTE interface
==================

Cobh-DTE observes the loads and stores that the eight cores of a cluster retire, and sends a compressed record of their data values over a 128-bit trace port. This document states what is seen at the block's ports and registers. It is complete enough to build a decoder and a testbench from, and it is the reference for both.

Clocks
------

All functional logic runs on ``core_clk`` and on two clocks divided from it inside the block.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - ``core_clk``
     - port
     - 1111 ps (900 MHz)
     - retirement ports, lanes, dictionary macros
   * - ``half_clk``
     - divide-by-2 of ``core_clk``
     - 2222 ps
     - trace port, arbiter, trace FIFO
   * - ``quarter_clk``
     - divide-by-4 of ``core_clk``
     - 4444 ps
     - AHB-Lite slave, registers, timestamp
   * - ``scan_clk``
     - port
     - 10 ns
     - scan shift only (``scan_mode`` = 1)

A two-bit phase counter on ``core_clk`` selects the divided edges. Every ``quarter_clk`` rising edge is a ``half_clk`` rising edge, and every ``half_clk`` rising edge is a ``core_clk`` rising edge. Both divided clocks are high for one ``core_clk`` phase after their rising edge and low for the rest of their period.

``div_sync`` aligns the phase counter with the cluster's dividers. When ``div_sync`` is high at a ``core_clk`` edge *k*, edge *k* is taken as an edge at which the cluster's divide-by-4 wraps, so edge *k* + 4 and every fourth edge after it is a ``quarter_clk`` edge, and every second edge from *k* + 2 on is a ``half_clk`` edge. When the counter already agrees, ``div_sync`` changes nothing. A ``div_sync`` that disagrees shortens one divided period, so it is allowed only after ``trace_rst_n`` has been low for at least 8 ``core_clk`` cycles and ``dbg_rst_n`` for at least 16, and while both are still low. Earlier, the trace reset may not yet have reached the arbiter, and a word granted at the moved edge could be sent twice. The phase counter has no reset. After power-up the divided clocks run from an unknown phase until ``div_sync`` is first seen, so the cluster must assert ``div_sync`` at least once while ``trace_rst_n`` and ``dbg_rst_n`` are both low.

Resets
------

Each domain has its own active-low reset. Each is asynchronous at the pin and released through a two-stage synchronizer on its own clock. ``core_clk`` must toggle during every reset, because the divided clocks are derived from it.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - clears
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``core_clk`` cycles
     - all eight lanes: port and skid registers, dictionary state, record queues, packers, access numbers, counters
   * - ``trace_rst_n``
     - ``half_clk``
     - 8 ``core_clk`` cycles
     - arbiter, trace FIFO, trace port registers, sync word interval count
   * - ``dbg_rst_n``
     - ``quarter_clk``
     - 16 ``core_clk`` cycles
     - AHB-Lite slave, all registers, timestamp

Each reset acts at edge *j* + 2 of its domain's clock, where *j* is the first edge at which its pin is sampled low (two edges through the synchronizer, then the synchronous reset). Each minimum covers two edges of the domain's clock for the synchronizer, one edge for the synchronous reset, and the one-``half_clk``-cycle grant and restart handshakes between lanes and the output stage. The resets may be asserted in any order and together. After power-up the registers hold arbitrary values until ``dbg_rst_n`` has acted, so ``core_rst_n`` and ``trace_rst_n`` must not end before ``dbg_rst_n`` has been low for its minimum length after ``div_sync`` is first seen. Otherwise the lanes could run a few cycles on arbitrary enables, and the trace port could carry a sync word with an arbitrary timestamp.

No port accepts a transfer while the logic behind it is in reset:

* While the lanes are in reset, accesses at the retirement ports are ignored and not counted.
* While the output stage is in reset, ``trace_valid`` is low.
* While the AHB-Lite slave is in reset, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, ``ahb_hrdata`` is zero and every transfer is ignored.

A reset of one domain alone does the following to the other two.

* ``core_rst_n`` alone: every lane loses the words and records it holds. The arbiter grants no lane while the lanes are in reset. Words already in the trace FIFO are sent. Registers and the timestamp are kept. When the reset ends, each lane whose tracing is enabled restarts (record 6) before its first record.
* ``trace_rst_n`` alone: the words in the FIFO and the trace port registers are lost. The lanes keep their tables and stall, since no word is granted; their skids absorb and then drop as in any output stall. When the reset ends and tracing is enabled, the output stage sends a sync word first, and every lane restarts.
* ``dbg_rst_n`` alone: all registers return to their reset values, so tracing is disabled. The lanes finish the records they hold and close their open words, which are then sent. The timestamp restarts from zero.

Release timing
~~~~~~~~~~~~~~

The release of each reset is exact, so that a test can present a transfer in the first cycle after it. Let *k* be the first rising edge of the domain's clock at which the reset pin is sampled high.

* Lanes: the retirement ports accept accesses from ``core_clk`` edge *k* + 2 on. An access presented at edge *k* + 2 is the lane's access number 0.
* Output stage: the arbiter may grant from ``half_clk`` edge *k* + 2 on.
* AHB-Lite: an address phase sampled at ``quarter_clk`` edge *k* + 2 is accepted.

Retirement ports
----------------

Each core N (0 to 7) has one retirement port on ``core_clk``. There is no ready signal. An access is sampled at every ``core_clk`` rising edge at which ``retN_valid`` is high.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``retN_valid``
     - 1
     - an access is retired in this cycle
   * - ``retN_type``
     - 1
     - 0 load, 1 store
   * - ``retN_size``
     - 2
     - 0 byte, 1 halfword, 2 word, 3 doubleword
   * - ``retN_pc``
     - 12
     - low bits of the instruction's PC
   * - ``retN_addr``
     - 32
     - byte address of the access
   * - ``retN_data``
     - 64
     - loaded or stored data, right-aligned; bits above the size are ignored

Every valid access that a lane accepts is given an access number. It counts from 0 after ``core_rst_n`` ends, by one for each accepted access whether traced, filtered, dropped or seen while tracing is disabled, and wraps at 2\ :sup:`48`. A decoder obtains the PC and size of each access from the cluster's instruction trace, which numbers loads and stores in the same way, and pairs the two streams by this number.

Tracing an access
-----------------

An accepted access is traced when all of these hold: ``TRACE_ENABLE`` and the core's bit in ``CORE_ENABLE`` are set, the type is enabled by ``TRACE_LOADS`` or ``TRACE_STORES``, and the address passes the range filters. An address lies within a range when ``BASE`` <= address <= ``LIMIT``, unsigned and inclusive; a range whose ``BASE`` is above its ``LIMIT`` holds no address. In revision 1 every enabled range is an include range: when neither range is enabled, every address passes, and otherwise an address passes when it lies within an enabled range. Revision 2 adds exclude ranges (section Revision 2): an enabled range is an include range while its exclude bit in ``FILTER`` is clear and an exclude range while it is set. An address passes when it lies within no enabled exclude range, and either no include range is enabled or it lies within an enabled include range. With both exclude bits clear this is revision 1's rule. An accepted access that is not traced while the lane's tracing is enabled is filtered and counted in the filter count. While the lane's tracing is disabled, accesses are neither traced nor counted. When tracing is disabled, the lane still sends its pending counts, then closes its open word; a restart that was waiting is cancelled.

The value of a traced access is its data masked to its size, with the bits above the size set to zero.

A register write reaches the lanes at most two ``core_clk`` cycles after the ``quarter_clk`` edge that ends its data phase. Accesses accepted at that edge and within the two cycles after it may be judged by either setting.

Dictionary
----------

Each lane holds a two-way dictionary of 128 sets. The set of an access is

.. code-block:: text

   index[6:0] = pc[6:0] ^ {size[1:0], pc[11:7]}

Each set holds two 64-bit values (way 0, way 1), a valid bit and an MRU bit. A set whose valid bit is clear reads as zero in both ways. A traced access is looked up in its set:

* a hit in way 0 when way 0 equals the value, else a hit in way 1 when way 1 equals it;
* on a hit, the MRU bit is set to the hit way, and nothing is written;
* a value of zero hits way 0 of a set whose valid bit is clear, and leaves the set invalid;
* on a miss, the victim is the way that is not MRU. The value is written into the victim and the MRU bit is set to the victim. When the set's valid bit was clear, the other way is written with zero and the valid bit is set.

Accesses are looked up strictly in their order at the retirement port: each one sees the updates of all traced accesses before it, including one in the previous cycle to the same set. A restart clears every valid and MRU bit of the lane, between the last access before it and the first access after it. A set whose valid bit is clear has its MRU bit clear, so its first update writes way 1.

Trace format
------------

Records
~~~~~~~

Records are strings of 4-bit nibbles. A multi-nibble field is sent least significant nibble first.

.. list-table::
   :header-rows: 1

   * - code
     - record
     - nibbles
     - contents after the code
   * - 0
     - padding to the end of the word
     - 1
     - none
   * - 1
     - hit in way 0
     - 1
     - none
   * - 2
     - hit in way 1
     - 1
     - none
   * - 3
     - miss
     - 3 + 2 x *n*
     - byte mask (8 bits), then the *n* non-zero bytes of value XOR way 0, lowest byte first
   * - 4
     - dropped accesses
     - 5
     - count (16 bits, 1 to 65535)
   * - 5
     - filtered accesses
     - 5
     - count (16 bits, 1 to 65535)
   * - 6
     - restart
     - 13
     - access number (48 bits)

Bit *i* of the miss's byte mask is set when byte *i* of value XOR way 0 is non-zero. Way 0 is read before the miss's own update. A miss always has at least one mask bit set.

A drop or filter record stands for the given number of accesses that came after the previous hit, miss or restart record of the lane and before the next hit or miss. Where both are present, the drop record comes first. Their order among those accesses is not recorded.

A restart record tells a decoder to clear its copy of the lane's table. Its access number is the number of the first access that is accounted for after it, as a hit, a miss, or one of the accesses of a drop or filter record. Records of accesses before that number never follow the restart. A restart record is never followed by a drop or filter record that counts accesses from before it. Counts still pending when a restart leaves are discarded, whatever its cause, and its access number accounts for their accesses. Two restart records may follow each other, for example when a sync word and an enable coincide.

Counts are exact. A count is emitted before it passes 65535: a count that reaches 65535 leaves from the next cycle on, with the first traced access that is accepted or alone as soon as the skid is empty and the dictionary can issue, whichever comes first, and counting goes on from zero. When a further access would make a count pass 65535 before it can be emitted, the lane discards its pending counts and restarts instead, and the accesses up to the restart are accounted for by the restart's access number alone.

Words
~~~~~

The trace port carries 128-bit words.

.. list-table::
   :header-rows: 1

   * - word
     - bits 127:124
     - bits 123:0
   * - lane word
     - {0, core number}
     - 31 nibbles of records; nibble *j* is bits 4 *j* + 3 to 4 *j*
   * - sync word
     - 8
     - bits 63:0 the timestamp, bits 123:64 zero

A lane word holds one or more whole records from nibble 0 upward; no record spans two words. Nibbles after the last record are zero (padding). Lane words of one core arrive in the order of their records. Words of different cores are interleaved in any order.

The records that belong to one access form a group: a restart or the drop and filter counts, then the hit or miss. A lane places one group per ``core_clk`` cycle, so that the counts add no cycle to a core that retires an access in every cycle. A group of at most 31 nibbles is kept in one word: when it does not fit in the open word, the word is closed and the group starts the next one. Only a restart followed by a miss of more than 18 nibbles exceeds 31 nibbles; its restart record is placed first as a group of its own, and its miss follows as the next group. A restart or counts sent without an access form a group alone.

A lane closes its open word when the next group does not fit, at the 32nd ``core_clk`` edge after its first group was placed (groups placed 31 cycles apart share a word, groups 32 cycles apart do not), or when the lane's tracing is disabled and every record of its earlier accesses is in the word.

Sync words and restarts
~~~~~~~~~~~~~~~~~~~~~~~

The output stage inserts a sync word when ``TRACE_ENABLE`` rises, after ``trace_rst_n`` ends while ``TRACE_ENABLE`` is set, and, while ``TRACE_ENABLE`` is set and ``SYNC_INTERVAL`` is not zero, after every ``SYNC_INTERVAL`` lane words. Its timestamp is the ``quarter_clk`` count at the time the word is made. Each sync word makes every lane with tracing enabled restart.

A lane restarts when ``core_rst_n`` ends, when its tracing becomes enabled, when a sync word is inserted, and when a count overflows. A decoder can start at any restart record of a lane. A decoder that starts at a sync word ignores each lane's records until that lane's next restart record; records of a lane may still precede its restart in words after the sync word. Because words can be lost at a ``trace_rst_n`` without a mark, a decoder treats every sync word in the same way, and resumes each lane at its next restart record.

Restart requests that arrive while a lane's restart still waits give one restart record. A restart sent without an access carries the number that the next access will get. A lane whose tracing is disabled ignores sync words. The ``SYNC_INTERVAL`` count starts again at every sync word. The count is 16 bits wide and wraps. A sync word is due whenever it is at or above a non-zero ``SYNC_INTERVAL``, so a write at or below the count makes one due at once. One sync word serves every cause that arrives before it is made. A rise of ``TRACE_ENABLE`` whose sync word has not been made when ``TRACE_ENABLE`` clears again gives none. Each sync word makes every enabled lane send a word that holds its restart record, so a ``SYNC_INTERVAL`` at or below the number of enabled lanes lets those words alone call the next sync word, and the trace never becomes idle; an interval of 16 or more avoids this.

Flow control and drops
----------------------

A lane looks up one traced access per ``core_clk`` cycle. Its records leave the lane at one per ``core_clk`` cycle, and the trace port moves one word per ``half_clk`` cycle while ``trace_ready`` is high. When the output cannot keep up, the lane's dictionary stops issuing, and the traced accesses that follow wait in the lane's skid buffer. The skid holds ``SKID_DEPTH`` accesses (1 in this build, set from the cell count of the first synthesis; 1 to 4 are accepted). While it is full, each further traced access is dropped and counted in the drop count, which is sent as record 4 with the next traced access or, without one, in the first cycle in which the skid is empty and the dictionary can issue. A filter count is sent with the next traced access, with a drop count that is sent without an access, or alone in the first cycle in which no access is filtered, the skid is empty and the dictionary can issue, or once it reaches 65535 (section Records), so a long run of filtered accesses gives one record 5 per 65535 accesses, and one more for each drop count that leaves during the run, unless a restart discards the count (section Records). An access that is dropped never reaches the dictionary, so a decoder's table stays equal to the lane's.

While the output is stalled, a lane holds, beyond its skid: one word waiting for the arbiter, its open word, one group in the formatter and the groups of four accesses in its record queue. The output stage holds 130 words: 128 in the trace FIFO and two in the trace port registers.

Tracing can be disabled while accesses wait in the skid. Each of them was traced when it was accepted, so it is still looked up in its turn and gives its hit or miss record, with the counts that were pending when it entered the skid. The drop count held at the disable stands for the traced accesses dropped after the last of them, and the filter count for the filtered accesses after it. Accesses accepted after the disable add to neither. Accesses dropped or filtered while a restart waits are counted in no record, also when a disable cancels that restart, so the counts held at such a disable stand only for accesses before the request. The held counts are sent without an access, as a group alone, in the first cycle in which the skid is empty and the dictionary can issue, and the lane closes its open word only after that group. When the lane's tracing is enabled again before the held counts have left, for example while the output is still stalled, the accesses in the skid are still looked up ahead of the restart, but the held counts are discarded and the restart's access number accounts for the accesses that they stood for.

Trace port
----------

The trace port is on ``half_clk``. A word moves at a ``half_clk`` rising edge at which ``trace_valid`` and ``trace_ready`` are both high. While ``trace_valid`` is high and ``trace_ready`` is low, ``trace_data`` holds its value. The port can move one word at every ``half_clk`` edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``trace_valid``
     - out
     - 1
     - a word is offered
   * - ``trace_data``
     - out
     - 128
     - the word
   * - ``trace_ready``
     - in
     - 1
     - the trace fabric takes the word

The arbiter takes lane words in round-robin order, one per ``half_clk`` cycle, and never takes a word from a lane in reset.

AHB-Lite slave
--------------

The slave decodes a 4 KB window on ``quarter_clk``. Transfers are sampled when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not used; each beat of a burst is handled as a single transfer. Writes of 8 or 16 bits update only the addressed bytes. All registers are 32 bits wide, and bits that no field names read as zero and ignore writes. A transfer whose address is not a multiple of its size is handled as if its low address bits were zero.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - write
     - OKAY, no wait state; the register changes at the edge that ends the data phase
   * - read of a register other than a counter
     - OKAY, no wait state; the value that the register holds just before the edge that ends the address phase
   * - read of a counter
     - OKAY, one wait state
   * - read whose address phase ends at the edge that ends the data phase of a write with an OKAY response, to a read-only register too
     - OKAY, one wait state; the read returns the value that the register holds just before the edge that ends its wait state, which for the written register is the written value
   * - transfer to an address that is not in the map, or with ``ahb_hsize`` above 2
     - ERROR, two cycles as AHB-Lite requires; a write has no effect, and an ERROR write gives the next read no wait state
   * - write to a read-only register
     - OKAY; no effect

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xC0B10001 in revision 1, 0xC0B10002 in revision 2
     - identification and revision
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``TRACE_ENABLE``; bits 15:8 ``CORE_ENABLE``, one bit per core
   * - 0x008
     - ``FILTER``
     - RW
     - 0x30
     - bit 0 ``RANGE0_ENABLE``; bit 1 ``RANGE1_ENABLE``; bit 2 ``RANGE0_EXCLUDE`` and bit 3 ``RANGE1_EXCLUDE`` in revision 2 (in revision 1 they read as zero and ignore writes); bit 4 ``TRACE_LOADS``; bit 5 ``TRACE_STORES``
   * - 0x010
     - ``RANGE0_BASE``
     - RW
     - 0
     - lowest address of range 0
   * - 0x014
     - ``RANGE0_LIMIT``
     - RW
     - 0
     - highest address of range 0
   * - 0x018
     - ``RANGE1_BASE``
     - RW
     - 0
     - lowest address of range 1
   * - 0x01C
     - ``RANGE1_LIMIT``
     - RW
     - 0
     - highest address of range 1
   * - 0x020
     - ``SYNC_INTERVAL``
     - RW
     - 0x100
     - bits 15:0, lane words between sync words; 0 sends sync words only at enable and after ``trace_rst_n``
   * - 0x028
     - ``TIMESTAMP_LOW``
     - RW
     - 0
     - bits 31:0 of the timestamp
   * - 0x02C
     - ``TIMESTAMP_HIGH``
     - RW
     - 0
     - bits 63:32 of the timestamp
   * - 0x100 + 0x10 x N
     - ``TRACED_N``
     - RO
     - 0
     - core N's accesses looked up in its dictionary
   * - 0x104 + 0x10 x N
     - ``HITS_N``
     - RO
     - 0
     - core N's hits
   * - 0x108 + 0x10 x N
     - ``DROPS_N``
     - RO
     - 0
     - core N's dropped accesses, those lost while a restart waits included

The timestamp counts ``quarter_clk`` cycles from zero after ``dbg_rst_n`` ends (a read whose address phase ends at edge *k* + 2 of section Release timing returns 0), by one at every edge without a timestamp write, with the carry from the low half into the high half. A write to either half replaces that half at the edge that ends the data phase, and that edge's increment is lost; there is no carry into the other half in that cycle. A 64-bit value is read as high, low, high, repeating when the two high halves differ.

The counters count on ``core_clk``, are cleared by ``core_rst_n`` and wrap at 2\ :sup:`32`. A counter read returns the count of the ``core_clk`` cycle two cycles before the ``quarter_clk`` edge that ends its wait state, which is six ``core_clk`` cycles before the edge that ends its data phase.

Revision 2
~~~~~~~~~~

Releases 1.0 to 1.3 are revision 1 of the block; release 1.4 is revision 2, whose ``ID`` reads 0xC0B10002. Revision 2 differs from revision 1 in two ``FILTER`` bits and in ``ID`` alone: ports, pin placement, clocks, register offsets and the trace format are those of revision 1, and with ``FILTER`` bits 3:2 clear every behaviour is that of revision 1.

.. list-table::
   :header-rows: 1

   * - ``FILTER`` bit
     - field
     - access, reset
     - meaning
   * - 2
     - ``RANGE0_EXCLUDE``
     - RW, 0
     - range 0, while enabled, is an exclude range; clear, it is an include range
   * - 3
     - ``RANGE1_EXCLUDE``
     - RW, 0
     - range 1, while enabled, is an exclude range; clear, it is an include range

``FILTER`` still resets to 0x30, and bits 31:6 still read as zero. The pass rule, for an address *a* and with *in(r)* meaning ``RANGEr_BASE`` <= *a* <= ``RANGEr_LIMIT``, unsigned:

* include(r) = ``RANGEr_ENABLE`` and not ``RANGEr_EXCLUDE``; exclude(r) = ``RANGEr_ENABLE`` and ``RANGEr_EXCLUDE``;
* *a* passes when, for both r, not (exclude(r) and *in(r)*), and either neither include(0) nor include(1) holds or (include(r) and *in(r)*) holds for some r.

An exclude bit of a disabled range has no effect. With both ranges exclude ranges, an address passes when it lies within neither. Where an include range and an exclude range overlap, the addresses in both are excluded. A range whose ``BASE`` is above its ``LIMIT`` holds no address: enabled as an include range it passes no address unless the other range is an include range that holds it; enabled as an exclude range it excludes nothing. Every accepted access is judged by the pass rule once, by the ``FILTER`` value that the next paragraph gives it; an access that fails it (or its type filter) while the lane's tracing is enabled is filtered and counted in the filter count, as in revision 1.

When a write to ``FILTER`` takes effect. Every field of ``FILTER`` changes at the ``quarter_clk`` edge that ends the write's data phase. An access sampled at a retirement port at that edge or later is judged by the new value of every field of the write; an access sampled before that edge is judged by the old value of every field. No access is judged by a mix of an old and a new field of one write, so a write that turns an include range into an exclude range (or back) never makes an access pass or fail by both settings or by neither. This holds on every lane alike, and is tighter than the two-cycle bound that the section Tracing an access gives for every register: ``RANGEr_BASE`` and ``RANGEr_LIMIT`` are separate registers, written by separate transfers, and an access between such writes is judged by the base of one setting and the limit of the other.

Accesses in flight. An access is judged once, in the ``core_clk`` cycle after it is sampled, and the judgement travels with it: an access already waiting in a lane's skid buffer, or already counted in a pending filter count, is not judged again by a later ``FILTER`` write, during a stall as at any other time. A write while the skid is full therefore changes only the accesses sampled from its edge on: those that pass are traced (and dropped while the skid stays full), those that fail are filtered.

``dbg_rst_n``. The debug reset returns ``FILTER`` to 0x30 with the other registers at the third ``quarter_clk`` edge at which ``dbg_rst_n`` is sampled low (two edges through the synchronizer, then the synchronous reset), so both exclude bits clear with the range enables, and ``TRACE_ENABLE`` clears, which disables tracing on every lane. Accesses sampled from that edge on see the reset values: once software enables tracing again, every address passes the range filters until it writes ``FILTER``. The lanes are not reset: they keep their tables, and the accesses they hold keep their judgements.

Crossing. ``RANGE0_EXCLUDE`` and ``RANGE1_EXCLUDE`` are registers of the slave on ``quarter_clk``, like every other field, and the lanes read them on ``core_clk``. ``quarter_clk`` is divided from ``core_clk``, and every ``quarter_clk`` edge is a ``core_clk`` edge, so this is a timed path of one ``core_clk`` cycle, as for the range enables, with no synchronizer.

Scan. The two new registers are scan registers in one of the 16 chains, on the ``quarter_clk`` branch of the clock tree like the other fields of ``FILTER``; the chain they join is two registers longer. The chains' lengths are listed with the hand-off.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_clk``
     - in
     - 1
     - shift clock, replaces ``core_clk`` when ``scan_mode`` is high
   * - ``scan_mode``
     - in
     - 1
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - shift enable; opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs

In functional use ``scan_mode`` and ``scan_en`` are low. In shift, both are high and ``scan_clk`` clocks every register through the same clock gates as in functional use.
