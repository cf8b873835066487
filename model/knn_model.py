#!/usr/bin/env python3
"""Alfalfa-KNN reference model and directed case generator."""

import argparse
import math
import os
import random
import re
import sys


def package_sorter_depth(path):
    """The default sorter depth K of the shared RTL package, which a build can override with KNN_K."""
    with open(path) as handle:
        match = re.search(r"`define\s+KNN_K\s+(\d+)", handle.read())
    if not match:
        raise SystemExit("no default KNN_K in " + path)
    return int(match.group(1))


PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "knn_pkg.sv")
LANES = 32
K_MAX = package_sorter_depth(PACKAGE)
MODE_BALL = 0
MODE_KNN = 1
RADIUS_MAX = (1 << 34) - 1
PASS_LEN_MAX = 65536
CASE_MAGIC = 0xCA5E


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def coordinates(beat):
    return (signed16(beat), signed16(beat >> 16), signed16(beat >> 32))


def squared_distance(query_beat, cand_beat):
    return sum((c - q) ** 2 for q, c in zip(coordinates(query_beat), coordinates(cand_beat)))


def point_beat(x, y, z, upper=0):
    return (x & 0xFFFF) | ((y & 0xFFFF) << 16) | ((z & 0xFFFF) << 32) | ((upper & 0xFFFF) << 48)


class Config:
    def __init__(self, mode=MODE_KNN, k=K_MAX, radius_sq=RADIUS_MAX, pass_len=4096):
        self.mode = mode
        self.k = k
        self.radius_sq = radius_sq
        self.pass_len = pass_len

    @classmethod
    def from_writes(cls, mode, k, radius_sq, pass_len, k_max=K_MAX):
        """Apply the register clamping of K and PASS_LEN to written values."""
        k = k & 0x1F
        k = 1 if k == 0 else min(k, k_max)
        pass_len = pass_len & 0x1FFFF
        pass_len = 1 if pass_len == 0 else min(pass_len, PASS_LEN_MAX)
        return cls(mode & 1, k, radius_sq & RADIUS_MAX, pass_len)

    def saturated(self, k_max):
        """The set that a pass uses when this one is written, with k above K saturating at K."""
        return Config(self.mode, min(self.k, k_max), self.radius_sq, self.pass_len)


def lane_list(config, query_beat, cand_beats):
    """Candidate indices kept by one query, in list order."""
    if not (query_beat >> 48) & 1:
        return []
    if config.mode == MODE_BALL:
        kept = []
        for beat in cand_beats:
            if len(kept) == config.k:
                break
            if squared_distance(query_beat, beat) <= config.radius_sq:
                kept.append(beat >> 48)
        return kept
    ranked = sorted(range(len(cand_beats)), key=lambda n: (squared_distance(query_beat, cand_beats[n]), n))
    return [cand_beats[n] >> 48 for n in ranked[:config.k]]


class PassResult:
    def __init__(self, lists):
        self.lists = lists
        self.ends = []
        total = 0
        for entries in lists:
            total += len(entries)
            self.ends.append(total)
        self.total = total
        positions = [index for entries in lists for index in entries]
        self.list_beats = []
        for start in range(0, total, 8):
            self.list_beats.append(pack_slots(positions[start:start + 8]))
        self.record_beats = [pack_slots(self.ends[8 * r:8 * r + 8]) for r in range(4)]

    @property
    def beats(self):
        return self.list_beats + self.record_beats

    def pass_cycles(self, pass_len, latency):
        return 32 + pass_len + math.ceil(self.total / 8) + 4 + latency


def pack_slots(values):
    word = 0
    for slot, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * slot)
    return word


def run_pass(config, query_beats, cand_beats):
    assert len(query_beats) == LANES
    assert len(cand_beats) == config.pass_len
    return PassResult([lane_list(config, q, cand_beats) for q in query_beats])


# Fabric registers

STATUS_ABORTED = 1 << 3
STATUS_BUS_ERROR = 1 << 4
METAL_REV = 2


def legal_access(address, size):
    return size == 2 and address & 3 == 0 and address < 0x1C


class StatusBits:
    """The sticky STATUS bits of the hclk side, one transfer at a time."""

    def __init__(self, rev=METAL_REV):
        self.rev = rev
        self.aborted = False
        self.bus_error = False

    def hreset(self):
        self.aborted = False
        self.bus_error = False

    def abort(self):
        self.aborted = True

    def transfer(self, address, size, write, data=0):
        """One transfer; returns 'ERROR' or 'OKAY'. Releases before REV 1 have no BUS_ERROR."""
        if not legal_access(address, size):
            if self.rev >= 1:
                self.bus_error = True
            return "ERROR"
        if write and address == 0x14:
            if data & STATUS_ABORTED:
                self.aborted = False
            if data & STATUS_BUS_ERROR:
                self.bus_error = False
        return "OKAY"

    def sticky(self):
        return (STATUS_ABORTED if self.aborted else 0) | (STATUS_BUS_ERROR if self.bus_error else 0)

    def param(self, tiles=16, lanes=LANES, k_max=K_MAX):
        return (self.rev << 24) | (tiles << 16) | (lanes << 8) | k_max


# Case files

def header_word(config, beat_count):
    return ((CASE_MAGIC << 112) | (beat_count << 104) | (config.radius_sq << 64)
            | (config.pass_len << 32) | (config.k << 8) | config.mode)


def write_case(path, title, passes, k_max=K_MAX):
    lines = ["// generated by model/knn_model.py: " + title]
    lines.append("%032x" % len(passes))
    for config, queries, cands in passes:
        result = run_pass(config.saturated(k_max), queries, cands)
        saturation = " (K register saturates at %d)" % k_max if config.k > k_max else ""
        lines.append("// pass: mode %d k %d%s radius_sq 0x%x pass_len %d total %d"
                     % (config.mode, config.k, saturation, config.radius_sq, config.pass_len, result.total))
        lines.append("%032x" % header_word(config, len(result.beats)))
        lines += ["%032x" % q for q in queries]
        lines += ["%032x" % c for c in cands]
        lines += ["%032x" % b for b in result.beats]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def random_coordinate(rng, spread=32767, center=0):
    return max(-32768, min(32767, center + rng.randint(-spread, spread)))


def random_queries(rng, spread=32767, enable_rate=1.0, reserved=True):
    queries = []
    for _ in range(LANES):
        upper = 1 if rng.random() < enable_rate else 0
        if reserved:
            upper |= rng.getrandbits(15) << 1
        queries.append(point_beat(random_coordinate(rng, spread), random_coordinate(rng, spread),
                                  random_coordinate(rng, spread), upper))
    return queries


def random_cands(rng, count, spread=32767, index_base=0):
    return [point_beat(random_coordinate(rng, spread), random_coordinate(rng, spread),
                       random_coordinate(rng, spread), (index_base + n) & 0xFFFF) for n in range(count)]


def scene(rng, count, queries_from=None):
    """Clustered points, roughly like a lidar sweep of a few objects."""
    centers = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000), rng.randint(-2000, 2000))
               for _ in range(24)]
    cands = []
    for n in range(count):
        cx, cy, cz = rng.choice(centers)
        cands.append(point_beat(random_coordinate(rng, 1500, cx), random_coordinate(rng, 1500, cy),
                                random_coordinate(rng, 300, cz), n))
    queries = []
    for _ in range(LANES):
        source = rng.choice(cands)
        x, y, z = coordinates(source)
        queries.append(point_beat(x + rng.randint(-50, 50), y + rng.randint(-50, 50), z, 1))
    return queries, cands


def enabled(beat):
    return beat | (1 << 48)


def case_spec_examples():
    passes = []
    origin = point_beat(0, 0, 0, 1)
    cands = [point_beat(2, 0, 0, 10), point_beat(1, 0, 0, 11), point_beat(0, 2, 0, 12), point_beat(0, 0, 1, 13)]
    passes.append((Config(MODE_KNN, 3, 0, 4), [origin] * LANES, cands))
    passes.append((Config(MODE_BALL, 3, 4, 4), [origin] * LANES, cands))

    # record example: counts 2, 0, 1, 2 and 0 for the rest
    far = point_beat(30000, 30000, 30000, 1)
    queries = [origin, point_beat(-30000, -30000, -30000, 1), point_beat(100, 0, 0, 1), point_beat(0, 100, 0, 1)]
    queries += [point_beat(-30000, 30000, -30000, 1)] * 28
    cands = [point_beat(0, 0, 1, 1), point_beat(100, 1, 0, 2), point_beat(1, 0, 0, 3), point_beat(0, 101, 0, 4),
             point_beat(0, 99, 0, 5), far]
    passes.append((Config(MODE_BALL, 2, 4, 6), queries, cands))
    return passes


def case_knn(rng, k_max):
    passes = []

    # ties and duplicate distances and indices
    origin = point_beat(0, 0, 0, 1)
    ring = []
    for n in range(40):
        x, y = [(3, 4), (4, 3), (-5, 0), (0, 5), (0, -5), (5, 0)][n % 6]
        ring.append(point_beat(x, y, 0, (n * 7) & 0xF))
    queries = [origin] * 16 + [point_beat(1, 1, 0, 1)] * 16
    passes.append((Config(MODE_KNN, k_max, 0, len(ring)), queries, ring))

    # k of 1, with every distance equal
    same = [point_beat(9, 9, 9, 0xFFFF - n) for n in range(24)]
    passes.append((Config(MODE_KNN, 1, RADIUS_MAX, len(same)), [origin] * LANES, same))

    # fewer candidates than k
    queries = random_queries(rng, 1000)
    passes.append((Config(MODE_KNN, k_max, RADIUS_MAX, 5), queries, random_cands(rng, 5, 1000)))

    # small radius in the registers is not used
    queries = random_queries(rng, 3000)
    passes.append((Config(MODE_KNN, 7, 1, 200), queries, random_cands(rng, 200, 3000)))

    # disabled queries
    queries = random_queries(rng, 2000, enable_rate=0.5)
    queries[0] &= ~(1 << 48)
    queries[31] &= ~(1 << 48)
    passes.append((Config(MODE_KNN, 11, RADIUS_MAX, 150), queries, random_cands(rng, 150, 2000)))

    # coordinate extremes
    corners = [point_beat(x, y, z, n) for n, (x, y, z) in enumerate(
        [(-32768, -32768, -32768), (32767, 32767, 32767), (-32768, 32767, -32768), (32767, -32768, 0),
         (0, 0, 0), (-1, -1, -1), (32767, 32767, -32768), (-32768, -32768, 32767)])]
    queries = [enabled(corners[n % 8] & 0xFFFFFFFFFFFF) for n in range(LANES)]
    passes.append((Config(MODE_KNN, 3, RADIUS_MAX, len(corners)), queries, corners))

    # uneven spreads, so the kept distances differ across lanes
    queries = random_queries(rng, 32767)
    passes.append((Config(MODE_KNN, 13, 12345, 300), queries, random_cands(rng, 300, 32767)))
    return passes


def case_ball(rng, k_max):
    passes = []

    # uneven lane counts and a total that is not a multiple of 8
    queries, cands = scene(rng, 400)
    for n in range(LANES):
        if n % 5 == 4:
            queries[n] = point_beat(-32768, -32768, 32767, 1)
    passes.append((Config(MODE_BALL, k_max, 1200 ** 2, len(cands)), queries, cands))
    result = run_pass(*passes[-1])
    if result.total % 8 == 0:
        cands = cands[:-1]
        passes[-1] = (Config(MODE_BALL, k_max, 1200 ** 2, len(cands)), queries, cands)

    # radius 0 keeps exact hits only
    queries = random_queries(rng, 40)
    cands = random_cands(rng, 120, 40)
    for n in range(0, 120, 9):
        cands[n] = (queries[n % LANES] & 0xFFFFFFFFFFFF) | (cands[n] & (0xFFFF << 48))
    passes.append((Config(MODE_BALL, 5, 0, len(cands)), queries, cands))

    # radius all ones keeps the first k
    queries = random_queries(rng, 32767)
    cands = random_cands(rng, 64, 32767)
    cands[3] = point_beat(32767, 32767, 32767, 3)
    queries[0] = point_beat(-32768, -32768, -32768, 1)
    passes.append((Config(MODE_BALL, k_max, RADIUS_MAX, len(cands)), queries, cands))

    # the largest distance against a radius one below it
    queries = [point_beat(-32768, -32768, -32768, 1)] * LANES
    cands = [point_beat(32767, 32767, 32767, 1), point_beat(32767, 32767, 32766, 2)]
    passes.append((Config(MODE_BALL, 2, 3 * 65535 ** 2 - 1, 2), queries, cands))

    # no hits at all
    queries = [point_beat(-30000, -30000, -30000, 1)] * LANES
    cands = random_cands(rng, 50, 2000)
    passes.append((Config(MODE_BALL, k_max, 1000, len(cands)), queries, cands))

    # one candidate
    queries = random_queries(rng, 10)
    passes.append((Config(MODE_BALL, 1, 100, 1), queries, [point_beat(0, 0, 0, 0xBEEF)]))

    # k of 1 and of K, with disabled queries
    queries = random_queries(rng, 500, enable_rate=0.6)
    cands = random_cands(rng, 250, 500)
    passes.append((Config(MODE_BALL, 1, 300 ** 2, len(cands)), queries, cands))
    passes.append((Config(MODE_BALL, k_max, 300 ** 2, len(cands)), queries, cands))

    # distances around the 32-bit boundary of the radius
    queries = [point_beat(0, 0, 0, 1)] * LANES
    cands = [point_beat(-32768, -32768, 0, 1), point_beat(32767, 32767, 0, 2), point_beat(-32768, 0, 0, 3),
             point_beat(-32768, 32767, 1, 4), point_beat(100, 100, 100, 5)]
    passes.append((Config(MODE_BALL, 4, 1 << 31, len(cands)), queries, cands))
    passes.append((Config(MODE_BALL, 4, (1 << 31) - 1, len(cands)), queries, cands))
    return passes


def case_k_above(rng, k_max):
    """Passes that write each k from K + 1 to 31, which the K register saturates at K.

    Odd values run in ball-query mode with every candidate in the radius and even ones in kNN mode, so
    either way a lane would list more than K of the 40 candidates if the register kept the written k.
    """
    passes = []
    for k in range(k_max + 1, 32):
        mode = MODE_BALL if k % 2 else MODE_KNN
        queries = random_queries(rng, 4000)
        passes.append((Config(mode, k, RADIUS_MAX, 40), queries, random_cands(rng, 40, 4000)))
    return passes


def case_workload(rng, count, k_max, pass_len=4096):
    passes = []
    for _ in range(count):
        queries, cands = scene(rng, pass_len)
        passes.append((Config(MODE_KNN, k_max, RADIUS_MAX, pass_len), queries, cands))
    return passes


def generate(out_dir, seed, k_max=K_MAX, k_above=False, pass_len=4096):
    rng = random.Random(seed)
    os.makedirs(out_dir, exist_ok=True)
    write_case(os.path.join(out_dir, "spec_examples.hex"), "examples of the interface specification",
               case_spec_examples(), k_max)
    knn = case_knn(rng, k_max)
    if k_above:
        knn += case_k_above(random.Random(seed + 1000), k_max)
    write_case(os.path.join(out_dir, "knn.hex"), "kNN passes at K = %d, seed %d" % (k_max, seed), knn, k_max)
    write_case(os.path.join(out_dir, "ball.hex"), "ball-query passes at K = %d, seed %d" % (k_max, seed),
               case_ball(rng, k_max), k_max)
    workload_title = "sustained kNN workload at k = K = %d, seed %d" % (k_max, seed)
    if pass_len != 4096:
        workload_title += ", short pass of %d candidates" % pass_len
    write_case(os.path.join(out_dir, "workload.hex"), workload_title, case_workload(rng, 2, k_max, pass_len), k_max)


def self_test():
    origin = point_beat(0, 0, 0, 1)
    cands = [point_beat(2, 0, 0, 10), point_beat(1, 0, 0, 11), point_beat(0, 2, 0, 12), point_beat(0, 0, 1, 13)]
    assert lane_list(Config(MODE_KNN, 3, 0, 4), origin, cands) == [11, 13, 10]
    assert lane_list(Config(MODE_BALL, 3, 4, 4), origin, cands) == [10, 11, 12]
    far = point_beat(-32768, -32768, -32768, 1)
    assert squared_distance(far, point_beat(32767, 32767, 32767)) == 12884508675
    assert lane_list(Config(MODE_KNN, 3, 0, 4), origin & ~(1 << 48), cands) == []
    lists = [[1, 2], [], [3], [4, 5]] + [[] for _ in range(28)]
    result = PassResult(lists)
    assert result.list_beats == [pack_slots([1, 2, 3, 4, 5])]
    assert result.record_beats[0] == pack_slots([2, 2, 3, 5, 5, 5, 5, 5])
    assert result.record_beats[3] == pack_slots([5] * 8)
    assert result.pass_cycles(4096, 40) == 32 + 4096 + 1 + 4 + 40
    assert Config.from_writes(1, 0, 0, 0).k == 1
    assert Config.from_writes(1, 31, 0, 0x1FFFF).pass_len == PASS_LEN_MAX
    status = StatusBits()
    assert status.transfer(0x14, 1, False) == "ERROR" and status.sticky() == STATUS_BUS_ERROR
    assert status.transfer(0x14, 2, True, STATUS_ABORTED) == "OKAY" and status.sticky() == STATUS_BUS_ERROR
    assert status.transfer(0x01C, 2, True) == "ERROR" and status.transfer(0x14, 2, True, 0x10) == "OKAY"
    assert status.sticky() == 0 and status.param() >> 24 == 2
    status.transfer(0x002, 2, False)
    status.hreset()
    assert status.sticky() == 0
    released = StatusBits(rev=0)
    assert released.transfer(0x14, 0, False) == "ERROR" and released.sticky() == 0
    print("model self-test passed")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate", help="write the directed cases")
    gen.add_argument("--out", default="tests/cases")
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--k", type=int, default=K_MAX, help="sorter depth K of the build (default %d)" % K_MAX)
    gen.add_argument("--k-above", action="store_true",
                     help="add passes that write each k from K + 1 to 31")
    gen.add_argument("--pass-len", type=int, default=4096,
                     help="candidates in each workload pass; only a bad case shortens it")
    sub.add_parser("test", help="check the model against the specification's examples")
    one = sub.add_parser("pass", help="print the beats of one pass from a case file")
    one.add_argument("case")
    one.add_argument("--latency", type=int, default=None)
    one.add_argument("--k", type=int, default=K_MAX, help="sorter depth K of the build (default %d)" % K_MAX)
    args = parser.parse_args(argv)
    if args.command == "generate":
        if not 1 <= args.k <= 31:
            parser.error("K must lie within 1 to 31")
        generate(args.out, args.seed, args.k, args.k_above, args.pass_len)
    elif args.command == "test":
        self_test()
    else:
        show_case(args.case, args.latency, args.k)


def read_case(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    count = words[0]
    position = 1
    passes = []
    for _ in range(count):
        header = words[position]
        assert header >> 112 == CASE_MAGIC
        config = Config(header & 1, (header >> 8) & 0x1F, (header >> 64) & RADIUS_MAX, (header >> 32) & 0x1FFFF)
        beat_count = (header >> 104) & 0xFF
        position += 1
        queries = words[position:position + LANES]
        position += LANES
        cands = words[position:position + config.pass_len]
        position += config.pass_len
        beats = words[position:position + beat_count]
        position += beat_count
        passes.append((config, queries, cands, beats))
    return passes


def show_case(path, latency, k_max=K_MAX):
    for number, (config, queries, cands, beats) in enumerate(read_case(path)):
        result = run_pass(config.saturated(k_max), queries, cands)
        status = "ok" if result.beats == beats else "MISMATCH"
        line = "pass %d: total %d beats %d %s" % (number, result.total, len(beats), status)
        if latency is not None:
            line += " pass_cycles %d" % result.pass_cycles(config.pass_len, latency)
        print(line)


if __name__ == "__main__":
    main(sys.argv[1:])
