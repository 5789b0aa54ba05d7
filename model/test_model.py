import random

import numpy as np
import pytest

import tsp_model as model


def test_columns_are_distinct_and_odd():
    assert len(model.COLUMNS) == 64
    assert len(set(model.COLUMNS)) == 64
    assert all(bin(c).count("1") in (3, 5) for c in model.COLUMNS)
    assert model.COLUMNS[0] == 0x07
    assert model.COLUMNS[55] == 0xE0
    assert model.COLUMNS[56] == 0x1F


def test_clean_codeword():
    rng = random.Random(1)
    for _ in range(200):
        data = rng.getrandbits(64)
        assert model.ecc_decode(data, model.ecc_encode(data)) == (model.CLEAN, data)


def test_single_data_bit_is_corrected():
    rng = random.Random(2)
    for bit in range(64):
        data = rng.getrandbits(64)
        check = model.ecc_encode(data)
        assert model.ecc_decode(data ^ (1 << bit), check) == (model.CORRECTED, data)


def test_single_check_bit_is_corrected():
    rng = random.Random(3)
    for bit in range(8):
        data = rng.getrandbits(64)
        check = model.ecc_encode(data)
        assert model.ecc_decode(data, check ^ (1 << bit)) == (model.CORRECTED, data)


def test_every_double_error_is_flagged():
    rng = random.Random(4)
    data = rng.getrandbits(64)
    check = model.ecc_encode(data)
    for first in range(72):
        for second in range(first + 1, 72):
            received_data = data
            received_check = check
            for position in (first, second):
                if position < 64:
                    received_data ^= 1 << position
                else:
                    received_check ^= 1 << (position - 64)
            outcome, passed = model.ecc_decode(received_data, received_check)
            assert outcome == model.UNCORRECTABLE
            assert passed == received_data


def test_line_layout_and_decode():
    rng = random.Random(5)
    words = [rng.getrandbits(64) for _ in range(8)]
    line = model.line_from_words(words)
    beat0, beat1 = model.beats(line)
    assert beat0 & ((1 << 64) - 1) == words[0]
    assert (beat1 >> 192) & ((1 << 64) - 1) == words[7]
    assert (beat0 >> 256) & 0xFF == model.ecc_encode(words[0])
    row, corrected, uncorrectable = model.decode_line(line)
    assert row == sum(word << (64 * k) for k, word in enumerate(words))
    assert not corrected and not uncorrectable

    single = line ^ (1 << (model.data_position(5) + 17))
    assert model.decode_line(single) == (row, True, False)
    double = line ^ (1 << model.data_position(2)) ^ (1 << (model.check_position(2) + 3))
    double_row, corrected, uncorrectable = model.decode_line(double)
    assert uncorrectable and not corrected
    assert double_row == row ^ (1 << 128)


def test_descriptor_rows():
    assert model.descriptor_rows(100, 3, 4) == [100, 103, 106, 109]
    assert model.descriptor_rows(100, 0, 2) == [100, 100]
    assert model.descriptor_rows(model.ADDRESS_MASK, 1, 2) == [model.ADDRESS_MASK, 0]
    assert model.descriptor_rows(5, 1, 0) == []
    assert model.descriptor_rows(5, 1, 17) == []
    assert len(model.descriptor_rows(5, 1, 16)) == 16


def test_hash_pitches():
    pitches = model.hash_pitches()
    assert 1 in pitches and 65 in pitches and 1023 in pitches and 1025 in pitches
    assert len(pitches) == 29


def test_window_check_covers_direct_sampling():
    """The reduced search must find at least the worst window of directly computed rows."""
    masks = (model.HASH_MASK_0, model.HASH_MASK_1)
    rng = np.random.default_rng(6)
    starts = rng.integers(0, 1 << 46, size=64, dtype=np.uint64)
    rows = np.arange(2 * model.WINDOW_ROWS - 1, dtype=np.uint64)
    for pitch in (3, 65, 257, 1024):
        addresses = (starts[:, None] + rows[None, :] * np.uint64(pitch)) & np.uint64(model.ADDRESS_MASK)
        channels = np.zeros(addresses.shape, dtype=np.uint8)
        for bit in range(2):
            folded = addresses & np.uint64(masks[bit])
            for shift in (32, 16, 8, 4, 2, 1):
                folded ^= folded >> np.uint64(shift)
            channels |= (folded & np.uint64(1)).astype(np.uint8) << bit
        sampled = 0
        for value in range(4):
            counts = np.concatenate((np.zeros((len(starts), 1), dtype=np.int64), np.cumsum(channels == value, axis=1)), axis=1)
            sampled = max(sampled, int((counts[:, model.WINDOW_ROWS:] - counts[:, :-model.WINDOW_ROWS]).max()))
        assert sampled <= model.worst_window(masks, pitch)[0]


def test_xor_fold_fails_pitch_65():
    fold = sum(1 << b for b in range(0, 46, 2)), sum(1 << b for b in range(1, 46, 2))
    assert model.worst_window(fold, 65)[0] > 0.27 * model.WINDOW_ROWS


@pytest.mark.parametrize("pitch", model.hash_pitches())
def test_channel_hash_window(pitch):
    rows, start, flip, value = model.worst_window((model.HASH_MASK_0, model.HASH_MASK_1), pitch)
    assert rows <= model.WINDOW_LIMIT * model.WINDOW_ROWS, (
        f"pitch {pitch}: channel {value} takes {rows} of {model.WINDOW_ROWS} rows from start residue {start:#07x} (carry flip {flip})"
    )


def test_tile_check_covers_random_bases():
    """The representative bases must find at least the worst tile of random bases."""
    masks = (model.HASH_MASK_0, model.HASH_MASK_1)
    rng = random.Random(7)
    for k in (0, 3, 8, 9, 17, 30, 42, 44, 45):
        sampled = 0
        for _ in range(2000):
            base = rng.getrandbits(model.ADDRESS_BITS)
            counts = [0] * 4
            for row in model.descriptor_rows(base, 1 << k, model.TILE_ROWS):
                counts[model.channel(row, masks)] += 1
            sampled = max(sampled, max(counts))
        assert sampled <= model.tile_worst(masks, k)[0]


def test_tile_check_fails_cleared_bits():
    masks = (0x06FA1384105A, 0x231DB23CB0CF)
    assert model.tile_worst(masks, 8)[0] == model.TILE_ROWS


def test_xor_fold_meets_tile_limit():
    fold = sum(1 << b for b in range(0, 46, 2)), sum(1 << b for b in range(1, 46, 2))
    assert all(model.tile_worst(fold, k)[0] <= model.tile_limit(k) for k in range(model.ADDRESS_BITS))


@pytest.mark.parametrize("k", range(model.ADDRESS_BITS))
def test_channel_hash_tile(k):
    rows, base, value = model.tile_worst((model.HASH_MASK_0, model.HASH_MASK_1), k)
    assert rows <= model.tile_limit(k), (
        f"pitch 2**{k}: channel {value} takes {rows} of {model.TILE_ROWS} rows from base {base:#014x}"
    )
