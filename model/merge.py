# ==============================================================
# merge.py
# Merge tree of two-way merges
# ==============================================================

from model.codec import MASK64


def _unsigned(key):
    return key & MASK64


def merge_two(lower, upper, key=_unsigned):
    """Two-way merge: the smaller head first, the lower input on a tie."""
    merged = []
    low = high = 0
    while low < len(lower) and high < len(upper):
        if key(upper[high]) < key(lower[low]):
            merged.append(upper[high])
            high += 1
        else:
            merged.append(lower[low])
            low += 1
    merged += lower[low:]
    merged += upper[high:]
    return merged


def merge_lanes(lanes, key=_unsigned):
    """Merge lanes through the tree, lower n // 2 lanes to the lower input.

    Inputs need not be sorted, and the result is still the one that the
    tree gives.
    """
    if not lanes:
        return []
    if len(lanes) == 1:
        return list(lanes[0])
    half = len(lanes) // 2
    return merge_two(merge_lanes(lanes[:half], key),
                     merge_lanes(lanes[half:], key), key)
