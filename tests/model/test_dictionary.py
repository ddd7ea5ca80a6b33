from dte_model import (
    Access, HitRecord, Lane, LaneConfig, MissRecord, RestartRecord, set_index,
)

ENABLED = LaneConfig(enable=True)


def load(pc, data, size=3, addr=0x1000):
    return Access(type=0, size=size, pc=pc, addr=addr, data=data)


def run(*accesses):
    lane = Lane(0, ENABLED)
    for access in accesses:
        lane.access(access)
    return lane


def test_index_hash():
    assert set_index(0x000, 0) == 0x00
    assert set_index(0x07F, 0) == 0x7F
    assert set_index(0x080, 0) == 0x01
    assert set_index(0xF80, 0) == 0x1F
    assert set_index(0x000, 3) == 0x60
    assert set_index(0x060, 0) == set_index(0x000, 3)
    assert set_index(0x1234, 1) == set_index(0x234, 1)


def test_first_update_of_set():
    lane = run(load(0x10, 0x55))
    assert lane.records == [RestartRecord(0), MissRecord(0x55)]

    index = set_index(0x10, 3)
    assert lane.table.valid[index]
    assert lane.table.read(index) == (0, 0x55)
    assert lane.table.mru[index] == 1


def test_first_update_zero_is_forwarded_to_next_access():
    lane = run(load(0x10, 0x55), load(0x10, 0), load(0x10, 0x55))
    assert lane.records[1:] == [MissRecord(0x55), HitRecord(0), HitRecord(1)]


def test_zero_on_unwritten_set_hits_way0_and_writes_nothing():
    lane = run(load(0x10, 0))
    index = set_index(0x10, 3)
    assert lane.records == [RestartRecord(0), HitRecord(0)]
    assert not lane.table.valid[index]
    assert lane.hits == 1


def test_mru_and_victim():
    v1, v2, v3, v4 = 0x1111, 0x2200, 0x3300_0000, 0x44
    lane = run(load(5, v1), load(5, v2), load(5, v3), load(5, v2), load(5, v4), load(5, v3), load(5, v2))
    assert lane.records[1:] == [
        MissRecord(v1),       # first update: v1 in way 1, zero in way 0
        MissRecord(v2),       # victim way 0 against zero
        MissRecord(v3 ^ v2),  # victim way 1, evicts v1
        HitRecord(0),         # v2 in way 0 becomes mru
        MissRecord(v4 ^ v2),  # victim way 1, evicts v3
        MissRecord(v3 ^ v2),  # v4 is mru, so v3 evicts v2 from way 0
        MissRecord(v2 ^ v3),  # v3 is mru, so v2 evicts v4 from way 1
    ]
    assert lane.table.read(set_index(5, 3)) == (v3, v2)
    assert lane.table.mru[set_index(5, 3)] == 1


def test_hit_in_way1_moves_mru():
    lane = run(load(7, 0xA), load(7, 0xB), load(7, 0xA), load(7, 0xC), load(7, 0xA))
    # way1 = A, then way0 = B; hit A in way 1 makes way 0 the victim of C
    assert lane.records[1:] == [
        MissRecord(0xA), MissRecord(0xB), HitRecord(1), MissRecord(0xC ^ 0xB), HitRecord(1),
    ]


def test_hit_miss_on_equal_ways_prefers_way0():
    lane = run(load(9, 0x77), load(9, 0x88), load(9, 0x99), load(9, 0x88))
    assert lane.records[-1] == HitRecord(0)


def test_sets_are_independent():
    lane = run(load(1, 0xAB), load(2, 0xAB), load(1, 0xAB), load(2, 0xCD))
    assert lane.records[1:] == [MissRecord(0xAB), MissRecord(0xAB), HitRecord(1), MissRecord(0xCD)]


def test_size_is_part_of_index():
    lane = run(load(1, 0xAB, size=0), load(1, 0xAB, size=1))
    assert lane.records[1:] == [MissRecord(0xAB), MissRecord(0xAB)]


def test_restart_clears_table():
    lane = Lane(0, ENABLED)
    lane.access(load(3, 0x99))
    lane.access(load(3, 0x99))
    lane.restart()
    lane.access(load(3, 0x99))
    assert lane.records == [
        RestartRecord(0), MissRecord(0x99), HitRecord(1), RestartRecord(2), MissRecord(0x99),
    ]


def test_counters():
    lane = run(load(1, 5), load(1, 5), load(1, 6), load(1, 5))
    assert (lane.traced, lane.hits, lane.drops) == (4, 2, 0)
