from collections import Counter

import pytest

from dte_model import (
    LANES, NIBBLES_PER_WORD, DropRecord, FilterRecord, Decoder, MissRecord, RestartRecord,
    sequence_lookup, split_records, word_nibbles, word_tag,
)
from traffic import generate

CYCLES = 6000


@pytest.fixture(scope="module")
def traffic():
    return generate(seed=20, cycles=CYCLES)


def test_traffic_covers_every_case(traffic):
    cluster, _, _ = traffic
    kinds = Counter()
    for lane in cluster.lanes:
        kinds.update(type(record).__name__ for record in lane.records)
        kinds.update(f"miss{record.mask.bit_count()}" for record in lane.records if hasattr(record, "mask"))
    for name in ["HitRecord", "MissRecord", "DropRecord", "FilterRecord", "RestartRecord"]:
        assert kinds[name] > 50, name
    for bytes_set in range(1, 9):
        assert kinds[f"miss{bytes_set}"] > 0, bytes_set
    assert sum(word_tag(word) == 8 for word in cluster.trace) > 20


def test_words_match_records(traffic):
    cluster, _, _ = traffic
    for lane in cluster.lanes:
        records = [record for word in lane.words for record in split_records(word)]
        assert records == lane.records
        for word in lane.words:
            used = sum(len(record.nibbles()) for record in split_records(word))
            assert used <= NIBBLES_PER_WORD
            assert word_nibbles(word)[used:] == [0] * (NIBBLES_PER_WORD - used)


def test_groups_stay_in_one_word(traffic):
    cluster, _, _ = traffic
    splits = 0
    for lane in cluster.lanes:
        word_of_record = [number for number, word in enumerate(lane.words) for _ in split_records(word)]
        position = 0
        for group in lane.groups:
            assert sum(len(entry.record.nibbles()) for entry in group) <= NIBBLES_PER_WORD
            assert len(set(word_of_record[position:position + len(group)])) == 1
            position += len(group)
        for first, second in zip(lane.groups, lane.groups[1:]):
            if [type(entry.record) for entry in first] == [RestartRecord] and isinstance(second[0].record, MissRecord):
                splits += first[0].number == second[0].number
        assert position == len(lane.log)
    assert splits > 0


def test_trace_holds_every_lane_word_in_order(traffic):
    cluster, _, _ = traffic
    for core, lane in enumerate(cluster.lanes):
        assert [word for word in cluster.trace if word_tag(word) == core] == lane.words


def test_round_trip(traffic):
    cluster, instructions, _ = traffic
    decoder = Decoder(sequence_lookup(instructions))
    decoder.decode(cluster.trace)

    for core, lane in enumerate(cluster.lanes):
        decoded = [(item.number, item.value) for item in decoder.values if item.core == core]
        assert decoded == lane.values
        assert len(decoded) > 1000

        mirror = decoder.lanes[core]
        assert mirror.drops == sum(record.count for record in lane.records if isinstance(record, DropRecord))
        assert mirror.filtered == sum(record.count for record in lane.records if isinstance(record, FilterRecord))
        assert mirror.restarts == [record.number for record in lane.records if isinstance(record, RestartRecord)]


def test_round_trip_values_are_the_accessed_data(traffic):
    cluster, instructions, accesses = traffic
    decoder = Decoder(sequence_lookup(instructions))
    decoder.decode(cluster.trace)
    for item in decoder.values:
        access = accesses[item.core][item.number]
        assert not access.dropped
        assert item.value == access.data & ((1 << (8 << access.size)) - 1)
    assert len({item.core for item in decoder.values}) == LANES


def test_second_seed_round_trip():
    cluster, instructions, _ = generate(seed=7, cycles=800, sync_interval=0)
    decoder = Decoder(sequence_lookup(instructions))
    decoder.decode(cluster.trace)
    expected = sorted((core, number, value) for core, lane in enumerate(cluster.lanes) for number, value in lane.values)
    assert sorted((item.core, item.number, item.value) for item in decoder.values) == expected
