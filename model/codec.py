# ==============================================================
# codec.py
# Block encoder and decoder for compressed key runs
# ==============================================================

MASK64          = (1 << 64) - 1
BLOCK_KEYS      = 128
MINIBLOCK_KEYS  = 32
MINIBLOCKS      = 4
HEADER_WORDS    = 3
UNIT_WORDS      = 8
MAX_WIDTH       = 64
MAX_RUN_BLOCKS  = 1 << 16


def used_miniblocks(count):
    if count < 2:
        return 0
    return (count - 1) // MINIBLOCK_KEYS + 1


# --------------------------------------------------------------
# Encoder
# --------------------------------------------------------------

def _header_widths(needed, count, width):
    used = used_miniblocks(count)
    if width is None:
        return list(needed)
    if isinstance(width, int):
        width = [width] * MINIBLOCKS
    width = list(width)
    if len(width) != MINIBLOCKS:
        raise ValueError(f"need {MINIBLOCKS} miniblock widths, got {len(width)}")

    # Forced widths apply only to miniblocks that hold keys. A header
    # value above 64 is kept as given and its fields are stored at 64
    # bits, which is how the decoder reads them.
    widths = [0] * MINIBLOCKS
    for index in range(used):
        value = width[index]
        if not 0 <= value <= 0xFF:
            raise ValueError(f"width {value} does not fit the 8-bit field")
        if min(value, MAX_WIDTH) < needed[index]:
            raise ValueError(f"width {value} below the needed {needed[index]} "
                             f"in miniblock {index}")
        widths[index] = value
    return widths


def encode_block(keys, last, width=None):
    """Encode 1 to 128 keys as one block and return its words.

    width is None for the encoder's own widths, an int for one width
    in every miniblock that holds keys, or four per-miniblock values.
    """
    count = len(keys)
    if not 1 <= count <= BLOCK_KEYS:
        raise ValueError(f"block of {count} keys")
    for key in keys:
        if not 0 <= key <= MASK64:
            raise ValueError(f"key {key:#x} outside 64 bits")

    deltas = [(keys[i] - keys[i - 1]) & MASK64 for i in range(1, count)]
    minimum = min(deltas, default=0)
    fields = [delta - minimum for delta in deltas]

    needed = [0] * MINIBLOCKS
    for index, field in enumerate(fields, start=1):
        miniblock = index // MINIBLOCK_KEYS
        needed[miniblock] = max(needed[miniblock], field.bit_length())
    widths = _header_widths(needed, count, width)

    header = (count - 1) << 32 | int(bool(last)) << 39
    for index, value in enumerate(widths):
        header |= value << (8 * index)

    # pack fields LSB first
    packed = 0
    position = 0
    for index, field in enumerate(fields, start=1):
        packed |= field << position
        position += min(widths[index // MINIBLOCK_KEYS], MAX_WIDTH)
    body_words = (position + 63) // 64
    body = [(packed >> (64 * word)) & MASK64 for word in range(body_words)]

    return [keys[0], minimum, header] + body


def encode_run(keys, width=None, block_widths=None):
    """Encode a run and return its words, padded to 64 bytes.

    width applies to every block, block_widths (one entry per block,
    each as for encode_block) overrides it. An empty run has no words.
    """
    keys = list(keys)
    starts = range(0, len(keys), BLOCK_KEYS)
    if block_widths is not None and len(block_widths) != len(starts):
        raise ValueError(f"{len(block_widths)} block widths for "
                         f"{len(starts)} blocks")

    words = []
    for index, start in enumerate(starts):
        block_width = width if block_widths is None else block_widths[index]
        last = index == len(starts) - 1
        words += encode_block(keys[start:start + BLOCK_KEYS], last, block_width)

    words += [0] * (-len(words) % UNIT_WORDS)
    return words


# --------------------------------------------------------------
# Decoder
# --------------------------------------------------------------

def as_memory(words, start=0):
    return {start + offset: word for offset, word in enumerate(words)}


def _read(memory, address):
    return memory.get(address, 0) & MASK64


def _read_field(memory, base, position, width):
    if width == 0:
        return 0
    address = base + position // 64
    offset = position % 64
    pair = _read(memory, address) | _read(memory, address + 1) << 64
    return (pair >> offset) & ((1 << width) - 1)


def decode_block(memory, address):
    """Decode the block at a word address.

    Returns (keys, last, header widths, address of the next block).
    """
    first = _read(memory, address)
    minimum = _read(memory, address + 1)
    header = _read(memory, address + 2)

    header_widths = [(header >> (8 * index)) & 0xFF for index in range(MINIBLOCKS)]
    widths = [min(value, MAX_WIDTH) for value in header_widths]
    count = ((header >> 32) & 0x7F) + 1
    last = bool((header >> 39) & 1)

    base = address + HEADER_WORDS
    keys = [first]
    position = 0
    for index in range(1, count):
        width = widths[index // MINIBLOCK_KEYS]
        field = _read_field(memory, base, position, width)
        position += width
        keys.append((keys[-1] + minimum + field) & MASK64)

    return keys, last, header_widths, base + (position + 63) // 64


def decode_blocks(memory, address, limit=MAX_RUN_BLOCKS):
    """Yield every block of the run at a word address, as decode_block."""
    for _ in range(limit):
        block = decode_block(memory, address)
        yield block
        if block[1]:
            return
        address = block[3]
    raise ValueError(f"no last block within {limit} blocks")


def decode_run(memory, address, limit=MAX_RUN_BLOCKS):
    """Return the keys of the run at a word address of a sparse image."""
    keys = []
    for block_keys, _, _, _ in decode_blocks(memory, address, limit):
        keys += block_keys
    return keys
