r25: when a filter count leaves, and nine points of the interface specification
================================================================================

This run changes documents and the reference model alone. The RTL, the bench, the constraints, the layout and release 1.4 (commit 3eabbe6) are unchanged, and no simulation, layout or sign-off run was made.

What was changed
----------------

One sentence of the interface specification (section "Flow control and drops") did not describe the block. It said that a filter count leaves with the next traced access or alone in the first cycle without a filtered access. In the ingress, a held drop count makes a record-only slot as soon as the skid is empty, also in a cycle in which an access is filtered, and that slot carries the filter count so far beside the drop count; the filtered access of that cycle starts the next filter count. Every count stays exact and a decoder built to the specification decodes the stream alike, so the specification follows the block: a long run of filtered accesses gives one more filter record for each drop count that leaves during it. The design specification (section "Skid and drops") said the same as the old sentence and now agrees.

Nine points that a reader of the interface specification had to guess now have their words, each stating what the block does: when ``core_rst_n`` and ``trace_rst_n`` act (section Resets); the first timestamp after ``dbg_rst_n`` (section AHB-Lite slave); which writes give the next read a wait state and what that read returns (response table); the edge at which a word closes by age (section Words); a ``SYNC_INTERVAL`` written at or below the lane words already counted, and one sync word for several causes (section Sync words and restarts); counts pending when any restart leaves (section Records); and accesses dropped or filtered while a restart waits when a disable cancels that restart (section Flow control and drops).

Each point was checked by reading the RTL, not by a new simulation: the ingress's ``count_flush``, record slot and count update (first sentence, restarts and disables), the two-flop reset synchronizers (resets and first timestamp), the slave's ``read_delayed`` term, which a write with an OKAY response sets for any mapped register, ``ID`` included, and an ERROR write does not, the packer's age counter (word age), and the output stage's 16-bit lane word count and sync request (sync words).

Reference model
---------------

Two changes make the model send what the block sends:

* A filtered access with the skid empty and a drop count pending sends the drop count and the filter count so far as one group, and then counts itself in a new filter count. The model had sent the drop count alone and kept the filter count.
* The counts are held, not cleared, when a restart is requested; a restart that leaves discards them, and a disable that cancels the restart sends them. An overflowing count wraps to zero, as in the ingress, so a disable after an overflow sends only the other count.

Three tests of ``tests/model/test_counts.py`` follow: the drop count leaving with the filter count, a filter count at its maximum leaving with a pending drop count, and a disable that cancels a waiting restart with counts held from before the request; the overflow test now also checks the wrapped count.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make model-test`` (revision 1's model)
     - 103 passed
   * - ``make eco-model-test`` (revision 2's patched model; the patch applies unchanged)
     - 155 passed
   * - the changed tests against the model before this change
     - 2 failed (drop count with the filter count; disable cancelling a waiting restart), 101 passed
   * - the model without the filter count's wrap at an overflow
     - 1 failed (filter count overflow behind a busy skid), 102 passed
