import random
from dataclasses import replace

from dte_model import (
    LANES, SKID_DEPTH, Access, Cluster, HitRecord, MissRecord, RestartRecord, split_records, word_tag,
)


def generate(seed, cycles, sync_interval=64, reconfigure=True):
    """Random traffic on all lanes; returns the cluster and each core's (pc, size) and accesses by number."""
    rng = random.Random(seed)
    cluster = Cluster(sync_interval=sync_interval)
    instructions = [[] for _ in range(LANES)]
    accesses = [[] for _ in range(LANES)]
    pcs = [rng.randrange(1 << 12) for _ in range(10)]
    values = [0, 0xFF, 0x1234, 0xDEAD_BEEF, 0x8000_0000_0000_0001]
    for _ in range(12):
        values.append(sum(rng.randrange(1, 256) << (8 * byte) for byte in rng.sample(range(8), rng.randrange(1, 9))))
    stalled = [False] * LANES
    waiting = [0] * LANES
    cluster.configure(0xFF01)

    for _ in range(cycles):
        cluster.timestamp += 1
        if reconfigure and rng.random() < 0.004:
            control = rng.choice([0xFF01, 0xFF01, 0x5501, 0xFF00, 0x0F01])
            filter_bits = rng.choice([0x30, 0x30, 0x10, 0x20, 0x31, 0x33])
            ranges = ((0x1000, 0x17FF), (0x3000, 0x3FFF))
            cluster.configure(control, filter_bits, ranges)

        for core, lane in enumerate(cluster.lanes):
            if rng.random() < (0.1 if stalled[core] else 0.02):
                stalled[core] = not stalled[core]
                waiting[core] = 0
            if rng.random() < 0.75:
                access = Access(
                    type=rng.randrange(2),
                    size=rng.randrange(4),
                    pc=rng.choice(pcs),
                    addr=rng.randrange(0x4000),
                    data=rng.choice(values) ^ (rng.getrandbits(64) if rng.random() < 0.05 else 0),
                )

                # a stalled lane's skid takes SKID_DEPTH traced accesses and drops the
                # rest, and it empties when the stall ends
                traced = lane.config.enable and lane.config.passes(access)
                dropped = stalled[core] and traced and waiting[core] == SKID_DEPTH
                # a filtered access is an idle issue slot only with the skid empty and
                # the dictionary able to issue, so never while the lane is stalled
                access = replace(access, dropped=dropped, skid_empty=not stalled[core] and waiting[core] == 0)
                if stalled[core] and traced and not dropped:
                    waiting[core] += 1
                instructions[core].append((access.pc, access.size))
                accesses[core].append(access)
                lane.access(access)
            elif not stalled[core]:
                lane.flush()
            if rng.random() < 0.01:
                lane.timeout()

        cluster.drain(rng.choice([0, 1, 1, 2]))

    for lane in cluster.lanes:
        lane.finish()
    cluster.drain()
    return cluster, instructions, accesses


def expected_after(cluster, start):
    """Values a decoder must return when it begins at trace word start."""
    done = [0] * LANES
    for word in cluster.trace[:start]:
        tag = word_tag(word)
        if tag < LANES:
            done[tag] += len(split_records(word))

    first = [None] * LANES
    position = list(done)
    for word in cluster.trace[start:]:
        tag = word_tag(word)
        if tag >= LANES:
            continue
        for record in split_records(word):
            if first[tag] is None and isinstance(record, RestartRecord):
                first[tag] = position[tag]
            position[tag] += 1

    expected = []
    for core, lane in enumerate(cluster.lanes):
        if first[core] is None:
            continue
        for entry in lane.log[first[core]:]:
            if isinstance(entry.record, (HitRecord, MissRecord)):
                expected.append((core, entry.number))
    return expected, [first[core] is not None and first[core] > done[core] for core in range(LANES)]
