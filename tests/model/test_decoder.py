import pytest

from dte_model import (
    NUMBER_MODULUS, SYNC_TAG, Access, DecodeError, Decoder, HitRecord, Lane, LaneConfig,
    MissRecord, RestartRecord, lane_word, sequence_lookup, sync_word, word_tag,
)
from traffic import expected_after, generate

ENABLED = LaneConfig(enable=True)


@pytest.fixture(scope="module")
def traffic():
    return generate(seed=3, cycles=2500, sync_interval=40)


def decoded_pairs(decoder):
    return [(item.core, item.number) for item in decoder.values]


def test_start_at_later_sync(traffic):
    cluster, instructions, _ = traffic
    syncs = [position for position, word in enumerate(cluster.trace) if word_tag(word) == SYNC_TAG]
    assert len(syncs) > 10
    skipped_records = 0
    for start in syncs[len(syncs) // 3::len(syncs) // 6]:
        begin = start - 3
        if any(word_tag(word) == SYNC_TAG for word in cluster.trace[begin:start]):
            begin = start
        decoder = Decoder(sequence_lookup(instructions), start="sync")
        decoder.decode(cluster.trace[begin:])
        expected, skipped = expected_after(cluster, start)
        assert sorted(decoded_pairs(decoder)) == sorted(expected)
        assert decoder.timestamps[0] == cluster.trace[start] & ((1 << 64) - 1)
        skipped_records += sum(skipped)
    # records of a lane must have preceded its restart after the sync word
    assert skipped_records > 0


def test_start_at_any_word(traffic):
    cluster, instructions, _ = traffic
    values = {(core, number): value for core, lane in enumerate(cluster.lanes) for number, value in lane.values}
    for start in range(1, len(cluster.trace), len(cluster.trace) // 7):
        decoder = Decoder(sequence_lookup(instructions))
        decoder.decode(cluster.trace[start:])
        expected, _ = expected_after(cluster, start)
        assert sorted(decoded_pairs(decoder)) == sorted(expected)
        for item in decoder.values:
            assert item.value == values[item.core, item.number]


def test_resync_at_every_sync(traffic):
    cluster, instructions, _ = traffic
    values = {(core, number): value for core, lane in enumerate(cluster.lanes) for number, value in lane.values}
    full = Decoder(sequence_lookup(instructions))
    full.decode(cluster.trace)
    resync = Decoder(sequence_lookup(instructions), resync_at_sync=True)
    resync.decode(cluster.trace)
    assert 0 < len(resync.values) < len(full.values)
    for item in resync.values:
        assert item.value == values[item.core, item.number]


def test_decoder_ignores_lane_until_restart():
    lane = Lane(2, ENABLED)
    accesses = [Access(0, 3, 0x20, 0, value) for value in (0x11, 0x11, 0x22, 0x11)]
    lane.access(accesses[0])
    lane.timeout()
    for access in accesses[1:]:
        lane.access(access)
    lane.finish()
    instructions = {2: [(access.pc, access.size) for access in accesses]}

    late = Decoder(sequence_lookup(instructions))
    late.decode(lane.words[1:])
    assert late.values == []

    full = Decoder(sequence_lookup(instructions))
    full.decode(lane.words)
    assert [(item.number, item.value, item.way) for item in full.values] == [
        (0, 0x11, None), (1, 0x11, 1), (2, 0x22, None), (3, 0x11, 1),
    ]


def test_access_number_wraps():
    first = NUMBER_MODULUS - 2
    lane = Lane(0, ENABLED, first_number=first)
    numbers = [lane.access(Access(0, 2, 0x33, 0, value)) for value in (1, 2, 1, 2)]
    assert numbers == [first, first + 1, 0, 1]
    lane.finish()
    pcs = {number: (0x33, 2) for number in numbers}
    decoder = Decoder(lambda core, number: pcs[number])
    decoder.decode(lane.words)
    assert [(item.number, item.value) for item in decoder.values] == lane.values


def test_core_reset_in_trace():
    lane = Lane(1, ENABLED)
    before = [Access(0, 3, 0x44, 0, value) for value in (5, 6, 5)]
    after = [Access(0, 3, 0x44, 0, value) for value in (5, 5)]
    for access in before:
        lane.access(access)
    lane.timeout()
    lane.access(Access(0, 3, 0x44, 0, 7))
    lane.reset()
    for access in after:
        lane.access(access)
    lane.finish()

    epochs = [[(access.pc, access.size) for access in before], [(access.pc, access.size) for access in after]]
    epoch = [0]

    def lookup(core, number):
        return epochs[epoch[0]][number]

    decoder = Decoder(lookup)
    decoder.feed(lane.words[0])
    epoch[0] = 1
    decoder.feed(lane.words[1])
    assert [(item.number, item.value) for item in decoder.values] == [(0, 5), (1, 6), (2, 5), (0, 5), (1, 5)]
    assert decoder.lanes[1].restarts == [0, 0]


def test_errors():
    decoder = Decoder(lambda core, number: (0, 3))
    with pytest.raises(DecodeError):
        decoder.feed(9 << 124 | 1)
    with pytest.raises(DecodeError):
        decoder.feed(sync_word(5) | 1 << 64)
    with pytest.raises(DecodeError):
        decoder.feed(lane_word(0, [7]))

    # a hit in way 1 of an unwritten set cannot happen, since way 0 matches first
    with pytest.raises(DecodeError):
        decoder.feed(lane_word(0, list(RestartRecord(0).nibbles()) + [2]))

    # a byte access whose decoded value is wider than a byte
    byte_decoder = Decoder(lambda core, number: (0, 0))
    with pytest.raises(DecodeError):
        byte_decoder.feed(lane_word(0, list(RestartRecord(0).nibbles() + MissRecord(0x1FF).nibbles())))


def test_unsynchronized_words_are_still_checked():
    decoder = Decoder(lambda core, number: (0, 3), start="sync")
    decoder.feed(lane_word(3, list(HitRecord(0).nibbles())))
    with pytest.raises(DecodeError):
        decoder.feed(lane_word(3, [1, 0, 1]))
    assert decoder.values == []
