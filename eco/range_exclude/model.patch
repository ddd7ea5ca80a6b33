diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -8,6 +8,8 @@
 
 A ``Lane`` holds one core's dictionary, pending counts, access number and packer. Each accepted access is passed to ``Lane.access`` in retirement order, and the lane's configuration is a ``LaneConfig``, built directly or from the register values with ``LaneConfig.from_registers``.
 
+A ``Range`` with ``exclude`` set is an exclude range, as ``FILTER`` bits 2 and 3 make it in revision 2, and ``LaneConfig.passes`` applies the pass rule of revision 2. With both exclude bits clear that rule gives the answers of revision 1.
+
 .. code-block:: python
 
    from dte_model import Access, Lane, LaneConfig
@@ -101,4 +103,4 @@
 
    python3 -m pytest -q tests/model
 
-They cover the dictionary, the records of every size, the counts, restarts and overflows, group packing at word boundaries, the output order, a decoder that starts at a later sync word or at any word, and a round trip of random traffic on all eight lanes with fixed seeds. The run takes a few seconds.
+They cover the dictionary, the records of every size, the counts, restarts and overflows, group packing at word boundaries, the output order, the range filters of both revisions, a decoder that starts at a later sync word or at any word, and a round trip of random traffic on all eight lanes with fixed seeds. The run takes a few seconds.
diff -ruN a/model/dte_model.py b/model/dte_model.py
--- a/model/dte_model.py
+++ b/model/dte_model.py
@@ -252,6 +252,10 @@
     enable: bool = False
     base: int = 0
     limit: int = 0
+    exclude: bool = False
+
+    def holds(self, address):
+        return self.base <= address <= self.limit
 
 
 @dataclass(frozen=True)
@@ -268,7 +272,7 @@
             enable=enable,
             trace_loads=bool(filter_bits >> 4 & 1),
             trace_stores=bool(filter_bits >> 5 & 1),
-            ranges=tuple(Range(bool(filter_bits >> number & 1), base, limit)
+            ranges=tuple(Range(bool(filter_bits >> number & 1), base, limit, bool(filter_bits >> (2 + number) & 1))
                          for number, (base, limit) in enumerate(ranges)),
         )
 
@@ -276,9 +280,12 @@
         if not (self.trace_stores if access.type else self.trace_loads):
             return False
         enabled = [entry for entry in self.ranges if entry.enable]
-        if not enabled:
+        if any(entry.exclude and entry.holds(access.addr) for entry in enabled):
+            return False
+        included = [entry for entry in enabled if not entry.exclude]
+        if not included:
             return True
-        return any(entry.base <= access.addr <= entry.limit for entry in enabled)
+        return any(entry.holds(access.addr) for entry in included)
 
 
 @dataclass(frozen=True)
diff -ruN a/tests/model/test_range_exclude.py b/tests/model/test_range_exclude.py
--- a/tests/model/test_range_exclude.py
+++ b/tests/model/test_range_exclude.py
@@ -0,0 +1,203 @@
+import random
+
+import pytest
+
+from dte_model import (
+    Access, Decoder, FilterRecord, Lane, LaneConfig, LogEntry, MissRecord, Range, RestartRecord,
+    sequence_lookup,
+)
+from traffic import generate
+
+BASE = 0x1000_0000
+LIMIT = 0x1000_00FF
+OTHER_BASE = 0x8000_0000
+OTHER_LIMIT = 0x8FFF_FFFF
+EDGES = [BASE - 1, BASE, LIMIT, LIMIT + 1, 0, 0xFFFF_FFFF]
+INSIDE = [False, True, True, False, False, False]
+
+
+def store(addr, data=0x5, pc=0x10):
+    return Access(type=1, size=3, pc=pc, addr=addr, data=data)
+
+
+def passes(filter_bits, ranges, addr, store_access=True):
+    config = LaneConfig.from_registers(0, control=0x0101, filter_bits=filter_bits, ranges=ranges)
+    return config.passes(Access(type=int(store_access), size=3, pc=0, addr=addr, data=0))
+
+
+def revision1_passes(filter_bits, ranges, addr):
+    """The rule of revision 1, written out apart from the model."""
+    if not (filter_bits >> 5 & 1):
+        return False
+    enabled = [ranges[number] for number in range(2) if filter_bits >> number & 1]
+    return not enabled or any(base <= addr <= limit for base, limit in enabled)
+
+
+# one range at the edges of its window
+
+@pytest.mark.parametrize("number", [0, 1])
+@pytest.mark.parametrize("addr, inside", list(zip(EDGES, INSIDE)))
+def test_include_range_edges(number, addr, inside):
+    ranges = [(0, 0), (0, 0)]
+    ranges[number] = (BASE, LIMIT)
+    assert passes(0x30 | 1 << number, tuple(ranges), addr) == inside
+
+
+@pytest.mark.parametrize("number", [0, 1])
+@pytest.mark.parametrize("addr, inside", list(zip(EDGES, INSIDE)))
+def test_exclude_range_edges(number, addr, inside):
+    ranges = [(0, 0), (0, 0)]
+    ranges[number] = (BASE, LIMIT)
+    assert passes(0x30 | 1 << number | 4 << number, tuple(ranges), addr) == (not inside)
+
+
+@pytest.mark.parametrize("addr", [0, 0xFFFF_FFFF])
+def test_range_over_the_whole_space(addr):
+    ranges = ((0, 0xFFFF_FFFF), (0, 0))
+    assert passes(0x31, ranges, addr)
+    assert not passes(0x35, ranges, addr)
+
+
+def test_single_address_range():
+    ranges = ((0xFFFF_FFFF, 0xFFFF_FFFF), (0, 0))
+    assert [passes(0x35, ranges, addr) for addr in (0xFFFF_FFFE, 0xFFFF_FFFF, 0)] == [True, False, True]
+    assert [passes(0x31, ranges, addr) for addr in (0xFFFF_FFFE, 0xFFFF_FFFF, 0)] == [False, True, False]
+
+
+# base above limit
+
+@pytest.mark.parametrize("addr", [0, 0x1FFF_FFFF, 0x2000_0000, 0x8000_0000, 0xFFFF_FFFF])
+def test_empty_include_range_passes_nothing_alone(addr):
+    ranges = ((0x2000_0000, 0x1FFF_FFFF), (OTHER_BASE, OTHER_LIMIT))
+    assert not passes(0x31, ranges, addr)
+    assert passes(0x33, ranges, addr) == (OTHER_BASE <= addr <= OTHER_LIMIT)
+
+
+@pytest.mark.parametrize("addr", [0, 0x1FFF_FFFF, 0x2000_0000, 0x8000_0000, 0xFFFF_FFFF])
+def test_empty_exclude_range_excludes_nothing(addr):
+    ranges = ((0x2000_0000, 0x1FFF_FFFF), (OTHER_BASE, OTHER_LIMIT))
+    assert passes(0x35, ranges, addr)
+    assert passes(0x37, ranges, addr) == (OTHER_BASE <= addr <= OTHER_LIMIT)
+
+
+# two ranges
+
+@pytest.mark.parametrize("filter_bits, include, exclude", [(0x3B, 0, 1), (0x37, 1, 0)])
+def test_overlap_of_include_and_exclude_is_excluded(filter_bits, include, exclude):
+    ranges = [None, None]
+    ranges[include] = (0x1000_0000, 0x1FFF_FFFF)
+    ranges[exclude] = (0x1800_0000, 0x27FF_FFFF)
+    expected = {
+        0x0FFF_FFFF: False, 0x1000_0000: True, 0x17FF_FFFF: True, 0x1800_0000: False,
+        0x1FFF_FFFF: False, 0x2000_0000: False, 0x27FF_FFFF: False, 0x2800_0000: False,
+        0: False, 0xFFFF_FFFF: False,
+    }
+    for addr, result in expected.items():
+        assert passes(filter_bits, tuple(ranges), addr) == result, hex(addr)
+
+
+def test_both_ranges_exclude():
+    ranges = ((0, 0xFFF), (0xFFFF_F000, 0xFFFF_FFFF))
+    expected = {
+        0: False, 0xFFF: False, 0x1000: True, 0x8000_0000: True, 0xFFFF_EFFF: True,
+        0xFFFF_F000: False, 0xFFFF_FFFF: False,
+    }
+    for addr, result in expected.items():
+        assert passes(0x3F, ranges, addr) == result, hex(addr)
+
+
+def test_two_overlapping_exclude_ranges():
+    ranges = ((0x100, 0x2FF), (0x200, 0x3FF))
+    assert [passes(0x3F, ranges, addr) for addr in (0xFF, 0x100, 0x250, 0x3FF, 0x400)] == [True, False, False, False, True]
+
+
+@pytest.mark.parametrize("filter_bits, ranges, inside_passes", [
+    (0x34, ((BASE, LIMIT), (OTHER_BASE, OTHER_LIMIT)), None),
+    (0x38, ((BASE, LIMIT), (OTHER_BASE, OTHER_LIMIT)), None),
+    (0x3C, ((BASE, LIMIT), (OTHER_BASE, OTHER_LIMIT)), None),
+    (0x36, ((BASE, LIMIT), (OTHER_BASE, OTHER_LIMIT)), 1),
+    (0x39, ((BASE, LIMIT), (OTHER_BASE, OTHER_LIMIT)), 0),
+])
+def test_exclude_bit_of_a_disabled_range_has_no_effect(filter_bits, ranges, inside_passes):
+    for addr in [BASE - 1, BASE, LIMIT, OTHER_BASE, OTHER_LIMIT + 1, 0, 0xFFFF_FFFF]:
+        result = passes(filter_bits, ranges, addr)
+        if inside_passes is None:
+            assert result, hex(addr)
+        else:
+            base, limit = ranges[inside_passes]
+            assert result == (base <= addr <= limit), hex(addr)
+
+
+def test_type_filter_applies_before_ranges():
+    ranges = ((BASE, LIMIT), (0, 0))
+    assert passes(0x25, ranges, 0x2000_0000)
+    assert not passes(0x25, ranges, 0x2000_0000, store_access=False)
+    assert not passes(0x15, ranges, 0x2000_0000)
+    assert passes(0x15, ranges, 0x2000_0000, store_access=False)
+
+
+# registers and revision 1
+
+def test_from_registers_reads_the_exclude_bits():
+    ranges = ((1, 2), (3, 4))
+    assert LaneConfig.from_registers(0, control=0x0101, filter_bits=0x3F, ranges=ranges).ranges == (
+        Range(True, 1, 2, True), Range(True, 3, 4, True))
+    assert LaneConfig.from_registers(0, control=0x0101, filter_bits=0x39, ranges=ranges).ranges == (
+        Range(True, 1, 2, False), Range(False, 3, 4, True))
+    assert LaneConfig.from_registers(0, control=0x0101, filter_bits=0xFFFF_FFC3, ranges=ranges).ranges == (
+        Range(True, 1, 2), Range(True, 3, 4))
+
+
+def test_clear_exclude_bits_give_revision_1_answers():
+    rng = random.Random(3)
+    points = [0, 1, 0x7FFF_FFFF, 0x8000_0000, 0xFFFF_FFFE, 0xFFFF_FFFF]
+    checked = 0
+    for _ in range(400):
+        # either order, so that about half of the ranges have their base above their limit
+        ranges = tuple((rng.choice(points + [rng.getrandbits(32)]), rng.choice(points + [rng.getrandbits(32)]))
+                       for _ in range(2))
+        filter_bits = rng.choice([0x20, 0x21, 0x22, 0x23, 0x30, 0x31, 0x32, 0x33])
+        edges = [value + step for base, limit in ranges for value in (base, limit) for step in (-1, 0, 1)]
+        for addr in points + [edge & 0xFFFF_FFFF for edge in edges]:
+            assert passes(filter_bits, ranges, addr) == revision1_passes(filter_bits, ranges, addr)
+            checked += 1
+    assert checked > 5000
+
+
+# records
+
+def test_excluded_accesses_are_counted_as_filtered():
+    config = LaneConfig.from_registers(0, control=0x0101, filter_bits=0x35, ranges=((BASE, LIMIT), (0, 0)))
+    lane = Lane(0, config)
+    numbers = [lane.access(store(addr, data=number + 1, pc=number)) for number, addr in enumerate(EDGES)]
+    lane.flush()
+    assert numbers == list(range(6))
+    assert lane.log == [
+        LogEntry(RestartRecord(0), 0), LogEntry(MissRecord(1), 0),
+        LogEntry(FilterRecord(2), None), LogEntry(MissRecord(4), 3),
+        LogEntry(MissRecord(5), 4), LogEntry(MissRecord(6), 5),
+    ]
+
+
+def test_exclude_setting_applies_from_the_configure_event():
+    ranges = ((BASE, LIMIT), (0, 0))
+    lane = Lane(0, LaneConfig.from_registers(0, control=0x0101, filter_bits=0x31, ranges=ranges))
+    lane.access(store(BASE, data=1, pc=1))
+    lane.access(store(LIMIT + 1, data=2, pc=2))
+    lane.configure(LaneConfig.from_registers(0, control=0x0101, filter_bits=0x35, ranges=ranges))
+    lane.access(store(BASE, data=3, pc=3))
+    lane.access(store(LIMIT + 1, data=4, pc=4))
+    assert lane.records == [RestartRecord(0), MissRecord(1), FilterRecord(2), MissRecord(4)]
+    assert lane.values == [(0, 1), (3, 4)]
+
+
+def test_round_trip_with_exclude_ranges():
+    choices = [0x30, 0x35, 0x3A, 0x3F, 0x37, 0x3B, 0x1D, 0x2E, 0x34]
+    cluster, instructions, accesses = generate(seed=11, cycles=3000, filter_choices=choices, reconfigure_rate=0.02)
+    decoder = Decoder(sequence_lookup(instructions))
+    decoder.decode(cluster.trace)
+    expected = sorted((core, number, value) for core, lane in enumerate(cluster.lanes) for number, value in lane.values)
+    assert sorted((item.core, item.number, item.value) for item in decoder.values) == expected
+    filtered = sum(record.count for lane in cluster.lanes for record in lane.records if isinstance(record, FilterRecord))
+    assert filtered > 1000
+    assert len(expected) > 1000
diff -ruN a/tests/model/traffic.py b/tests/model/traffic.py
--- a/tests/model/traffic.py
+++ b/tests/model/traffic.py
@@ -6,7 +6,7 @@
 )
 
 
-def generate(seed, cycles, sync_interval=64, reconfigure=True):
+def generate(seed, cycles, sync_interval=64, reconfigure=True, filter_choices=None, reconfigure_rate=0.004):
     """Random traffic on all lanes; returns the cluster and each core's (pc, size) and accesses by number."""
     rng = random.Random(seed)
     cluster = Cluster(sync_interval=sync_interval)
@@ -22,9 +22,9 @@
 
     for _ in range(cycles):
         cluster.timestamp += 1
-        if reconfigure and rng.random() < 0.004:
+        if reconfigure and rng.random() < reconfigure_rate:
             control = rng.choice([0xFF01, 0xFF01, 0x5501, 0xFF00, 0x0F01])
-            filter_bits = rng.choice([0x30, 0x30, 0x10, 0x20, 0x31, 0x33])
+            filter_bits = rng.choice(filter_choices or [0x30, 0x30, 0x10, 0x20, 0x31, 0x33])
             ranges = ((0x1000, 0x17FF), (0x3000, 0x3FFF))
             cluster.configure(control, filter_bits, ranges)
 
