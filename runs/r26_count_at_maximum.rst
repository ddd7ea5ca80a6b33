r26: when a count of 65535 leaves
=================================

This run changes documents and the reference model alone. The RTL, the bench, the constraints, the layout and release 1.4 (commit 3eabbe6) are unchanged, and no simulation, layout or sign-off run was made.

What was changed
----------------

The interface specification (section "Records") said that a count that reaches 65535 is sent alone as soon as the skid is empty. In the ingress, a count that reaches 65535 is pending like any other: the slot of the next traced access that is accepted carries it (``access_slot`` and the slot's count field), and a record-only slot is made for it only in a cycle without a traced access, with the skid empty and the dictionary taking a slot (``count_flush``, ``record_slot``). So a filter count that reaches 65535 in one cycle leaves with the traced access of the next cycle, and a drop count that reaches 65535 during a stall leaves with the next traced access that the skid accepts, as section "Flow control and drops" says of every drop count. Every count is exact, and only the grouping, and so the packing at a word boundary, differs; no requirement governs it. The sentence now states what the block does, and the design specification (section "Skid and drops") agrees.

The case that shows the difference: the open word of lane 0 holds a 19-nibble miss, 65535 filtered stores follow at consecutive ``core_clk`` edges and a miss at the next edge. The block closes the word with the one miss and starts the next word with the filter count and the miss as one group; the old sentence would have put the filter record alone into the 12 free nibbles. This was found by reading the ingress in run r25 and listed then as an open item of release 1.4, which now goes.

Reference model
---------------

``Lane._filtered`` no longer sends a filter count alone at the access that brings it to 65535. The count is held: the next traced access carries it, and a filtered access with the skid empty or a cycle without an access (``flush``) sends it alone first, as in the ingress. Its README says so. Three tests of ``tests/model/test_counts.py`` are new: the issue's case at word level (the count and the miss start the next word), the count sent alone by a cycle without an access, and the count sent alone before the next filtered access, which then starts a new count.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make model-test`` (revision 1's model)
     - 106 passed
   * - ``make eco-model-test`` (revision 2's patched model; the patch applies unchanged)
     - 158 passed
   * - the new tests against the model before this change
     - 2 failed (count carried by the next traced access; count held until a cycle without an access), 104 passed
