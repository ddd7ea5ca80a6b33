from dte_model import (
    COUNT_MAX, Access, DropRecord, FilterRecord, HitRecord, Lane, LaneConfig,
    LogEntry, MissRecord, Range, RestartRecord,
)

ENABLED = LaneConfig(enable=True)


def load(data=0x5, pc=0x10, addr=0x1000, dropped=False):
    return Access(type=0, size=3, pc=pc, addr=addr, data=data, dropped=dropped)


def store(data=0x5, pc=0x10, addr=0x1000, dropped=False, skid_empty=True):
    return Access(type=1, size=3, pc=pc, addr=addr, data=data, dropped=dropped, skid_empty=skid_empty)


def busy_store():
    return store(skid_empty=False)


def started(config=ENABLED):
    lane = Lane(0, config)
    lane.access(load())
    return lane


def test_drop_and_filter_counts_ride_with_next_access():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    for access in [load(dropped=True), busy_store(), load(dropped=True), busy_store(), load(dropped=True), load()]:
        lane.access(access)
    assert lane.log[2:] == [LogEntry(DropRecord(3), None), LogEntry(FilterRecord(2), None), LogEntry(HitRecord(1), 6)]
    assert lane.groups[-1] == lane.log[2:]
    assert lane.drops == 3
    assert lane.traced == 2


def test_filter_count_held_while_filtered_accesses_arrive():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    for _ in range(4):
        lane.access(store())
    assert len(lane.records) == 2
    lane.flush()
    assert lane.groups[-1] == [LogEntry(FilterRecord(4), None)]


def test_drop_count_leaves_with_filter_count_at_filtered_access_with_empty_skid():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    lane.access(busy_store())
    lane.access(load(dropped=True))
    lane.access(load(dropped=True))
    lane.access(store())
    assert lane.groups[-1] == [LogEntry(DropRecord(2), None), LogEntry(FilterRecord(1), None)]
    assert lane.filter_count == 1
    lane.access(store())
    lane.access(load())
    assert lane.groups[-1] == [LogEntry(FilterRecord(2), None), LogEntry(HitRecord(1), 6)]


def test_dropped_flag_on_filtered_access_is_ignored():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    lane.access(store(dropped=True))
    lane.access(load())
    assert lane.records[2:] == [FilterRecord(1), HitRecord(1)]
    assert lane.drops == 0


def test_flush_sends_counts_alone():
    lane = started()
    lane.access(load(dropped=True))
    lane.flush()
    lane.access(load(dropped=True))
    lane.access(load(dropped=True))
    lane.access(load())
    assert lane.records[2:] == [DropRecord(1), DropRecord(2), HitRecord(1)]
    lane.flush()
    assert len(lane.records) == 5


def test_range_filters_are_inclusive():
    ranges = (Range(True, 0x100, 0x1FF), Range(False, 0x400, 0x4FF))
    lane = Lane(0, LaneConfig(enable=True, ranges=ranges))
    addresses = [0x100, 0x0FF, 0x1FF, 0x200, 0x400]
    numbers = [lane.access(load(addr=address, pc=number)) for number, address in enumerate(addresses)]
    assert numbers == [0, 1, 2, 3, 4]
    assert lane.log == [
        LogEntry(RestartRecord(0), 0), LogEntry(MissRecord(5), 0),
        LogEntry(FilterRecord(1), None), LogEntry(MissRecord(5), 2),
    ]
    lane.flush()
    assert lane.records[-1] == FilterRecord(2)


def test_two_ranges_and_type_select():
    ranges = (Range(True, 0x100, 0x1FF), Range(True, 0x400, 0x4FF))
    config = LaneConfig(enable=True, trace_loads=False, ranges=ranges)
    assert config.passes(store(addr=0x450))
    assert config.passes(store(addr=0x1FF))
    assert not config.passes(store(addr=0x300))
    assert not config.passes(load(addr=0x450))
    assert LaneConfig(enable=True).passes(load(addr=0xFFFF_FFFF))


def test_from_registers():
    config = LaneConfig.from_registers(3, control=0x0801, filter_bits=0x13, ranges=((1, 2), (3, 4)))
    assert config == LaneConfig(True, True, False, (Range(True, 1, 2), Range(True, 3, 4)))
    assert not LaneConfig.from_registers(2, control=0x0801).enable
    assert not LaneConfig.from_registers(3, control=0x0800).enable


def test_disabled_accesses_are_numbered_not_counted():
    lane = Lane(0)
    for _ in range(5):
        lane.access(load())
    assert lane.records == []
    lane.configure(ENABLED)
    lane.access(load())
    assert lane.records == [RestartRecord(5), MissRecord(5)]


def test_restart_number_skips_uncounted_accesses():
    lane = Lane(0, LaneConfig(enable=True, trace_stores=False))
    lane.access(busy_store())
    lane.access(load(dropped=True))
    lane.access(busy_store())
    lane.access(load())
    assert lane.log[0].record == RestartRecord(3)
    assert lane.groups[0] == lane.log
    assert lane.drops == 1


def test_restart_leaves_alone_at_filtered_access_with_empty_skid():
    lane = Lane(0, LaneConfig(enable=True, trace_stores=False))
    lane.access(busy_store())
    lane.access(store())
    lane.access(store())
    lane.access(load())
    assert lane.groups == [[LogEntry(RestartRecord(2), 2)], [LogEntry(FilterRecord(1), None), LogEntry(MissRecord(5), 3)]]


def test_restart_alone_takes_next_number():
    lane = started()
    lane.restart()
    lane.access(store(dropped=True))
    lane.flush()
    lane.access(load(dropped=True))
    lane.access(load())
    assert lane.records[2:] == [RestartRecord(2), DropRecord(1), MissRecord(5)]


def test_restart_discards_pending_counts():
    lane = started()
    lane.access(load(dropped=True))
    lane.restart()
    lane.access(load())
    assert lane.records[2:] == [RestartRecord(2), MissRecord(5)]


def test_back_to_back_restarts():
    lane = started()
    lane.restart()
    lane.flush()
    lane.restart()
    lane.restart()
    lane.access(load())
    assert lane.records[2:] == [RestartRecord(1), RestartRecord(1), MissRecord(5)]


def test_restart_ignored_while_disabled():
    lane = Lane(0)
    lane.restart()
    lane.flush()
    assert lane.records == []


def test_disable_sends_counts_and_closes_word():
    lane = started()
    lane.access(load(dropped=True))
    lane.configure(LaneConfig())
    assert lane.records[2:] == [DropRecord(1)]
    assert lane.packer.open == []
    assert len(lane.words) == 1


def test_disable_cancels_waiting_restart():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    lane.access(load(dropped=True))
    lane.access(busy_store())
    lane.restart()
    lane.access(load(dropped=True))
    lane.access(busy_store())
    lane.configure(LaneConfig())
    lane.flush()
    assert lane.groups[1:] == [[LogEntry(DropRecord(1), None), LogEntry(FilterRecord(1), None)]]
    assert lane.drops == 2


def test_drop_count_at_maximum_is_exact():
    lane = started()
    for _ in range(COUNT_MAX):
        lane.access(load(dropped=True))
    lane.access(load())
    assert lane.records[2:] == [DropRecord(COUNT_MAX), HitRecord(1)]


def test_drop_count_overflow_restarts():
    lane = started()
    for _ in range(COUNT_MAX + 1):
        lane.access(load(dropped=True))
    lane.access(load(dropped=True))
    lane.flush()
    number = lane.access(load())
    assert number == COUNT_MAX + 3
    assert lane.records[2:] == [RestartRecord(COUNT_MAX + 3), MissRecord(5)]
    assert lane.drops == COUNT_MAX + 2


def test_drop_that_passes_maximum_is_not_counted():
    lane = started()
    for _ in range(COUNT_MAX + 1):
        lane.access(load(dropped=True))
    assert lane.restart_pending
    assert lane.drop_count == 0


def test_filter_count_at_maximum_is_exact():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    for _ in range(COUNT_MAX):
        lane.access(store())
    lane.access(load())
    assert lane.records[2:] == [FilterRecord(COUNT_MAX), HitRecord(1)]


def test_filter_count_at_maximum_leaves_with_next_traced_access():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    lane.access(load(data=0x1111111111111111))
    assert (len(lane.words), len(lane.packer.open)) == (1, 19)
    for _ in range(COUNT_MAX):
        lane.access(store())
    assert len(lane.groups) == 2
    lane.access(load(data=0x2222222222222222))
    assert [entry.record for entry in lane.groups[-1]][0] == FilterRecord(COUNT_MAX)
    assert isinstance(lane.groups[-1][1].record, MissRecord)
    # the group of 24 nibbles does not fit beside the open miss and starts the next word
    assert len(lane.words) == 2
    assert lane.packer.open[:5] == list(FilterRecord(COUNT_MAX).nibbles())


def test_filter_count_at_maximum_leaves_alone_in_cycle_without_access():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    for _ in range(COUNT_MAX):
        lane.access(store())
    assert lane.filter_count == COUNT_MAX
    assert len(lane.groups) == 1
    lane.flush()
    assert lane.groups[1:] == [[LogEntry(FilterRecord(COUNT_MAX), None)]]
    assert lane.filter_count == 0


def test_filter_count_at_maximum_leaves_alone_before_next_filtered_access():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    for _ in range(COUNT_MAX + 1):
        lane.access(store())
    assert lane.groups[1:] == [[LogEntry(FilterRecord(COUNT_MAX), None)]]
    assert lane.filter_count == 1
    assert not lane.restart_pending


def test_filter_count_overflow_behind_busy_skid_restarts():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    lane.access(load(dropped=True))
    for _ in range(COUNT_MAX + 1):
        lane.access(busy_store())
    assert lane.restart_pending
    assert (lane.drop_count, lane.filter_count) == (1, 0)
    lane.flush()
    assert lane.records[2:] == [RestartRecord(COUNT_MAX + 3)]


def test_long_filtered_run_sends_one_count_per_maximum():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    for _ in range(2 * COUNT_MAX + 3):
        lane.access(store())
    lane.access(load())
    assert lane.groups[1:] == [
        [LogEntry(FilterRecord(COUNT_MAX), None)],
        [LogEntry(FilterRecord(COUNT_MAX), None)],
        [LogEntry(FilterRecord(3), None), LogEntry(HitRecord(1), 2 * COUNT_MAX + 4)],
    ]


def test_count_at_maximum_leaves_with_pending_drops():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    lane.access(load(dropped=True))
    for _ in range(COUNT_MAX):
        lane.access(busy_store())
    lane.access(store())
    assert lane.groups[-1] == [LogEntry(DropRecord(1), None), LogEntry(FilterRecord(COUNT_MAX), None)]
    assert lane.filter_count == 1
    assert not lane.restart_pending


def test_held_maximum_leaves_when_skid_empties():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    for _ in range(COUNT_MAX):
        lane.access(busy_store())
    assert lane.filter_count == COUNT_MAX
    lane.access(store())
    assert lane.groups[-1] == [LogEntry(FilterRecord(COUNT_MAX), None)]
    assert lane.filter_count == 1
    assert not lane.restart_pending


def test_count_at_maximum_flushed_before_overflow():
    lane = started()
    for _ in range(COUNT_MAX):
        lane.access(load(dropped=True))
    lane.flush()
    lane.access(load(dropped=True))
    lane.access(load())
    assert lane.records[2:] == [DropRecord(COUNT_MAX), DropRecord(1), HitRecord(1)]


def test_core_reset_restarts_numbering():
    lane = started()
    lane.access(load(data=7))
    lane.reset()
    assert (lane.traced, lane.hits, lane.drops) == (0, 0, 0)
    assert lane.packer.open == []
    lane.access(load())
    assert lane.log[-2:] == [LogEntry(RestartRecord(0), 0), LogEntry(MissRecord(5), 0)]


def test_counters_wrap():
    lane = started()
    lane.traced = (1 << 32) - 1
    lane.access(load())
    assert lane.traced == 0
    assert lane.hits == 1


# While the output is stalled, the dictionary cannot issue, so the skid may be empty
# and still no count leaves without an access: the caller marks filtered accesses
# skid_empty=False and calls flush only once the dictionary can issue again.

def test_stalled_dictionary_holds_count_at_maximum_until_overflow():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    for _ in range(COUNT_MAX + 1):
        lane.access(busy_store())
    lane.flush()
    assert lane.groups[1:] == [[LogEntry(RestartRecord(COUNT_MAX + 2), COUNT_MAX + 2)]]


def test_stalled_dictionary_joins_filter_runs_across_cycles_without_access():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    for _ in range(100):
        lane.access(busy_store())
    for _ in range(250):
        lane.access(busy_store())
    lane.flush()
    assert lane.groups[1:] == [[LogEntry(FilterRecord(350), None)]]


def test_stalled_dictionary_holds_drop_count_with_filter_runs():
    lane = started(LaneConfig(enable=True, trace_stores=False))
    lane.access(load(data=0x6))
    for _ in range(5):
        lane.access(load(dropped=True))
    for _ in range(300):
        lane.access(busy_store())
    for _ in range(400):
        lane.access(busy_store())
    lane.flush()
    assert lane.groups[2:] == [[LogEntry(DropRecord(5), None), LogEntry(FilterRecord(700), None)]]
