from dte_model import (
    SYNC_TAG, Access, Cluster, HitRecord, MissRecord, RestartRecord, split_records, word_tag,
)


def load(value, pc=0x10):
    return Access(type=0, size=3, pc=pc, addr=0, data=value)


def fill_words(lane, count):
    for _ in range(count):
        lane.access(load(0))
        lane.timeout()


def test_enable_rise_inserts_sync_and_lanes_restart_once():
    cluster = Cluster()
    cluster.timestamp = 0x1234
    cluster.configure(0x0301)
    assert [word_tag(word) for word in cluster.trace] == [SYNC_TAG]
    assert cluster.trace[0] & 0xFFFF == 0x1234
    for lane in cluster.lanes[:2]:
        lane.access(load(1))
        lane.finish()
        assert lane.records == [RestartRecord(0), MissRecord(1)]
    assert all(not lane.config.enable for lane in cluster.lanes[2:])

    cluster.configure(0x0301)
    assert len(cluster.trace) == 1


def test_core_enable_alone_restarts_without_sync():
    cluster = Cluster()
    cluster.configure(0x0101)
    cluster.configure(0x0301)
    assert len(cluster.trace) == 1
    assert cluster.lanes[1].restart_pending


def test_round_robin_order():
    cluster = Cluster()
    cluster.configure(0xFF01)
    for core in (0, 2, 5):
        fill_words(cluster.lanes[core], 2)
    cluster.drain(4)
    assert [word_tag(word) for word in cluster.trace] == [SYNC_TAG, 0, 2, 5, 0]
    fill_words(cluster.lanes[1], 1)
    cluster.drain()
    assert [word_tag(word) for word in cluster.trace[5:]] == [1, 2, 5]


def test_sync_interval_counts_lane_words():
    cluster = Cluster(sync_interval=3)
    cluster.configure(0x0101)
    lane = cluster.lanes[0]
    fill_words(lane, 7)
    cluster.drain()
    assert [word_tag(word) for word in cluster.trace] == [8, 0, 0, 0, 8, 0, 0, 0, 8, 0]


def test_records_before_restart_follow_sync():
    cluster = Cluster(sync_interval=1)
    cluster.configure(0x0101)
    lane = cluster.lanes[0]
    lane.access(load(5))
    lane.timeout()
    lane.access(load(5))
    cluster.drain()
    lane.access(load(5))
    lane.finish()
    cluster.drain()

    tags = [word_tag(word) for word in cluster.trace]
    assert tags == [8, 0, 8, 0, 8]
    assert split_records(cluster.trace[3]) == [HitRecord(1), RestartRecord(2), MissRecord(5)]


def test_sync_interval_stops_while_disabled():
    cluster = Cluster(sync_interval=1)
    cluster.configure(0x0101)
    fill_words(cluster.lanes[0], 1)
    cluster.configure(0x0100)
    cluster.drain()
    assert [word_tag(word) for word in cluster.trace] == [8, 0]
