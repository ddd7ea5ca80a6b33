r27: counts sent without an access wait for the dictionary
===========================================================

This run changes documents and the reference model alone. The RTL, the bench, the constraints, the layout and release 1.4 (commit 3eabbe6) are unchanged, and no simulation, layout or sign-off run was made.

What was changed
----------------

The interface specification gave one condition for a count sent without an access: an empty skid. In the ingress a record-only slot is made only when the dictionary takes it (``record_slot`` includes ``issue_ready``), whatever it carries: a drop count, a filter count, a count of 65535, or the counts held at a disable or a restart. While the output is stalled the skid can be empty with the dictionary stopped, and then nothing leaves without an access. This was read from the ingress (``count_flush``, ``record_slot``, the ``overflow`` term), in three cases on lane 0 with only stores filtered, after the output stage, the lane's words, formatter and record queue have filled behind a low ``trace_ready`` and the dictionary has stopped with the skid empty:

* 65536 stores at consecutive edges: the 65536th finds a filter count of 65535 with no slot made, which is an overflow, so a restart leaves once the output runs again and no filter record does.
* two runs of stores with a few cycles without an access between them: one filter record of both runs.
* the same after a drop count was left pending by the skid emptying into the dictionary: a drop record and one filter record of both runs.

Every count is exact, and no requirement governs the grouping, so the documents now say what the block does:

* Interface specification, section "Records": a count of 65535 leaves alone "as soon as the skid is empty and the dictionary can issue".
* Interface specification, section "Flow control and drops": the drop count without a traced access, and the filter count alone, leave in the first cycle in which (no access is filtered,) the skid is empty and the dictionary can issue; the filter count also leaves once it reaches 65535, as section "Records" says. The paragraph on a disable while accesses wait in the skid sends the held counts under the same condition.
* Design specification, "Skid and drops": a filter count of 65535 leaves in the first cycle after that with the skid empty, no traced access and H taking a slot, unless a traced access carries it first.
* Review row L3 (the drop count after a stall) names the same condition.

Reference model
---------------

The model's code does not change: ``Access(..., skid_empty=False)`` now stands for a filtered access while the skid holds a slot or the dictionary cannot issue, and ``flush()`` for a cycle without an access with the skid empty and the dictionary able to issue. The README's event table, its paragraph on idle issue slots and the code's comments say so. The random traffic of the tests marked a filtered access of a stalled lane with an empty skid as an idle issue slot; it now marks none while the lane is stalled, as it already called ``flush`` only for a lane that is not stalled.

Three tests of ``tests/model/test_counts.py`` are new, one per case above, each with the stores marked as arriving while the dictionary cannot issue and a ``flush`` once it can.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make model-test`` (revision 1's model)
     - 109 passed
   * - ``make eco-model-test`` (revision 2's patched model; the patch applies unchanged)
     - 161 passed
   * - the new tests against a model whose filtered accesses are always idle issue slots
     - the cases of 65535 and of the drop count fail (a filter record of 65535, and a drop record sent at the first store)
   * - the test of two runs with a ``flush`` between them, as the earlier sentence would have it
     - fails (two filter records)
