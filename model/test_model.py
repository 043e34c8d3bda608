# ==============================================================
# test_model.py
# Self-checks of the codec, merge tree and engine model
# ==============================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.codec import (MASK64, as_memory, decode_blocks, decode_run,
                         encode_block, encode_run)
from model.engine import (FAN_IN, JobResult, output_descriptor, parse_descriptor,
                          run_descriptor, run_job)
from model.merge import merge_lanes, merge_two

ALL_ONES = MASK64


def round_trip(keys, **options):
    return decode_run(as_memory(encode_run(keys, **options)), 0)


def keys_at_width(rng, count, width, minimum=5, start=0):
    """Keys whose fields need exactly width bits in every miniblock."""
    keys = [start]
    for index in range(1, count):
        if width == 0 or index % 128 == 1:
            field = 0
        elif index % 32 == 2:
            field = 1 << (width - 1)
        else:
            field = rng.getrandbits(width)
        keys.append((keys[-1] + minimum + field) & MASK64)
    return keys


def reference_merge(lanes):
    """Take the smallest head each step, the lowest lane on a tie."""
    heads = [0] * len(lanes)
    merged = []
    while True:
        ready = [lane for lane in range(len(lanes)) if heads[lane] < len(lanes[lane])]
        if not ready:
            return merged
        lane = min(ready, key=lambda lane: (lanes[lane][heads[lane]], lane))
        merged.append(lanes[lane][heads[lane]])
        heads[lane] += 1


# --------------------------------------------------------------
# Codec
# --------------------------------------------------------------

class CodecTest(unittest.TestCase):

    def test_round_trip_every_width(self):
        rng = random.Random(1)
        for width in range(65):
            with self.subTest(width=width):
                keys = keys_at_width(rng, 300, width)
                words = encode_run(keys)
                blocks = list(decode_blocks(as_memory(words), 0))
                self.assertEqual(len(blocks), 3)
                for block_keys, _, widths, _ in blocks:
                    used = (len(block_keys) - 1) // 32 + 1
                    self.assertEqual(widths[:used], [width] * used)
                    self.assertEqual(widths[used:], [0] * (4 - used))
                self.assertEqual(decode_run(as_memory(words), 0), keys)

    def test_forced_width_size(self):
        rng = random.Random(2)
        for width in range(65):
            with self.subTest(width=width):
                keys = [0]
                for _ in range(127):
                    keys.append((keys[-1] + rng.getrandbits(width)) & MASK64)
                block = encode_block(keys, True, width)
                self.assertEqual(len(block), 3 + (127 * width + 63) // 64)
                self.assertEqual(block[2] & 0xFFFFFFFF, width * 0x01010101)
                self.assertEqual(round_trip(keys, width=width), keys)

    def test_forced_width_below_need_rejected(self):
        with self.assertRaises(ValueError):
            encode_run([0, 1, 1000], width=4)

    def test_short_last_block(self):
        keys = list(range(0, 2000, 10))
        words = encode_run(keys)
        blocks = list(decode_blocks(as_memory(words), 0))
        self.assertEqual([len(block[0]) for block in blocks], [128, 72])
        self.assertEqual([block[1] for block in blocks], [False, True])
        self.assertEqual(len(words) % 8, 0)
        self.assertTrue(all(word == 0 for word in words[blocks[-1][3]:]))
        self.assertEqual(decode_run(as_memory(words), 0), keys)

    def test_one_key_run(self):
        words = encode_run([0x1234])
        self.assertEqual(words, [0x1234, 0, 1 << 39, 0, 0, 0, 0, 0])
        self.assertEqual(round_trip([0x1234]), [0x1234])

    def test_empty_run(self):
        self.assertEqual(encode_run([]), [])

    def test_exactly_128_and_256_keys(self):
        for count in (128, 256):
            with self.subTest(count=count):
                keys = [3 * index for index in range(count)]
                words = encode_run(keys)
                blocks = list(decode_blocks(as_memory(words), 0))
                self.assertEqual(len(blocks), count // 128)
                for block_keys, last, widths, _ in blocks:
                    self.assertEqual(len(block_keys), 128)
                    self.assertEqual(widths, [0, 0, 0, 0])
                self.assertTrue(blocks[-1][1])
                self.assertFalse(any(block[1] for block in blocks[:-1]))
                self.assertEqual(decode_run(as_memory(words), 0), keys)

    def test_key_of_all_ones(self):
        cases = [
            [ALL_ONES],
            [ALL_ONES] * 40,
            [0, 1, ALL_ONES - 1, ALL_ONES, ALL_ONES],
            list(range(ALL_ONES - 199, ALL_ONES + 1)),
        ]
        for keys in cases:
            with self.subTest(first=keys[0], count=len(keys)):
                self.assertEqual(round_trip(keys), keys)
        block = encode_block([0, ALL_ONES], True)
        self.assertEqual(block[1], ALL_ONES)
        self.assertEqual(block[2] & 0xFF, 0)

    def test_wrapping_deltas(self):
        keys = [ALL_ONES - 1, 1, 0, ALL_ONES, 7]
        self.assertEqual(round_trip(keys), keys)

    def test_width_field_above_64(self):
        rng = random.Random(3)
        keys = [0]
        for _ in range(127):
            keys.append((keys[-1] + rng.getrandbits(20)) & MASK64)
        forced = encode_run(keys, width=(65, 200, 64, 64))
        plain = encode_run(keys, width=64)
        self.assertEqual(forced[2] & 0xFFFFFFFF, 0x4040C841)
        self.assertEqual(forced[3:], plain[3:])
        self.assertEqual(decode_run(as_memory(forced), 0), keys)

    def test_width_field_above_64_keeps_run_end(self):
        keys = list(range(0, 300 * 7, 7))
        words = encode_run(keys, block_widths=[None, (65, 200, 0, 130), None])
        blocks = list(decode_blocks(as_memory(words), 0))
        self.assertEqual([block[2] for block in blocks],
                         [[0, 0, 0, 0], [65, 200, 0, 130], [0, 0, 0, 0]])
        self.assertEqual([block[1] for block in blocks], [False, False, True])
        self.assertEqual(decode_run(as_memory(words), 0), keys)

    def test_corrupted_header_detected(self):
        rng = random.Random(4)
        keys = sorted(rng.getrandbits(40) for _ in range(200))
        words = encode_run(keys)
        for word, bit in ((0, 17), (1, 0), (2, 3), (2, 32)):
            with self.subTest(word=word, bit=bit):
                corrupted = list(words)
                corrupted[word] ^= 1 << bit
                self.assertNotEqual(decode_run(as_memory(corrupted), 0), keys)

    def test_missing_last_flag_detected(self):
        words = encode_run([1, 2, 3])
        words[2] &= ~(1 << 39)
        with self.assertRaises(ValueError):
            decode_run(as_memory(words), 0, limit=1000)


# --------------------------------------------------------------
# Merge tree
# --------------------------------------------------------------

class MergeTest(unittest.TestCase):

    def test_sorted_lanes(self):
        rng = random.Random(5)
        lanes = [sorted(rng.getrandbits(16) for _ in range(rng.randrange(50)))
                 for _ in range(8)]
        self.assertEqual(merge_lanes(lanes), sorted(sum(lanes, [])))

    def test_ties_go_to_lower_lane(self):
        lanes = [[(key, lane) for key in (1, 4, 4, 9)] for lane in range(8)]
        merged = merge_lanes(lanes, key=lambda item: item[0])
        expected = sorted(sum(lanes, []), key=lambda item: (item[0], item[1]))
        self.assertEqual(merged, expected)

    def test_tie_at_all_ones(self):
        lanes = [[(ALL_ONES, lane)] for lane in (6, 2, 5)]
        merged = merge_lanes(lanes, key=lambda item: item[0])
        self.assertEqual([lane for _, lane in merged], [6, 2, 5])

    def test_two_way(self):
        self.assertEqual(merge_two([1, 5, 6], [2]), [1, 2, 5, 6])
        self.assertEqual(merge_two([(5, "lower")], [(5, "upper")], key=lambda item: item[0]),
                         [(5, "lower"), (5, "upper")])

    def test_odd_lane_count(self):
        lanes = [[(2, "a")], [(1, "b"), (2, "b")], [(2, "c")]]
        merged = merge_lanes(lanes, key=lambda item: item[0])
        self.assertEqual(merged, [(1, "b"), (2, "a"), (2, "b"), (2, "c")])

    def test_unsorted_inputs_follow_tree(self):
        lanes = [[9, 1], [4], [7, 2, 8], [3], [], [6, 0], [5], [10]]
        expected = [3, 4, 5, 6, 0, 7, 2, 8, 9, 1, 10]
        self.assertEqual(merge_lanes(lanes), expected)
        self.assertNotEqual(expected, sorted(expected))

    def test_unsorted_inputs_random(self):
        rng = random.Random(6)
        for trial in range(200):
            fan_in = rng.randint(1, 10)
            lanes = [[rng.getrandbits(rng.choice((2, 8, 64)))
                      for _ in range(rng.randrange(12))] for _ in range(fan_in)]
            with self.subTest(trial=trial):
                self.assertEqual(merge_lanes(lanes), reference_merge(lanes))


# --------------------------------------------------------------
# Engine
# --------------------------------------------------------------

class EngineTest(unittest.TestCase):

    def setUp(self):
        rng = random.Random(7)
        self.memory = {}
        self.lanes = []
        self.descriptors = []
        for lane in range(FAN_IN):
            if lane == FAN_IN - 2:
                self.lanes.append([])
                self.descriptors.append(run_descriptor(0, lane, 0x2A, empty=True))
                continue
            keys = sorted(rng.getrandbits(30) for _ in range(rng.randint(1, 300)))
            start = 0x40 + 0x40 * lane
            self.memory.update(as_memory(encode_run(keys), start * 8))
            self.lanes.append(keys)
            self.descriptors.append(run_descriptor(start, lane, 0x2A))

    def test_job(self):
        result, image = run_job(self.memory, self.descriptors,
                                output_descriptor(0x1000, 0x2A))
        merged = sorted(sum(self.lanes, []))
        words = encode_run(merged)
        self.assertEqual(result, JobResult(0x2A, len(words) // 8, len(merged)))
        self.assertEqual(min(image), 0x1000 * 8)
        self.assertEqual([image[0x8000 + offset] for offset in range(len(words))], words)
        self.assertEqual(decode_run(image, 0x8000), merged)

    def test_descriptor_order_free(self):
        output = output_descriptor(0x1000, 0x2A)
        expected = run_job(self.memory, self.descriptors, output)
        shuffled = list(reversed(self.descriptors))
        self.assertEqual(run_job(self.memory, shuffled, output), expected)

    def test_all_empty_job(self):
        descriptors = [run_descriptor(0, lane, 3, empty=True) for lane in range(FAN_IN)]
        result, image = run_job({}, descriptors, output_descriptor(0x2000, 3))
        self.assertEqual(result, JobResult(3, 0, 0))
        self.assertEqual(image, {})

    def test_descriptor_fields(self):
        value = run_descriptor(0x3_FFFF_FFFF, 15, 0x7F, empty=True)
        self.assertEqual(value, (1 << 46) - 1)
        self.assertEqual(parse_descriptor(value), (0x3_FFFF_FFFF, True, 15, 0x7F))
        value = run_descriptor(0x123, 6, 0x55)
        self.assertEqual(value, 0x123 | 6 << 35 | 0x55 << 39)

    def test_lane_named_twice_rejected(self):
        descriptors = list(self.descriptors)
        descriptors[1] = descriptors[0]
        with self.assertRaises(ValueError):
            run_job(self.memory, descriptors, output_descriptor(0x1000, 0x2A))


if __name__ == "__main__":
    unittest.main()
