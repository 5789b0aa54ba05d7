"""Reference model of the tile streaming port's function at its ports.

Descriptors become rows of line addresses, lines are carried as two 288-bit
beats of four (72,64) Hsiao SEC-DED codewords each, and every line has a home
channel given by a GF(2) hash of its address.
"""

import numpy as np

ADDRESS_BITS = 46
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
MAX_ROWS = 16

# channel hash masks, as the interface specification states them
HASH_MASK_0 = 0x37BBD151511A
HASH_MASK_1 = 0x2BE57FB71662

# the hash target: no channel above 27% of any 1,024 consecutive rows
WINDOW_ROWS = 1024
WINDOW_LIMIT = 0.27

# the tile target: no channel above 8 of the 16 rows of a power-of-two pitch, which every hash meets whose mask
# columns at any four neighbouring address bits have rank 2
TILE_ROWS = 16
TILE_LIMIT = 8


def parity(value):
    return bin(value).count("1") & 1


def channel(address, masks=(HASH_MASK_0, HASH_MASK_1)):
    return parity(address & masks[0]) | (parity(address & masks[1]) << 1)


def descriptor_rows(address, stride, rows):
    """Line addresses of a descriptor's rows, or an empty list for a dropped one."""
    if rows < 1 or rows > MAX_ROWS:
        return []
    return [(address + i * stride) & ADDRESS_MASK for i in range(rows)]


def hsiao_columns():
    """Check column of each data bit: the weight-3 bytes ascending, then the first eight of weight 5."""
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5]
    return weight3 + weight5[:8]


COLUMNS = hsiao_columns()
CHECK_MASKS = [sum(1 << i for i in range(64) if (COLUMNS[i] >> j) & 1) for j in range(8)]
SYNDROME_BIT = {column: i for i, column in enumerate(COLUMNS)}

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def ecc_encode(data):
    return sum(parity(data & CHECK_MASKS[j]) << j for j in range(8))


def ecc_decode(data, check):
    """Outcome and data of one received codeword."""
    syndrome = check ^ ecc_encode(data)
    if syndrome == 0:
        return CLEAN, data
    if syndrome in SYNDROME_BIT:
        return CORRECTED, data ^ (1 << SYNDROME_BIT[syndrome])
    if bin(syndrome).count("1") == 1:
        return CORRECTED, data
    return UNCORRECTABLE, data


def data_position(k):
    return 288 * (k // 4) + 64 * (k % 4)


def check_position(k):
    return 288 * (k // 4) + 256 + 8 * (k % 4)


def line_from_words(words):
    """576-bit line (beat 0 in bits 287:0) from the row's eight 64-bit words."""
    line = 0
    for k, word in enumerate(words):
        line |= word << data_position(k)
        line |= ecc_encode(word) << check_position(k)
    return line


def beats(line):
    return line & ((1 << 288) - 1), line >> 288


def decode_line(line):
    """Row data, corrected flag and error flag of a received line."""
    row = 0
    corrected = False
    uncorrectable = False
    for k in range(8):
        word = (line >> data_position(k)) & ((1 << 64) - 1)
        check = (line >> check_position(k)) & 0xFF
        outcome, word = ecc_decode(word, check)
        corrected |= outcome == CORRECTED
        uncorrectable |= outcome == UNCORRECTABLE
        row |= word << (64 * k)
    return row, corrected, uncorrectable


def hash_pitches(max_k=10):
    pitches = {1}
    for k in range(max_k + 1):
        pitches.add(1 << k)
        if k >= 1:
            pitches.add((1 << k) - 1)
            pitches.add((1 << k) + 1)
    return sorted(pitches)


def worst_window(masks, pitch, window=WINDOW_ROWS, low_bits=20):
    """Largest share of one channel in any window of consecutive rows, over every start address.

    A window spans less than 2**low_bits lines, so the bits above low_bits change at most
    once inside it, by a carry, which flips the channel by some fixed value e. Every start
    address is therefore covered by all residues of the low bits, each with the four values
    of e. Returns (rows, start residue, e, channel) of the worst window.
    """
    if (window - 1) * pitch >= 1 << low_bits:
        raise ValueError("window spans more than the low address bits")
    low_mask = (1 << low_bits) - 1
    table = np.zeros(1 << low_bits, dtype=np.uint8)
    values = np.arange(1 << low_bits, dtype=np.uint64)
    for bit in range(2):
        folded = values & np.uint64(masks[bit] & low_mask)
        for shift in (32, 16, 8, 4, 2, 1):
            folded ^= folded >> np.uint64(shift)
        table |= ((folded & np.uint64(1)).astype(np.uint8) << bit)
    if pitch & (pitch - 1) == 0:
        period = (1 << low_bits) // pitch
    else:
        period = 1 << low_bits
    index = np.arange(period + window, dtype=np.uint64)
    offsets = index * np.uint64(pitch)
    channels = table[(offsets & np.uint64(low_mask)).astype(np.int64)]
    carries = ((offsets >> np.uint64(low_bits)) & np.uint64(1)).astype(np.uint8)
    worst = (0, 0, 0, 0)
    for flip in range(4):
        sequence = channels ^ (carries * np.uint8(flip))
        for value in range(4):
            counts = np.concatenate(([0], np.cumsum(sequence == value)))
            windows = counts[window:window + period] - counts[:period]
            top = int(windows.max())
            if top > worst[0]:
                start = int(windows.argmax())
                worst = (top, (start * pitch) & low_mask, flip, value)
    return worst


def hash_check(masks=(HASH_MASK_0, HASH_MASK_1), max_k=10):
    """Worst window of every pitch, as {pitch: (rows, start residue, e, channel)}."""
    return {pitch: worst_window(masks, pitch) for pitch in hash_pitches(max_k)}


def tile_limit(k):
    """Bound on one channel's rows in a tile of pitch 2**k.

    Above k = 42 the tile wraps the address and repeats its 2**(46 - k) lines, so pitch
    2**45 can do no better than 8 rows for each of its two lines.
    """
    return max(TILE_LIMIT, TILE_ROWS >> (ADDRESS_BITS - k))


def tile_worst(masks, k):
    """Largest count of one channel among the 16 rows of a tile of pitch 2**k, over every base.

    The rows differ only in address bits k and up, and the bits below k flip every row's
    channel alike. Bits k to k+3 run through 16 consecutive values from some r, and at most
    one carry leaves bit k+3, which flips the channel of the rows after it by the mask
    columns of the t+1 bits it clears or sets (t ones above bit k+3, then a zero or the top
    of the address). The bases (r + 16 * (2**t - 1)) * 2**k for every r and t therefore
    stand for all bases. Returns (rows, base, channel) of the worst tile.
    """
    worst = (0, 0, 0)
    for ones in range(max(0, ADDRESS_BITS - 4 - k) + 1):
        for low in range(TILE_ROWS):
            base = ((low + TILE_ROWS * ((1 << ones) - 1)) << k) & ADDRESS_MASK
            counts = [0] * 4
            for row in range(TILE_ROWS):
                counts[channel((base + (row << k)) & ADDRESS_MASK, masks)] += 1
            if max(counts) > worst[0]:
                worst = (max(counts), base, counts.index(max(counts)))
    return worst


def tile_check(masks=(HASH_MASK_0, HASH_MASK_1)):
    """Worst tile of every power-of-two pitch, as {k: (rows, base, channel)}."""
    return {k: tile_worst(masks, k) for k in range(ADDRESS_BITS)}
