#!/usr/bin/env python3
# ==============================================================
# generate.py
# Writes every testbench case folder
# ==============================================================

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))

from model.codec import MASK64, UNIT_WORDS, as_memory, decode_blocks, encode_run
from model.engine import FAN_IN, output_descriptor, run_descriptor, run_job

ANY_ENGINE     = 0xF
ENGINES        = 6
INPUT_BASE     = 0x100
OVER_READ      = 16
OUTPUT_ALIGN   = 0x400
CHANNEL_UNITS  = 4
UPPER_UNITS    = 1 << 17
# workloads keep their length at any fan-in
LANE_SCALE     = 8 // FAN_IN
MAX_KEYS       = 60000
MAX_WORDS      = 1536 * 1024 // 8


# --------------------------------------------------------------
# Case assembly
# --------------------------------------------------------------

def align_up(value, step):
    return -(-value // step) * step


class Case:

    def __init__(self, name, seed, align=1):
        self.name = name
        self.rng = random.Random(seed)
        self.align = align
        self.memory = {}
        self.runs = []
        self.jobs = []
        self.next_unit = INPUT_BASE
        self.tags = self.rng.sample(range(128), 128)

    def place(self, words, unit=None):
        start = align_up(self.next_unit if unit is None else unit, self.align)
        self.memory.update({start * UNIT_WORDS + offset: word
                            for offset, word in enumerate(words)})
        self.runs.append((start, words))
        self.next_unit = start + len(words) // UNIT_WORDS + OVER_READ
        return start

    def add_jobs(self, runs, tag):
        """Add the edge lists of eight lanes as jobs of FAN_IN lanes each."""
        for index in range(0, len(runs), FAN_IN):
            self.add_job(runs[index:index + FAN_IN], tag=tag + 0x20 * (index // FAN_IN))

    def add_job(self, runs, engine=ANY_ENGINE, tag=None, units=None):
        """Add a job from FAN_IN encoded runs, None for an empty lane.
        units, if given, names the lowest start unit of each run."""
        if len(runs) != FAN_IN:
            raise ValueError(f"{self.name}: job with {len(runs)} lanes")
        if tag is None:
            tag = self.tags[len(self.jobs)]
        if units is None:
            units = [None] * FAN_IN

        descriptors = []
        for lane, words in enumerate(runs):
            if words:
                descriptors.append(run_descriptor(self.place(words, units[lane]), lane, tag))
            else:
                descriptors.append(run_descriptor(0, lane, tag, empty=True))
        self.jobs.append((engine, tag, descriptors))

    def run(self):
        """Run every job through the model, outputs in a region of their own."""
        unit = align_up(self.next_unit + OVER_READ, OUTPUT_ALIGN)
        self.results = []
        for engine, tag, descriptors in self.jobs:
            unit = align_up(unit, self.align)
            output = output_descriptor(unit, tag)
            result, image = run_job(self.memory, descriptors, output)
            words = [image[address] for address in sorted(image)]
            self.results.append((engine, descriptors, output, result, words))
            unit += result.length + OVER_READ

    def write(self):
        folder = HERE / self.name
        folder.mkdir(exist_ok=True)

        lines = []
        for start, words in sorted(self.runs):
            lines.append(f"@{start * UNIT_WORDS:x}")
            lines += [f"{word:016x}" for word in words]
        (folder / "memory.hex").write_text("\n".join(lines) + "\n")

        lines = [f"{len(self.results):016x}"]
        for engine, descriptors, output, _, _ in self.results:
            lines += [f"{value:016x}" for value in [engine] + descriptors + [output]]
        (folder / "jobs.hex").write_text("\n".join(lines) + "\n")

        lines = []
        for _, _, _, result, words in self.results:
            lines += [f"{value:016x}" for value in result]
            lines += [f"{word:016x}" for word in words]
        (folder / "expect.hex").write_text("\n".join(lines) + "\n")

    def summary(self):
        keys = sum(result.keys for *_, result, _ in self.results)
        words = sum(len(words) for _, words in self.runs)
        bits = 64 * words / keys if keys else 0.0
        if keys > MAX_KEYS or words > MAX_WORDS:
            raise ValueError(f"{self.name}: {keys} keys, {words} words over budget")
        return self.name, len(self.results), keys, bits, words


# --------------------------------------------------------------
# Key patterns
# --------------------------------------------------------------

def walk(rng, count, bits, start=0):
    """Keys from start with random deltas below 2**bits, modulo 2**64."""
    keys = []
    key = start
    for _ in range(count):
        keys.append(key & MASK64)
        key += rng.getrandbits(bits)
    return keys


def sorted_walk(rng, count, bits, start=None):
    span = count << bits
    if span > MASK64:
        raise ValueError(f"{count} keys at {bits} bits would wrap")
    if start is None:
        start = rng.randrange(MASK64 + 1 - span)
    return walk(rng, count, bits, start)


def segments(rng, parts, start=0):
    """Sorted keys in segments of (count, delta bits)."""
    keys = []
    key = start
    for count, bits in parts:
        for _ in range(count):
            key += rng.getrandbits(bits)
            keys.append(key)
    if keys and keys[-1] > MASK64:
        raise ValueError("segments wrap")
    return keys


def mixed_lane(rng, count, base):
    bits = rng.choice((0, 3, 9, 17, 24, 30, 38, 46, 52))
    if not rng.randrange(4):
        parts = []
        while count > 0:
            part = min(count, rng.choice((32, 64, 128, 200)))
            parts.append((part, rng.choice((0, 5, 12, 20, 33, 44))))
            count -= part
        return segments(rng, parts, base)
    return walk(rng, count, bits, base)


def mixed_job(rng, low, high, empty_chance=0.0):
    base = rng.getrandbits(40)
    runs = []
    for _ in range(FAN_IN):
        if rng.random() < empty_chance:
            runs.append(None)
            continue
        keys = mixed_lane(rng, rng.randint(low, high), base + rng.getrandbits(36))
        runs.append(encode_run(keys))
    return runs


def field_block(rng, first, count, widths, minimum):
    """Keys of one block whose miniblock widths and minimum delta are exact.

    Every miniblock that holds fields gets one field with its top bit set,
    and one field of the block is zero, so the encoder picks exactly these
    widths and this minimum.
    """
    fields = []
    for index in range(1, count):
        width = widths[index // 32]
        fields.append(rng.getrandbits(width) if width else 0)
    for miniblock, width in enumerate(widths):
        indices = [i for i in range(len(fields)) if (i + 1) // 32 == miniblock]
        if width and indices:
            fields[rng.choice(indices)] |= 1 << (width - 1)
    if fields and all(fields):
        spare = [i for i in range(len(fields))
                 if fields[i] >> (widths[(i + 1) // 32] - 1) == 0]
        fields[rng.choice(spare)] = 0

    keys = [first & MASK64]
    for field in fields:
        keys.append((keys[-1] + minimum + field) & MASK64)
    return keys


def odd_tail_widths(rng, limit):
    """Key count and widths of a short block whose field bits are 1 mod 64.

    Miniblock 3 holds an odd number of fields at an odd width, so bit 0 of
    its bit count decides the block's last word.
    """
    while True:
        count = rng.randrange(97, 128, 2)
        tail = count - 96
        width3 = rng.randrange(1, limit + 1, 2)
        width1 = rng.randint(0, limit)
        width2 = rng.randint(0, limit)
        width0 = (31 * (1 - 32 * (width1 + width2) - tail * width3)) % 64
        if width0 <= limit:
            return count, (width0, width1, width2, width3)


def sweep_lane(rng):
    """Blocks at every stored width from 1 to 64, then an odd short block.

    Below width 48 the block minimum has bit 51 set and the deltas share
    their two high bytes, so the low bytes alone decide the minimum. Wider
    blocks keep minimum plus field below 2**64, so no delta wraps.
    """
    widths = list(range(1, 65))
    rng.shuffle(widths)
    keys = []
    for block in range(16):
        group = widths[4 * block:4 * block + 4]
        if max(group) < 48:
            minimum = 1 << 51 | rng.getrandbits(46)
        else:
            minimum = rng.randrange((1 << 64) - (1 << max(group)) + 1)
        first = keys[-1] + minimum if keys else rng.getrandbits(64)
        keys += field_block(rng, first, 128, group, minimum)
    count, tail = odd_tail_widths(rng, 63)
    keys += field_block(rng, keys[-1] + 1, count, tail,
                        rng.randrange((1 << 64) - (1 << max(tail)) + 1))
    return keys


def tail_lane(rng, base):
    """Sorted keys from base: a few narrow blocks and an odd short block."""
    keys = []
    first = base
    for _ in range(rng.randint(0, 2)):
        keys += field_block(rng, first, 128, [rng.randint(0, 24) for _ in range(4)],
                            rng.getrandbits(12))
        first = keys[-1] + rng.getrandbits(12)
    count, tail = odd_tail_widths(rng, 30)
    keys += field_block(rng, first, count, tail, rng.getrandbits(8))
    return keys


def level_lanes(rng, segments, per_segment):
    """Sorted lanes that share key prefixes and differ below one byte.

    Each segment fixes the bytes above a random level for every lane, so
    the merge tree's compares are decided at each byte in turn.
    """
    prefixes = []
    for _ in range(segments):
        level = rng.randrange(8)
        low = 8 * level + 8
        prefixes.append((rng.getrandbits(64) >> low << low, low))
    lanes = []
    for _ in range(FAN_IN):
        keys = []
        for prefix, low in prefixes:
            keys += [prefix | rng.getrandbits(low) for _ in range(per_segment)]
        lanes.append(encode_run(sorted(keys)))
    return lanes


# --------------------------------------------------------------
# Cases
# --------------------------------------------------------------

def edge():
    case = Case("edge", 101)
    rng = case.rng

    # lane sizes around block boundaries
    case.add_jobs([
        None,
        encode_run([0x0123_4567_89AB_CDEF]),
        encode_run(sorted_walk(rng, 200, 20)),
        encode_run(sorted_walk(rng, 128, 20)),
        encode_run(sorted_walk(rng, 129, 20)),
        None,
        encode_run(sorted(rng.getrandbits(64) for _ in range(45)) + [MASK64] * 3),
        encode_run([0x1000 + 0x40 * index for index in range(100)]),
    ], tag=0x00)

    case.add_job([None] * FAN_IN, tag=0x7F)

    # ties across lanes, all ones and a width-64 miniblock
    shared = sorted(rng.sample(range(1000, 1100), 60))
    case.add_jobs([
        encode_run(shared),
        encode_run(sorted(shared + shared[::3])),
        encode_run([shared[10]]),
        encode_run(shared[20:] + [MASK64, MASK64]),
        encode_run([5, 6, 7, (1 << 63) + 9, (1 << 63) + 10, MASK64]),
        encode_run([0, 1, 2, 3, 1 << 63, MASK64, MASK64]),
        encode_run([shared[0]] * 130),
        encode_run([MASK64] * 4),
    ], tag=0x01)

    # one lane of mixed block widths, the rest plain
    parts = [(128, 3), (128, 20), (128, 0), (128, 41), (128, 6), (60, 12)]
    stepped = segments(rng, parts, start=1 << 40)
    stepped_words = encode_run(stepped, block_widths=[None, None, None, None, 64, 30])
    widths = {tuple(block[2]) for block in decode_blocks(as_memory(stepped_words), 0)}
    if len(widths) < 5:
        raise ValueError(f"edge: stepped lane has widths {widths}")
    case.add_jobs([
        stepped_words,
        encode_run([0]),
        encode_run([0] * 150),
        None,
        encode_run(sorted_walk(rng, 300, 30, start=1 << 40)),
        encode_run(sorted_walk(rng, 256, 8, start=(1 << 40) + 5000)),
        None,
        encode_run(sorted_walk(rng, 90, 38, start=1 << 40)),
    ], tag=0x02)

    # one non-empty lane
    case.add_job([None] * (FAN_IN - 1) + [encode_run(sorted_walk(rng, 256, 33))], tag=0x03)

    # header widths 65 and 200, decoded as 64
    case.add_jobs([
        encode_run(sorted_walk(rng, 100, 16, start=1 << 50)),
        None,
        encode_run(sorted_walk(rng, 120, 16, start=1 << 50)),
        None,
        encode_run(sorted_walk(rng, 140, 16, start=1 << 50),
                   block_widths=[(65, 200, 16, 64), None]),
        encode_run(sorted_walk(rng, 64, 16, start=1 << 50)),
        None,
        encode_run(sorted_walk(rng, 10, 16, start=1 << 50)),
    ], tag=0x04)
    return case


def sustained():
    case = Case("sustained", 102)
    rng = case.rng
    base = rng.getrandbits(56)
    case.add_job([encode_run(walk(rng, rng.randint(2560 * LANE_SCALE, 2640 * LANE_SCALE), 46,
                                  base + rng.getrandbits(44)), width=46)
                  for _ in range(FAN_IN)])
    return case


def one_lane():
    case = Case("one_lane", 103)
    rng = case.rng
    low = sorted_walk(rng, 6000, 46, start=rng.getrandbits(48))
    above = low[-1] + 1
    runs = [encode_run(walk(rng, rng.randint(280, 320), 46,
                            above + rng.getrandbits(44)), width=46)
            for _ in range(FAN_IN)]
    runs[3] = encode_run(low, width=46)
    case.add_job(runs)
    return case


def virus_runs(rng, low, high):
    return [encode_run(walk(rng, rng.randint(low, high), 64, rng.getrandbits(64)),
                       width=64)
            for _ in range(FAN_IN)]


def virus():
    case = Case("virus", 104)
    case.add_job(virus_runs(case.rng, 2060 * LANE_SCALE, 2100 * LANE_SCALE))
    return case


def multijob():
    case = Case("multijob", 105)
    for _ in range(6):
        case.add_job(mixed_job(case.rng, 100, 400))
    return case


def random_case(name, seed):
    case = Case(name, seed)
    rng = case.rng
    for _ in range(3):
        case.add_job(mixed_job(rng, 1, rng.choice((300, 900, 1500)), empty_chance=0.15),
                     engine=rng.choice((ANY_ENGINE, rng.randrange(ENGINES))))
    return case


def width_sweep():
    case = Case("widths", 112)
    rng = case.rng

    # one lane at a time, lane 3 first
    for lane in reversed(range(FAN_IN)):
        runs = [None] * FAN_IN
        runs[lane] = encode_run(sweep_lane(rng))
        case.add_job(runs)

    # every lane ends on an odd short block
    for _ in range(8):
        base = rng.getrandbits(48)
        case.add_job([encode_run(tail_lane(rng, base + rng.getrandbits(40)))
                      for _ in range(FAN_IN)])

    # heads equal down to each byte in turn
    for _ in range(2):
        case.add_job(level_lanes(rng, 24, 16))
    return case


def top_sustained():
    case = Case("top_sustained", 106)
    rng = case.rng
    for engine in range(ENGINES):
        base = rng.getrandbits(60)
        case.add_job([encode_run(walk(rng, rng.randint(1220 * LANE_SCALE, 1260 * LANE_SCALE), 30,
                                      base + rng.getrandbits(28)), width=30)
                      for _ in range(FAN_IN)], engine=engine)
    return case


def top_virus():
    case = Case("top_virus", 107)
    for engine in range(ENGINES):
        case.add_job(virus_runs(case.rng, 1180 * LANE_SCALE, 1220 * LANE_SCALE), engine=engine)
    return case


def top_basic():
    case = Case("top_basic", 108)
    for engine in (0, ANY_ENGINE, 3, ANY_ENGINE, ANY_ENGINE, 5, 1, ANY_ENGINE):
        case.add_job(mixed_job(case.rng, 20, 150, empty_chance=0.1), engine=engine)
    return case


def top_contention():
    # Runs are at most 4 units and start on a multiple of 8 units, so every
    # unit that the job reads or writes has address bit 2 clear (channel 0).
    # The engine's over-read past each run still reaches channel 1.
    case = Case("top_contention", 109, align=2 * CHANNEL_UNITS)
    rng = case.rng
    for engine in range(ENGINES):
        base = rng.getrandbits(48)
        runs = [encode_run(sorted_walk(rng, rng.randint(8, 16), 10,
                                       start=base + rng.getrandbits(10)))
                for _ in range(FAN_IN)]
        case.add_job(runs, engine=engine)
    return case


def carry_keys():
    """Key pairs that agree on the 32 bits below bit top + 1 and borrow
    from every bit under them, for each top from 32 to 62."""
    keys = []
    key = 0
    for top in range(32, 63):
        low_mask = (1 << (top - 31)) - 1
        before = key | low_mask
        key = (before & ~low_mask) + (1 << (top + 1))
        keys += [before, key]
    return keys


def top_carry():
    # Lane 0 of each job holds the carry pairs and the other lanes hold keys
    # above all of them. Every run crosses a multiple of 2**17 units, a
    # different one for each lane of each engine, where the fetcher's unit
    # count carries into its upper half.
    case = Case("top_carry", 113)
    rng = case.rng
    for engine in range(ENGINES):
        runs = [encode_run(carry_keys())]
        for _ in range(FAN_IN - 1):
            runs.append(encode_run(walk(rng, rng.randint(80, 120), 20,
                                        MASK64 + 1 - (1 << 32) + rng.getrandbits(28))))
        units = [(engine * FAN_IN + lane + 1) * UPPER_UNITS - len(words) // UNIT_WORDS // 2
                 for lane, words in enumerate(runs)]
        case.add_job(runs, engine=engine, units=units)
    return case


def check_contention(case):
    spans = [(start, len(words) // UNIT_WORDS) for start, words in case.runs]
    spans += [(output & ((1 << 34) - 1), result.length)
              for _, _, output, result, _ in case.results]
    for start, length in spans:
        if start % (2 * CHANNEL_UNITS) or length > CHANNEL_UNITS:
            raise ValueError(f"{case.name}: run at {start:#x} of {length} units "
                             "leaves channel 0")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    cases = [edge(), sustained(), one_lane(), virus(), multijob(),
             random_case("random1", 110), random_case("random2", 111), width_sweep(),
             top_sustained(), top_virus(), top_basic(), top_contention(), top_carry()]

    print(f"{'case':<16} {'jobs':>4} {'keys':>7} {'bits/key':>8} {'words':>7}")
    for case in cases:
        case.run()
        if case.name == "top_contention":
            check_contention(case)
        name, jobs, keys, bits, words = case.summary()
        case.write()
        print(f"{name:<16} {jobs:>4} {keys:>7} {bits:>8.2f} {words:>7}")


if __name__ == "__main__":
    main()
