# ==============================================================
# engine.py
# Job-level reference model of one merge engine
# ==============================================================

from collections import namedtuple

from model.codec import UNIT_WORDS, decode_run, encode_run
from model.merge import merge_lanes

FAN_IN       = 4
START_BITS   = 34
START_MASK   = (1 << START_BITS) - 1
EMPTY_BIT    = 34
LANE_SHIFT   = 35
LANE_MASK    = 0xF
TAG_SHIFT    = 39
TAG_MASK     = 0x7F
DESC_MASK    = (1 << 46) - 1

Descriptor = namedtuple("Descriptor", "start empty lane tag")
JobResult = namedtuple("JobResult", "tag length keys")


# --------------------------------------------------------------
# Descriptors
# --------------------------------------------------------------

def run_descriptor(start, lane, tag, empty=False):
    if not 0 <= start <= START_MASK:
        raise ValueError(f"start {start:#x} outside 34 bits")
    if not 0 <= lane <= LANE_MASK or not 0 <= tag <= TAG_MASK:
        raise ValueError(f"lane {lane} or tag {tag} out of range")
    return start | int(empty) << EMPTY_BIT | lane << LANE_SHIFT | tag << TAG_SHIFT


def output_descriptor(start, tag):
    return run_descriptor(start, 0, tag)


def parse_descriptor(value):
    if value & ~DESC_MASK:
        raise ValueError(f"descriptor {value:#x} wider than 46 bits")
    return Descriptor(start=value & START_MASK,
                      empty=bool((value >> EMPTY_BIT) & 1),
                      lane=(value >> LANE_SHIFT) & LANE_MASK,
                      tag=(value >> TAG_SHIFT) & TAG_MASK)


# --------------------------------------------------------------
# Job
# --------------------------------------------------------------

def run_job(memory, lane_descriptors, output, fan_in=FAN_IN):
    """Run one job on a sparse word image (word address to word).

    Returns the JobResult and the output image as a dict of word
    addresses. A job whose lanes are all empty writes nothing.
    """
    lanes = [None] * fan_in
    for value in lane_descriptors:
        descriptor = parse_descriptor(value)
        if descriptor.lane >= fan_in:
            raise ValueError(f"lane {descriptor.lane} beyond fan-in {fan_in}")
        if lanes[descriptor.lane] is not None:
            raise ValueError(f"lane {descriptor.lane} named twice")
        if descriptor.empty:
            lanes[descriptor.lane] = []
        else:
            lanes[descriptor.lane] = decode_run(memory, descriptor.start * UNIT_WORDS)
    if any(lane is None for lane in lanes):
        raise ValueError("a lane has no descriptor")

    target = parse_descriptor(output)
    if target.empty or target.lane:
        raise ValueError("output descriptor bits 38:34 must be zero")

    merged = merge_lanes(lanes)
    words = encode_run(merged)
    base = target.start * UNIT_WORDS
    image = {base + offset: word for offset, word in enumerate(words)}
    return JobResult(target.tag, len(words) // UNIT_WORDS, len(merged)), image
