import pytest

from dte_model import (
    Access, DecodeError, DropRecord, FilterRecord, HitRecord, Lane, LaneConfig,
    MissRecord, RestartRecord, parse_record, record_length,
)

ENABLED = LaneConfig(enable=True)
DATA = 0x8877_6655_4433_2211


@pytest.mark.parametrize("size", [0, 1, 2, 3])
def test_miss_mask_and_bytes_for_each_size(size):
    lane = Lane(0, ENABLED)
    lane.access(Access(type=1, size=size, pc=0x40, addr=0, data=DATA))
    miss = lane.records[1]
    width = 1 << size
    value = DATA & ((1 << (8 * width)) - 1)
    assert miss == MissRecord(value)
    assert miss.mask == (1 << width) - 1

    payload = []
    for byte in range(width):
        payload += [(0x11 * (byte + 1)) & 0xF, (0x11 * (byte + 1)) >> 4]
    assert miss.nibbles() == (3, miss.mask & 0xF, miss.mask >> 4, *payload)
    assert len(miss.nibbles()) == 3 + 2 * width


@pytest.mark.parametrize("size", [0, 1, 2, 3])
def test_bits_above_size_are_ignored(size):
    lane = Lane(0, ENABLED)
    lane.access(Access(type=0, size=size, pc=0x40, addr=0, data=DATA))
    lane.access(Access(type=0, size=size, pc=0x40, addr=0, data=DATA | (0xFF << 56 if size < 3 else 0)))
    assert lane.records[2] == HitRecord(1)


def test_zero_bytes_are_compacted():
    miss = MissRecord(0x00AB_0000_00CD_0000)
    assert miss.mask == 0b0100_0100
    assert miss.nibbles() == (3, 0x4, 0x4, 0xD, 0xC, 0xB, 0xA)


def test_all_bytes():
    miss = MissRecord(0xFF01_0203_0405_0607)
    assert miss.mask == 0xFF
    assert len(miss.nibbles()) == 19
    assert miss.nibbles()[:5] == (3, 0xF, 0xF, 0x7, 0x0)


def test_narrow_access_against_wide_way0():
    # pc 0x060 byte and pc 0x000 doubleword share set 0x60
    lane = Lane(0, ENABLED)
    lane.access(Access(type=0, size=3, pc=0x000, addr=0, data=0x1111))
    lane.access(Access(type=0, size=3, pc=0x000, addr=0, data=0xAA00_0000_0000_3300))
    lane.access(Access(type=0, size=0, pc=0x060, addr=0, data=0x33))
    lane.access(Access(type=0, size=0, pc=0x060, addr=0, data=0x34))
    assert lane.records[3] == MissRecord(0xAA00_0000_0000_3300 ^ 0x33)
    assert lane.records[3].mask == 0b1000_0011
    # the byte's own miss replaced way 1 (0x1111) and way 0 still holds the doubleword
    assert lane.records[4] == MissRecord(0xAA00_0000_0000_3300 ^ 0x34)


def test_count_and_restart_encoding():
    assert DropRecord(0x1234).nibbles() == (4, 4, 3, 2, 1)
    assert FilterRecord(0xFFFF).nibbles() == (5, 0xF, 0xF, 0xF, 0xF)
    assert RestartRecord(0xABC_DEF0_1234).nibbles() == (6, 4, 3, 2, 1, 0, 0xF, 0xE, 0xD, 0xC, 0xB, 0xA, 0)
    assert HitRecord(0).nibbles() == (1,)
    assert HitRecord(1).nibbles() == (2,)


@pytest.mark.parametrize("record", [
    HitRecord(0), HitRecord(1), MissRecord(0x5A), MissRecord(0x0100_0000_0000_0001),
    DropRecord(1), FilterRecord(65535), RestartRecord(0), RestartRecord((1 << 48) - 1),
])
def test_parse_round_trip(record):
    nibbles = record.nibbles()
    assert record_length(nibbles[0], nibbles[1:3]) == len(nibbles)
    assert parse_record(list(nibbles)) == record


@pytest.mark.parametrize("nibbles", [
    [3, 0, 0], [4, 0, 0, 0, 0], [5, 0, 0, 0, 0], [3, 1, 0, 0, 0], [7], [0xF],
])
def test_malformed_records(nibbles):
    with pytest.raises(DecodeError):
        record_length(nibbles[0], nibbles[1:3])
        parse_record(nibbles)
