import pytest

from dte_model import (
    NIBBLES_PER_WORD, Access, DecodeError, DropRecord, FilterRecord, HitRecord, Lane,
    LaneConfig, MissRecord, RestartRecord, lane_word, split_records, sync_word,
    word_nibbles, word_tag,
)

ENABLED = LaneConfig(enable=True)


EIGHT_BYTES = 0x0102_0304_0506_0708
SEVEN_BYTES = 0x0002_0304_0506_0708


def load(data, pc=0x10, dropped=False):
    return Access(type=0, size=3, pc=pc, addr=0, data=data, dropped=dropped)


def store(skid_empty=False):
    return Access(type=1, size=3, pc=0x10, addr=0, data=0, skid_empty=skid_empty)


def used(word):
    return sum(len(record.nibbles()) for record in split_records(word))


def hits(lane, count):
    for _ in range(count):
        lane.access(load(0))


def test_tag_and_nibble_order():
    lane = Lane(5, ENABLED)
    lane.access(load(0xBEEF))
    lane.finish()
    (word,) = lane.words
    assert word_tag(word) == 5
    assert word >> 127 == 0
    expected = list(RestartRecord(0).nibbles() + MissRecord(0xBEEF).nibbles())
    expected += [0] * (NIBBLES_PER_WORD - len(expected))
    assert word_nibbles(word) == expected
    assert word & 0xF == 6


def test_full_word_stays_open_until_next_group():
    lane = Lane(0, ENABLED)
    hits(lane, 18)
    assert len(lane.packer.open) == 31
    assert lane.words == []
    hits(lane, 1)
    assert len(lane.words) == 1
    assert lane.packer.open == [1]
    assert split_records(lane.words[0]) == [RestartRecord(0)] + [HitRecord(0)] * 18


def test_record_one_nibble_too_long_starts_new_word():
    lane = Lane(0, ENABLED)
    hits(lane, 2)
    lane.access(load(0x0001_0203_0405_0607))
    assert len(lane.words) == 1
    assert word_nibbles(lane.words[0])[15:] == [0] * 16
    assert split_records(lane.words[0]) == [RestartRecord(0), HitRecord(0), HitRecord(0)]
    assert len(lane.packer.open) == 17


def test_record_that_just_fits():
    lane = Lane(0, ENABLED)
    hits(lane, 1)
    lane.access(load(0x0001_0203_0405_0607))
    assert lane.words == []
    assert len(lane.packer.open) == 31
    lane.finish()
    assert split_records(lane.words[0])[-1] == MissRecord(0x0001_0203_0405_0607)


def test_group_that_fits_only_in_part_closes_word():
    lane = Lane(0, ENABLED)
    hits(lane, 7)
    assert len(lane.packer.open) == 20

    # the drop record alone or the miss alone would still fit
    lane.access(load(0, dropped=True))
    lane.access(load(0x0403_0201))
    (word,) = lane.words
    assert used(word) == 20
    assert split_records(word) == [RestartRecord(0)] + [HitRecord(0)] * 7
    assert lane.packer.open == list(DropRecord(1).nibbles() + MissRecord(0x0403_0201).nibbles())


def test_counts_and_full_miss_share_a_word():
    lane = Lane(0, LaneConfig(enable=True, trace_stores=False))
    hits(lane, 1)
    lane.access(load(0, dropped=True))
    lane.access(store())
    lane.access(load(EIGHT_BYTES))
    assert len(lane.words) == 1
    assert len(lane.packer.open) == 29
    lane.finish()
    assert split_records(lane.words[1]) == [DropRecord(1), FilterRecord(1), MissRecord(EIGHT_BYTES)]


def test_restart_and_full_miss_are_two_groups():
    lane = Lane(0, ENABLED)
    lane.access(load(EIGHT_BYTES))
    assert lane.groups == [lane.log[:1], lane.log[1:]]
    assert [type(entry.record) for entry in lane.log] == [RestartRecord, MissRecord]
    lane.finish()
    assert [split_records(word) for word in lane.words] == [[RestartRecord(0)], [MissRecord(EIGHT_BYTES)]]


def test_restart_and_seven_byte_miss_stay_one_group():
    lane = Lane(0, ENABLED)
    lane.access(load(SEVEN_BYTES))
    assert lane.groups == [lane.log]
    assert len(lane.packer.open) == 30
    assert lane.words == []


def test_restart_group_closes_word_then_miss_closes_it_again():
    lane = Lane(0, ENABLED)
    hits(lane, 7)
    lane.restart()
    lane.access(load(EIGHT_BYTES, pc=0x20))
    lane.finish()
    assert [used(word) for word in lane.words] == [20, 13, 19]
    assert split_records(lane.words[1]) == [RestartRecord(7)]


def test_restart_group_fits_and_miss_starts_next_word():
    lane = Lane(0, ENABLED)
    hits(lane, 2)
    lane.restart()
    lane.access(load(EIGHT_BYTES, pc=0x20))
    lane.finish()
    assert [used(word) for word in lane.words] == [28, 19]
    assert split_records(lane.words[0])[-1] == RestartRecord(2)


def test_timeout_closes_open_word_only():
    lane = Lane(0, ENABLED)
    hits(lane, 2)
    lane.timeout()
    lane.timeout()
    hits(lane, 1)
    lane.timeout()
    assert [len(split_records(word)) for word in lane.words] == [3, 1]


def test_sync_word():
    word = sync_word(0x0123_4567_89AB_CDEF)
    assert word_tag(word) == 8
    assert word & ((1 << 64) - 1) == 0x0123_4567_89AB_CDEF
    assert word >> 64 & ((1 << 60) - 1) == 0


def test_lane_word_bounds():
    with pytest.raises(AssertionError):
        lane_word(0, [])
    with pytest.raises(AssertionError):
        lane_word(0, [1] * 32)


@pytest.mark.parametrize("nibbles", [
    [0] * 31,
    [1, 0, 2] + [0] * 28,
    [1] * 25 + [6] + [0] * 5,
    [1] * 28 + [3, 1, 0],
])
def test_malformed_words(nibbles):
    with pytest.raises(DecodeError):
        split_records(lane_word(0, nibbles) if any(nibbles) else 0)
