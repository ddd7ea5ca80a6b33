import pytest

from dte_model import (
    NIBBLES_PER_WORD, Access, DecodeError, HitRecord, Lane, LaneConfig, MissRecord,
    RestartRecord, lane_word, split_records, sync_word, word_nibbles, word_tag,
)

ENABLED = LaneConfig(enable=True)


def load(data, pc=0x10):
    return Access(type=0, size=3, pc=pc, addr=0, data=data)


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


def test_full_word_stays_open_until_next_record():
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
