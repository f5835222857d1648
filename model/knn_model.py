#!/usr/bin/env python3
import argparse
import random
import sys

MAX_POINTS = 1024
MAX_K = 32
MAX_DIMS = 64
QUERIES = 8
QUERY_BEATS = 16

CONFIG = 1
LOAD = 2
QUERY = 3

RESET_COUNT = 1024
RESET_K = 32
RESET_DIMS = 64


class UnknownPoint(Exception):
    pass


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def to_int8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def result_beats(k):
    return QUERIES * ((k + 7) // 8)


# PACKET BUILDERS

def config_packet(count, k, dims, noise=0):
    header = CONFIG | (count & 0x7FF) << 16 | (k & 0x3F) << 32 | (dims & 0x7F) << 40
    mask = 0xF | 0x7FF << 16 | 0x3F << 32 | 0x7F << 40
    return [header | (noise & ~mask & ((1 << 256) - 1))]


def load_header(first, count, noise=0):
    header = LOAD | (first & 0x7FF) << 16 | (count & 0x7FF) << 32
    mask = 0xF | 0x7FF << 16 | 0x7FF << 32
    return header | (noise & ~mask & ((1 << 256) - 1))


def point_beats(point):
    beats = []
    for half in range(2):
        word = 0
        for m in range(32):
            word |= (point[32 * half + m] & 0xFF) << (8 * m)
        beats.append(word)
    return beats


def load_packet(first, points, noise=0):
    beats = [load_header(first, len(points), noise)]
    for point in points:
        beats += point_beats(point)
    return beats


def query_packet(queries, noise=0):
    header = QUERY | (noise & ~0xF & ((1 << 256) - 1))
    beats = [header]
    for b in range(QUERY_BEATS):
        word = 0
        for j in range(4):
            for q in range(QUERIES):
                word |= (queries[q][4 * b + j] & 0xFF) << (64 * j + 8 * q)
        beats.append(word)
    return beats


def framed(packet):
    return [(beat, index == len(packet) - 1) for index, beat in enumerate(packet)]


# REFERENCE MODEL

class KnnModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.count = RESET_COUNT
        self.k = RESET_K
        self.dims = RESET_DIMS
        self.loaded = False
        self.points = [[None] * MAX_DIMS for _ in range(MAX_POINTS)]
        self.pending = []

    def beat(self, data, last):
        self.pending.append(data)
        if not last:
            return None
        packet = self.pending
        self.pending = []
        return self.packet(packet)

    def run(self, beats):
        results = []
        for data, last in beats:
            result = self.beat(data, last)
            if result is not None:
                results.append(result)
        return results

    def packet(self, packet):
        kind = field(packet[0], 0, 4)
        if kind == CONFIG:
            self.config(packet)
        elif kind == LOAD:
            self.load(packet)
        elif kind == QUERY and len(packet) == 1 + QUERY_BEATS:
            return self.query(packet[1:])
        return None

    def config(self, packet):
        if len(packet) != 1:
            return
        count = field(packet[0], 16, 11)
        k = field(packet[0], 32, 6)
        dims = field(packet[0], 40, 7)
        if not 1 <= count <= MAX_POINTS:
            return
        if not 1 <= k <= min(count, MAX_K):
            return
        if not 1 <= dims <= MAX_DIMS:
            return
        self.count, self.k, self.dims = count, k, dims

    def load(self, packet):
        first = field(packet[0], 16, 11)
        count = field(packet[0], 32, 11)
        if first > MAX_POINTS - 1 or not 1 <= count <= MAX_POINTS - first:
            return
        self.loaded = True
        for index, data in enumerate(packet[1:2 * count + 1]):
            point = self.points[first + index // 2]
            half = index % 2
            for m in range(32):
                point[32 * half + m] = to_int8(field(data, 8 * m, 8))

    def query(self, beats):
        queries = [[0] * MAX_DIMS for _ in range(QUERIES)]
        for b, word in enumerate(beats):
            for j in range(4):
                for q in range(QUERIES):
                    queries[q][4 * b + j] = to_int8(field(word, 64 * j + 8 * q, 8))
        lists = [self.nearest(query) for query in queries]
        return self.pack(lists)

    def distances(self, query):
        result = []
        for index in range(self.count):
            point = self.points[index][:self.dims]
            if None in point:
                raise UnknownPoint(f"point {index} has unloaded features below D")
            norm = sum(c * c for c in point)
            dot = sum(q * c for q, c in zip(query[:self.dims], point))
            result.append(norm - 2 * dot)
        return result

    def nearest(self, query):
        if not self.loaded:
            return []
        distances = self.distances(query)
        order = sorted(range(self.count), key=lambda index: (distances[index], index))
        return order[:self.k]

    def pack(self, lists):
        per_query = (self.k + 7) // 8
        beats = []
        for entries in lists:
            for r in range(per_query):
                word = 0
                for f in range(8):
                    position = 8 * r + f
                    if position < len(entries):
                        word |= (0x8000 | entries[position]) << (16 * f)
                beats.append(word)
        return beats


# CASES

def random_point(rng, low=-128, high=127):
    return [rng.randint(low, high) for _ in range(MAX_DIMS)]


def case_malformed(rng):
    packets = []

    def noise():
        return rng.getrandbits(256)

    zero_block = [[0] * MAX_DIMS for _ in range(QUERIES)]

    # before any load
    packets.append(query_packet([random_point(rng) for _ in range(QUERIES)], noise()))
    for count, k, dims in [(0, 4, 8), (1025, 4, 8), (2047, 4, 8), (16, 0, 8),
                           (16, 33, 8), (1024, 40, 8), (8, 9, 8), (16, 4, 0),
                           (16, 4, 65), (16, 4, 127)]:
        packets.append(config_packet(count, k, dims, noise()))
    packets.append(query_packet(zero_block, noise()))
    packets.append(config_packet(16, 9, 64, noise()))
    packets.append(query_packet(zero_block, noise()))
    packets.append(load_packet(1024, [random_point(rng)], noise()))
    packets.append(load_packet(2000, [random_point(rng)], noise()))
    packets.append([load_header(0, 0, noise())] + point_beats(random_point(rng)))
    packets.append([load_header(1000, 25, noise())] + point_beats(random_point(rng)))
    packets.append(query_packet(zero_block, noise()))

    # first legal load, then a two-beat config with legal fields
    cloud = [random_point(rng) for _ in range(16)]
    packets.append(load_packet(0, cloud, noise()))
    packets.append(config_packet(16, 3, 64, noise()) + [rng.getrandbits(256)])
    packets.append(query_packet([random_point(rng) for _ in range(QUERIES)], noise()))
    for count, k, dims in [(8, 9, 8), (12, 33, 8), (12, 5, 65), (0, 5, 8), (1030, 5, 8)]:
        packets.append(config_packet(count, k, dims, noise()))
    packets.append(query_packet([random_point(rng) for _ in range(QUERIES)], noise()))

    # early end after one and a half points
    replacement = [random_point(rng) for _ in range(4)]
    early = load_packet(4, replacement, noise())[:4]
    packets.append(early)
    packets.append(query_packet([random_point(rng) for _ in range(QUERIES)], noise()))

    # extra beats, some shaped like headers
    extra = load_packet(10, [random_point(rng) for _ in range(2)], noise())
    extra += [CONFIG | 1 << 16 | 1 << 32 | 1 << 40, QUERY, rng.getrandbits(256)]
    packets.append(extra)
    packets.append(config_packet(16, 5, 64, noise()))
    packets.append(query_packet([random_point(rng) for _ in range(QUERIES)], noise()))

    # queries of the wrong length
    good = query_packet([random_point(rng) for _ in range(QUERIES)], noise())
    packets.append(good[:16])
    packets.append(good + [rng.getrandbits(256)])
    packets.append(good[:1])
    packets.append(good[:2])

    # unknown types, one carrying header-shaped beats
    for kind in (0, 4, 7, 15):
        header = (rng.getrandbits(256) & ~0xF) | kind
        packets.append([header])
        packets.append([header, CONFIG | 8 << 16 | 1 << 32 | 8 << 40] + good[1:])

    # a header-only load still counts as a load
    packets.append([load_header(3, 2, noise())])
    packets.append(query_packet([random_point(rng) for _ in range(QUERIES)], noise()))
    packets.append(config_packet(7, 7, 20, noise()))
    packets.append(query_packet([random_point(rng) for _ in range(QUERIES)], noise()))
    return [beat for packet in packets for beat in framed(packet)]


def case_ties(rng):
    packets = []
    groups = [[-128] * MAX_DIMS, [127] * MAX_DIMS, [0] * MAX_DIMS,
              [rng.choice((-128, 127)) for _ in range(MAX_DIMS)]]
    for _ in range(4):
        groups.append(random_point(rng))
    cloud = []
    for index in range(64):
        point = list(groups[index % 8])
        if index >= 48:
            point = [-c if c != -128 else 127 for c in groups[index % 8]]
        cloud.append(point)
    packets.append(config_packet(64, 32, 64))
    packets.append(load_packet(0, cloud))
    blocks = [
        [[-128] * MAX_DIMS, [127] * MAX_DIMS, [0] * MAX_DIMS, groups[3],
         [-c if c != -128 else 127 for c in groups[3]], random_point(rng),
         [rng.choice((-128, 127)) for _ in range(MAX_DIMS)], groups[5]],
        [random_point(rng) for _ in range(QUERIES)],
    ]
    for block in blocks:
        packets.append(query_packet(block))
    packets.append(config_packet(64, 27, 37))
    for block in blocks:
        packets.append(query_packet(block))
    return [beat for packet in packets for beat in framed(packet)]


CASES = {"malformed": case_malformed, "ties": case_ties}


def write_case(name, seed, directory):
    stimulus = CASES[name](random.Random(seed))
    results = KnnModel().run(stimulus)
    command = f"python3 model/knn_model.py {name} --seed {seed} --out {directory}"
    with open(f"{directory}/{name}_in.hex", "w") as handle:
        handle.write(f"// {command}\n")
        handle.write(f"{len(stimulus):065x}\n")
        for data, last in stimulus:
            handle.write(f"{int(last) << 256 | data:065x}\n")
    expected = [(beat, index == len(packet) - 1)
                for packet in results for index, beat in enumerate(packet)]
    with open(f"{directory}/{name}_out.hex", "w") as handle:
        handle.write(f"// {command}\n")
        handle.write(f"{len(expected):033x}\n")
        for data, last in expected:
            handle.write(f"{int(last) << 128 | data:033x}\n")
    return stimulus, results


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a stimulus and result case for the testbench.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)
    stimulus, results = write_case(args.case, args.seed, args.out)
    print(f"{args.case}: {len(stimulus)} beats in, {len(results)} result packets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
