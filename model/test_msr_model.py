"""Tests of the Bilberry-MSR reference model."""

import math
import random
from fractions import Fraction

import pytest

import msr_model as model

MODES = (0, 1)


def flat_tile(H, mode, channels):
    """Tile whose samples all hold the given four channel codes."""
    word = 0
    for channel, code in enumerate(channels):
        word |= code << (16 * channel)
    samples = model.samples_per_pixel(mode)
    return [[[word] * samples for _ in range(66)] for _ in range(H + 2)]


def random_code(rng, largest_exponent=20):
    """Finite FP16 code with a bounded exponent, either sign."""
    sign = rng.getrandbits(1) << 15
    return sign | (rng.randrange(0, largest_exponent + 1) << 10) | rng.getrandbits(10)


def random_tile(rng, H, mode, largest_exponent=20):
    samples = model.samples_per_pixel(mode)
    tile = []
    for _ in range(H + 2):
        row = []
        for _ in range(66):
            pixel = []
            for _ in range(samples):
                word = 0
                for channel in range(4):
                    word |= random_code(rng, largest_exponent) << (16 * channel)
                pixel.append(word)
            row.append(pixel)
        tile.append(row)
    return tile


def random_pattern(rng, mode):
    """Random positions and visit orders with a kernel that is positive at short distances."""
    samples = model.samples_per_pixel(mode)
    positions = [[(rng.randrange(16), rng.randrange(16)) for _ in range(samples)] for _ in range(4)]
    orders = [rng.sample(range(samples), samples) for _ in range(4)]
    kernels = []
    for _ in range(4):
        kernels.append([rng.randint(30, 63) if i < 8 else rng.randint(-8, 40) for i in range(24)])
    return model.make_pattern(positions, orders, kernels)


def schedule(words, mode):
    accepted, entries = model.generate_schedule(words, mode)
    assert accepted
    return entries


def all_patterns():
    cases = []
    for kernel in model.KERNELS:
        for mode in MODES:
            cases.append((mode, model.standard_pattern(mode, kernel)))
    rng = random.Random(7)
    for _ in range(6):
        mode = rng.randrange(2)
        cases.append((mode, random_pattern(rng, mode)))
    return cases


# FP16

def test_fp16_round_trip():
    for h in range(0x10000):
        value = model.fp16_to_float(h)
        if math.isnan(value):
            assert (h >> 10) & 0x1F == 31 and h & 0x3FF
            continue
        assert model.float_to_fp16(value) == h


def test_fp16_ties_round_to_even():
    assert model.float_to_fp16(1 + 2 ** -11) == 0x3C00
    assert model.float_to_fp16(1 + 3 * 2 ** -11) == 0x3C02
    assert model.float_to_fp16(2 ** -25) == 0x0000
    assert model.float_to_fp16(3 * 2 ** -25) == 0x0002
    assert model.float_to_fp16(65519.99) == 0x7BFF
    assert model.float_to_fp16(65520.0) == 0x7C00
    assert model.float_to_fp16(-1.5) == 0xBE00


def test_pack_ties_round_to_even():
    # denormal mantissa = total / 2^11
    assert model.pack_channel(3 << 10, 0) == 0x0002
    assert model.pack_channel(5 << 10, 0) == 0x0002
    assert model.pack_channel(1 << 10, 0) == 0x0000
    assert model.pack_channel((1 << 10) + 1, 0) == 0x0001

    # 1.0 + half an LSB, 1.0 + one and a half
    one = 1 << 35
    assert model.pack_channel(one + (1 << 24), 0) == 0x3C00
    assert model.pack_channel(one + (3 << 24), 0) == 0x3C02
    assert model.pack_channel(-(one + (3 << 24)), 0) == 0xBC02

    # largest denormal rounding up to the smallest normal
    assert model.pack_channel((1 << 21) - 1, 0) == 0x0400


# Flat tiles

@pytest.mark.parametrize("kernel", model.KERNELS)
@pytest.mark.parametrize("mode", MODES)
def test_flat_tiles_unchanged(kernel, mode):
    entries = schedule(model.standard_pattern(mode, kernel), mode)
    for channels in ((0x0001, 0x0010, 0x03FF, 0x0400), (0x3C00, 0x7BFF, 0xBC00, 0xFBFF)):
        pixels = model.resolve_tile(entries, mode, flat_tile(2, mode, channels), 2)
        expected = channels[0] | channels[1] << 16 | channels[2] << 32 | channels[3] << 48
        assert all(pixel == expected for row in pixels for pixel in row)


# Weights

@pytest.mark.parametrize("mode, words", all_patterns())
def test_weights_sum_to_one(mode, words):
    entries = schedule(words, mode)
    assert len(entries) == 9 * model.samples_per_pixel(mode)
    for q in range(4):
        assert sum(model.decode_entry(entry)[1][q] for entry in entries) == 2048


@pytest.mark.parametrize("mode, words", all_patterns())
def test_weights_within_one_lsb(mode, words):
    entries = schedule(words, mode)
    raw = model.raw_weights(words, mode)
    for q in range(4):
        total = sum(raw[q])
        for k, entry in enumerate(entries):
            exact = Fraction(2048 * raw[q][k], total)
            assert abs(model.decode_entry(entry)[1][q] - exact) < 1


def test_schedule_entry_fields():
    mode = 1
    words = model.standard_pattern(mode, "gauss")
    entries = schedule(words, mode)
    for k, entry in enumerate(entries):
        n, _, sample_indices = model.decode_entry(entry)
        assert n == k // 8
        assert sample_indices == [k % 8, k % 8, (k + 2) % 8, (k + 2) % 8]


def test_cumulative_rounding_values():
    # round half up on the running sum, floor also for a negative running sum
    assert model.cumulative_round([-1, 5, 3]) == [-293, 1463, 878]

    # own samples at offsets giving raws 3969, 1890, 1890 and 900
    kernel = [63, 0, 0, 0, 0, 0, 0, 30] + [0] * 16
    words = single_position_pattern(kernel, [(7, 7), (0, 7), (7, 0), (0, 0)])
    entries = schedule(words, 0)
    weights = [model.decode_entry(entry)[1][0] for entry in entries]
    assert weights == [0] * 16 + [940, 447, 448, 213] + [0] * 16


def single_position_pattern(kernel, sample_positions):
    positions = [sample_positions] * 4
    orders = [list(range(len(sample_positions)))] * 4
    return model.make_pattern(positions, orders, [kernel] * 4)


def test_reject_zero_kernel():
    words = single_position_pattern([0] * 24, [(3, 5)] * 4)
    assert model.generate_schedule(words, 0) == (False, [])


def test_reject_negative_sum():
    # every sample at offset (15, 1)/32: the x factor sums to 3, the y factor to -59
    kernel = [0] * 24
    for i in (0, 7, 8, 23):
        kernel[i] = 1
    kernel[15] = -30
    kernel[16] = -30
    words = single_position_pattern(kernel, [(15, 8)] * 4)
    assert sum(model.raw_weights(words, 0)[0]) < 0
    assert model.generate_schedule(words, 0) == (False, [])


def test_reject_single_tap():
    # only the pixel's own sample 0 is within reach of the kernel: its weight would be 2048
    kernel = [63] + [0] * 23
    words = single_position_pattern(kernel, [(7, 7), (0, 0), (0, 0), (0, 0)])
    assert model.generate_schedule(words, 0) == (False, [])


def test_reject_negative_tap():
    # raws 1600, 1600, 1600 and -2560: the sum 2240 is smaller than the negative tap
    kernel = [0] * 24
    kernel[0] = 40
    kernel[7] = -64
    words = single_position_pattern(kernel, [(7, 7), (7, 7), (7, 7), (0, 7)])
    raw = model.raw_weights(words, 0)[0]
    assert sorted(value for value in raw if value) == [-2560, 1600, 1600, 1600]
    assert model.generate_schedule(words, 0) == (False, [])


def test_accept_negative_lobes():
    entries = schedule(model.standard_pattern(1, "lanczos"), 1)
    assert min(model.decode_entry(entry)[1][0] for entry in entries) < 0


# Specials, saturation, overflow

def resolve_channel(taps):
    total = 0
    flags = 0
    for code, weight in taps:
        product, product_flags = model.lane_product(code, weight)
        total, flags = model.accumulate_channel(total, flags, product, product_flags)
    return model.pack_channel(total, flags)


def test_specials():
    assert resolve_channel([(0x3C00, 1024), (0x7E00, 1024)]) == 0x7E00
    assert resolve_channel([(0x3C00, 1024), (0x7C01, 0)]) == 0x7E00
    assert resolve_channel([(0x3C00, 1024), (0x7C00, 0)]) == 0x7E00
    assert resolve_channel([(0x3C00, 1024), (0x7C00, 1)]) == 0x7C00
    assert resolve_channel([(0x3C00, 1024), (0x7C00, -1)]) == 0xFC00
    assert resolve_channel([(0x3C00, 1024), (0xFC00, 5)]) == 0xFC00
    assert resolve_channel([(0x3C00, 1024), (0xFC00, -5)]) == 0x7C00
    assert resolve_channel([(0x7C00, 5), (0xFC00, 5)]) == 0x7E00
    assert resolve_channel([(0x7C00, 5), (0x7C00, -5)]) == 0x7E00

    # infinities override an overflow
    assert resolve_channel([(0x7BFF, 2047)] * 36 + [(0xFC00, 1)]) == 0xFC00


def test_special_samples_in_a_tile():
    # box kernel: own samples weigh 512 each, every neighbour tap weighs 0
    mode = 0
    entries = schedule(model.standard_pattern(mode, "box"), mode)
    tile = flat_tile(2, mode, (0x3C00, 0x3C00, 0x3C00, 0x3C00))
    tile[1 + 0][1 + 5][2] = 0x7E00_3C00_FC00_7C00
    pixels = model.resolve_tile(entries, mode, tile, 2)
    assert pixels[0][5] == 0x7E00_3C00_FC00_7C00
    for y, x in ((0, 4), (0, 6), (1, 4), (1, 5), (1, 6)):
        assert pixels[y][x] == 0x7E00_3C00_7E00_7E00
    assert pixels[1][7] == 0x3C00_3C00_3C00_3C00


def test_saturation_after_rounding():
    # 65520 rounds to 65536, which is above the largest finite value
    assert model.pack_channel(65520 << 35, 0) == 0x7BFF
    assert model.pack_channel(-(65520 << 35), 0) == 0xFBFF
    assert model.pack_channel((65504 << 35) + (15 << 35), 0) == 0x7BFF
    assert model.pack_channel(100000 << 35, 0) == 0x7BFF
    assert model.pack_channel(65504 << 35, 0) == 0x7BFF
    assert model.pack_channel(65472 << 35, 0) == 0x7BFE


def test_saturation_in_a_tile():
    # the samples of pixel (5, 0) take the sign of their weights, so its sum exceeds 65504
    mode = 1
    entries = schedule(model.standard_pattern(mode, "lanczos"), mode)
    tile = flat_tile(2, mode, (0, 0, 0, 0))
    for entry in entries:
        n, weights, sample_indices = model.decode_entry(entry)
        if weights[1] > 0:
            code = 0x7BFF
        elif weights[1] < 0:
            code = 0xFBFF
        else:
            code = 0
        tile[n // 3][5 + n % 3][sample_indices[1]] = code * 0x0001_0001_0001_0001 ^ 0x8000_0000_0000_0000

    pixels = model.resolve_tile(entries, mode, tile, 2)
    assert pixels[0][5] == 0xFBFF_7BFF_7BFF_7BFF
    reference = float_resolve(entries, mode, tile, 2)
    for y in range(2):
        for x in range(64):
            value = reference[y][x][0]
            if abs(value) >= 65520:
                assert pixels[y][x] & 0xFFFF == (0xFBFF if value < 0 else 0x7BFF)


def test_accumulator_overflow():
    product, _ = model.lane_product(0x7BFF, 2047)
    total, flags = model.accumulate_channel(model.TOTAL_MAX - 5, 0, product, 0)
    assert flags == model.FLAG_OVF
    assert model.TOTAL_MIN <= total <= model.TOTAL_MAX
    assert model.pack_channel(total, flags) == 0x7BFF

    assert resolve_channel([(0xFBFF, 2047)] * 36) == 0xFBFF
    assert resolve_channel([(0x7BFF, -2048)] * 36) == 0xFBFF

    # the flag is sticky although the total comes back into range
    taps = [(0x7BFF, 2047)] * 10 + [(0x7BFF, -2048)] * 10
    assert resolve_channel(taps) == 0x7BFF


def test_overflow_in_a_tile():
    entries = []
    for k in range(36):
        entries.append(model.make_entry(k // 4, [2047, 2047, -2048, -2048], [k % 4] * 4))
    pixels = model.resolve_tile(entries, 0, flat_tile(2, 0, (0x7BFF, 0xFBFF, 0x3C00, 0)), 2)
    upper = model.float_to_fp16(36 * 2047 / 2048)
    lower = model.float_to_fp16(-36.0)
    assert pixels[0][0] == 0x0000_0000_FBFF_7BFF | upper << 32
    assert pixels[0][1] == 0x0000_0000_FBFF_7BFF | upper << 32
    assert pixels[1][0] == 0x0000_0000_7BFF_FBFF | lower << 32


def test_negative_results():
    assert resolve_channel([(0xBC00, 2048)]) == 0xBC00
    assert resolve_channel([(0x3C00, -1024)]) == 0xB800
    assert resolve_channel([(0x8001, 2048)]) == 0x8001
    assert resolve_channel([(0x3C00, 1024), (0xBC00, 1024)]) == 0x0000

    # a negative total that rounds to zero keeps its sign
    assert resolve_channel([(0x8001, 1)]) == 0x8000


def test_lane_product_range():
    product, flags = model.lane_product(0x7BFF, -2048)
    assert flags == 0
    assert product == -2047 * 2048 << 29
    assert -(1 << 52) <= product < (1 << 52)
    assert model.lane_product(0x0001, 1) == (1, 0)
    assert model.lane_product(0x0400, 1) == (1024, 0)


# Bank conflicts

@pytest.mark.parametrize("kernel", model.KERNELS)
@pytest.mark.parametrize("mode", MODES)
def test_standard_patterns_conflict_free(kernel, mode):
    entries = schedule(model.standard_pattern(mode, kernel), mode)
    assert model.conflict_cycles(entries, mode, 4) == 0
    assert model.conflict_cycles(entries, mode, 3) == 0


@pytest.mark.parametrize("mode", MODES)
def test_identity_order_conflicts(mode):
    samples = model.samples_per_pixel(mode)
    positions = [[(x + 8, y + 8) for x, y in model.STANDARD_OFFSETS[mode]]] * 4
    orders = [list(range(samples))] * 4
    kernels = [model.standard_kernel("tent")] * 4
    entries = schedule(model.make_pattern(positions, orders, kernels), mode)

    # lanes 0 and 2 (1 and 3) meet at every step
    assert model.conflict_cycles(entries, mode, 4) == 9 * samples
    assert model.conflict_cycles(entries, mode, 3) > 0


def test_same_address_is_no_conflict():
    # lanes 0 and 1 of a quad read one sample at 4x; only different addresses conflict
    entries = [model.make_entry(k // 4, [512] * 4, [0, 0, 1, 1]) for k in range(36)]
    assert model.group_conflict_cycles(entries, 0, 4, 2) == [0] * 8


# Streams and bands

@pytest.mark.parametrize("mode", MODES)
def test_streams(mode):
    rng = random.Random(3 + mode)
    H = 4
    tile = random_tile(rng, H, mode)
    beats = model.tile_stream(tile, mode)
    assert len(beats) == 66 * (H + 2) * model.samples_per_pixel(mode) // 4
    assert model.tile_from_stream(beats, mode, H) == tile

    # sample i of a pixel in beat i/4, 64 bits at 64 (i % 4)
    last_sample = model.samples_per_pixel(mode) - 1
    assert (beats[-1] >> 192) == tile[H + 1][65][last_sample]

    for j in range(4):
        band_beats = model.band_stream(tile, mode, j)
        assert len(band_beats) == 18 * (H + 2) * model.samples_per_pixel(mode) // 4


@pytest.mark.parametrize("mode", MODES)
def test_tile_matches_bands(mode):
    rng = random.Random(11 + mode)
    H = 4
    words = random_pattern(rng, mode)
    entries = schedule(words, mode)
    tile = random_tile(rng, H, mode)
    pixels = model.resolve_tile(entries, mode, tile, H)
    for j in range(4):
        band_beats = model.band_stream(tile, mode, j)
        band_tile = tile_rows(band_beats, mode, H, 18)
        band = model.resolve_band(entries, mode, band_tile, H)
        for p, pixel in enumerate(band):
            x, y, _ = model.band_pixel(p)
            assert pixels[y][16 * j + x] == pixel


def tile_rows(beats, mode, H, width):
    beats_per_pixel = model.samples_per_pixel(mode) // 4
    assert len(beats) == width * (H + 2) * beats_per_pixel
    rows = []
    for r in range(H + 2):
        row = []
        for c in range(width):
            first = (r * width + c) * beats_per_pixel
            pixel = []
            for beat in beats[first:first + beats_per_pixel]:
                pixel.extend((beat >> (64 * i)) & (2 ** 64 - 1) for i in range(4))
            row.append(pixel)
        rows.append(row)
    return rows


def test_write_beats():
    H = 4
    pixels = [[(y << 8) | x for x in range(64)] for y in range(H)]
    beats = model.write_beats(pixels, H)
    assert len(beats) == 32 * H
    assert [last for _, last in beats] == [False] * (32 * H - 1) + [True]
    assert beats[33] == (((1 << 8) | 2) | (((1 << 8) | 3) << 64), False)


# Independent float computation

def float_resolve(entries, mode, tile, H):
    """Per-channel value of every pixel from the schedule weights, summed exactly with fsum."""
    samples = model.samples_per_pixel(mode)
    values = []
    for y in range(H):
        row = []
        for x in range(64):
            pos = (x & 1) + 2 * (y & 1)
            channels = []
            for channel in range(4):
                terms = []
                for entry in entries[:9 * samples]:
                    n = entry & 0xF
                    field = (entry >> (4 + 15 * pos)) & 0x7FFF
                    weight = (field & 0xFFF) - (field & 0x800) * 2
                    sample = field >> 12
                    word = tile[y + n // 3][x + n % 3][sample]
                    code = (word >> (16 * channel)) & 0xFFFF
                    terms.append(weight / 2048 * model.fp16_to_float(code))
                channels.append(math.fsum(terms))
            row.append(channels)
        values.append(row)
    return values


@pytest.mark.parametrize("mode", MODES)
def test_float_reference(mode):
    rng = random.Random(23 + mode)
    H = 2
    for words in (random_pattern(rng, mode), model.standard_pattern(mode, "lanczos")):
        entries = schedule(words, mode)
        tile = random_tile(rng, H, mode)
        pixels = model.resolve_tile(entries, mode, tile, H)
        reference = float_resolve(entries, mode, tile, H)
        for y in range(H):
            for x in range(64):
                for channel in range(4):
                    expected = model.float_to_fp16(reference[y][x][channel])
                    # the total is a multiple of 2^-35 below 2^17, so fsum is exact;
                    # an exact zero total gives +0, a negative one rounded to zero gives -0
                    if expected & 0x7FFF == 0:
                        expected = 0x8000 if reference[y][x][channel] < 0 else 0
                    assert (pixels[y][x] >> (16 * channel)) & 0xFFFF == expected


@pytest.mark.parametrize("mode", MODES)
def test_unrounded_weights_reference(mode):
    # float filter from positions and kernel; each rounded weight is within 1/2048 of it
    rng = random.Random(31 + mode)
    H = 2
    samples = model.samples_per_pixel(mode)
    words = random_pattern(rng, mode)
    entries = schedule(words, mode)
    positions, orders, kernels = model.decode_pattern(words)
    tile = random_tile(rng, H, mode, largest_exponent=16)
    pixels = model.resolve_tile(entries, mode, tile, H)
    for y in range(H):
        for x in range(64):
            q = (x & 1) + 2 * (y & 1)
            taps = []
            for ny in (-1, 0, 1):
                for nx in (-1, 0, 1):
                    neighbour = ((x + nx) & 1) + 2 * ((y + ny) & 1)
                    for j in range(samples):
                        s = orders[q][j] % samples
                        px, py = positions[neighbour][s]
                        distance_x = abs(nx + (2 * px - 15) / 32)
                        distance_y = abs(ny + (2 * py - 15) / 32)
                        weight = kernels[q][int(distance_x * 16)] * kernels[q][int(distance_y * 16)]
                        taps.append((weight, tile[y + 1 + ny][x + 1 + nx][s]))
            weight_sum = sum(weight for weight, _ in taps)
            for channel in range(4):
                values = [model.fp16_to_float((word >> (16 * channel)) & 0xFFFF) for _, word in taps]
                exact = math.fsum(weight / weight_sum * value for (weight, _), value in zip(taps, values))
                bound = sum(abs(value) for value in values) / 2048
                result = model.fp16_to_float((pixels[y][x] >> (16 * channel)) & 0xFFFF)
                ulp = 2 ** max(math.frexp(exact)[1] - 11, -24)
                assert abs(result - exact) <= bound + ulp


# Engine

def load_pattern(engine, index, words):
    for q, word in enumerate(words):
        for i in range(8):
            assert engine.apb_write(0x010 + 4 * i, (word >> (32 * i)) & 0xFFFFFFFF) is False
        assert engine.apb_write(0x030, 4 * index + q) is False


def test_register_map():
    engine = model.Engine()
    assert engine.apb_read(0x000) == (0x4D535201, False)
    assert engine.apb_read(0x004) == (0, False)
    assert engine.apb_read(0x008) == (0, False)
    assert engine.apb_read(0x030) == (0, False)
    for address in (0x00C, 0x001, 0x034, 0xFFC):
        assert engine.apb_read(address) == (0, True)
        assert engine.apb_write(address, 0xFFFFFFFF) is True
    assert engine.apb_write(0x000, 0) is False
    assert engine.apb_read(0x000) == (0x4D535201, False)

    engine.apb_write(0x01C, 0x12345678)
    assert engine.apb_read(0x01C) == (0x12345678, False)


def test_engine_tile():
    rng = random.Random(41)
    engine = model.Engine()
    mode = 1
    words = model.standard_pattern(mode, "gauss")
    load_pattern(engine, 5, words)
    assert engine.pattern_memory[20:24] == words

    engine.command((0x2 << 60) | (mode << 4) | 5)
    assert engine.apb_read(0x004) == ((5 << 4) | (mode << 3), False)

    H = 4
    tile = random_tile(rng, H, mode)
    engine.command((0x1 << 60) | (H // 2 - 1))
    beats = model.tile_stream(tile, mode)
    engine.samples(beats[:100])
    assert engine.outputs() == []
    engine.samples(beats[100:])
    entries = schedule(words, mode)
    assert engine.outputs() == model.write_beats(model.resolve_tile(entries, mode, tile, H), H)


def test_engine_rejected_select_and_badcmd():
    engine = model.Engine()
    load_pattern(engine, 2, model.standard_pattern(0, "tent"))
    load_pattern(engine, 3, single_position_pattern([0] * 24, [(0, 0)] * 4))
    engine.command((0x2 << 60) | 2)
    engine.command((0x2 << 60) | (1 << 4) | 3)
    assert engine.apb_read(0x004) == ((2 << 4) | 0x2, False)
    engine.command(0x7 << 60)
    assert engine.apb_read(0x004) == ((2 << 4) | 0x6, False)

    # the old pattern stays in use
    tile = flat_tile(2, 0, (0x3C00, 0x4000, 0x0001, 0xC000))
    engine.command((0x1 << 60) | 0)
    engine.samples(model.tile_stream(tile, 0))
    output = engine.outputs()
    assert len(output) == 64
    assert all(data == 0xC000_0001_4000_3C00 * 0x1_0000_0000_0000_0001 for data, _ in output)

    engine.apb_write(0x004, 0x2)
    assert engine.apb_read(0x004) == ((2 << 4) | 0x4, False)
    engine.apb_write(0x004, 0xFF)
    assert engine.apb_read(0x004) == (2 << 4, False)


# Saturation flag (revision b)

def test_pack_saturates_boundaries():
    # 65520 is a tie between 65504 and 65536 and rounds to even, past the largest finite value
    assert model.pack_saturates(65520 << 35, 0)
    assert model.pack_saturates(-(65520 << 35), 0)
    assert model.pack_saturates(100000 << 35, 0)
    assert model.pack_saturates(model.TOTAL_MIN, 0)

    # 65504 and anything below the tie round to 65504: an ordinary result
    assert not model.pack_saturates(65504 << 35, 0)
    assert not model.pack_saturates((65520 << 35) - 1, 0)
    assert not model.pack_saturates(-(65520 << 35) + 1, 0)
    assert not model.pack_saturates(0, 0)

    # an overflow saturates unless a special flag decides the code
    assert model.pack_saturates(0, model.FLAG_OVF)
    assert model.pack_saturates(12345, model.FLAG_OVF | model.FLAG_OVF_NEG)
    for special in (model.FLAG_NAN, model.FLAG_PINF, model.FLAG_NINF):
        assert not model.pack_saturates(65520 << 35, special)
        assert not model.pack_saturates(0, special | model.FLAG_OVF)


def test_pack_saturates_against_ieee():
    # saturation is exactly where IEEE conversion of the total would give an infinity
    rng = random.Random(61)
    totals = [rng.randrange(model.TOTAL_MIN, model.TOTAL_MAX + 1) for _ in range(2000)]
    for _ in range(2000):
        near = (65520 << 35) + rng.randrange(-(1 << 36), 1 << 36)
        totals.extend((near, -near))
    seen = set()
    for total in totals:
        code = model.pack_channel(total, 0)
        ieee = model.float_to_fp16(math.ldexp(total, -35))
        saturated = model.pack_saturates(total, 0)
        assert saturated == (ieee & 0x7FFF == 0x7C00), hex(total)
        if saturated:
            assert code == (0xFBFF if total < 0 else 0x7BFF)
        seen.add((saturated, code in (0x7BFF, 0xFBFF)))
    assert seen == {(False, False), (False, True), (True, True)}


def test_band_saturation_follows_pixels():
    mode = 1
    entries = schedule(model.standard_pattern(mode, "lanczos"), mode)
    tile = flat_tile(2, mode, (0x7BFF, 0, 0, 0))
    band = model.band_columns(tile, 1)
    # a flat tile of 65504 resolves to exactly 65504: no saturation
    assert not any(model.band_saturation(entries, mode, band, 2))
    assert model.resolve_band(entries, mode, band, 2)[0] == 0x7BFF

    # pixel (21, 0), band 1 column 5 at position 1, with samples by the sign of their weights; the
    # stream holds column x - 1 at index x
    for entry in entries:
        n, weights, sample_indices = model.decode_entry(entry)
        code = 0x7BFF if weights[1] >= 0 else 0xFBFF
        tile[n // 3][21 + n % 3][sample_indices[1]] = code
    saturated = model.tile_saturation(entries, mode, tile, 2)
    assert saturated == [False, True, False, False]
    band = model.band_saturation(entries, mode, model.band_columns(tile, 1), 2)
    assert [p for p, flag in enumerate(band) if flag] == [9]


def test_sat_register():
    rng = random.Random(62)
    engine = model.SaturationEngine()
    mode = 0
    words = model.standard_pattern(mode, "lanczos")
    load_pattern(engine, 1, words)
    entries = schedule(words, mode)
    assert engine.apb_read(0x008) == (0, False)

    def run_tile(tile, H):
        engine.command((0x1 << 60) | (H // 2 - 1))
        engine.samples(model.tile_stream(tile, mode))
        assert len(engine.outputs()) == 32 * H

    # a select and a tile in one call: the tile uses the schedule of the select
    H = 2
    tile = random_tile(rng, H, mode)
    for entry in entries:
        n, weights, sample_indices = model.decode_entry(entry)
        code = 0x7BFF if weights[0] >= 0 else 0xFBFF
        tile[n // 3][50 + n % 3][sample_indices[0]] = code | (code << 16)
    engine.command((0x2 << 60) | 1)
    run_tile(tile, H)
    assert engine.apb_read(0x008) == (0x8, False)

    # sticky through a tile without saturation; a write of ones clears only the named slices
    run_tile(random_tile(rng, H, mode), H)
    assert engine.apb_read(0x008) == (0x8, False)
    assert engine.apb_write(0x008, 0xFFFFFFF7) is False
    assert engine.apb_read(0x008) == (0x8, False)
    assert engine.apb_write(0x008, 0x8) is False
    assert engine.apb_read(0x008) == (0, False)

    # the other registers are unchanged
    assert engine.apb_read(0x000) == (0x4D535201, False)
    assert engine.apb_read(0x004) == ((1 << 4), False)


# Saturation flag of revision c1: every code other than the channel's rounded value

NONFINITE_CODES = (0x7C00, 0xFC00, 0x7E00)


def test_flag_rules_of_a_channel():
    # rule "b" is the default and is pack_saturates
    for total, flags in ((65520 << 35, 0), (65504 << 35, 0), (0, model.FLAG_OVF), (0, model.FLAG_PINF)):
        assert model.pack_sets_flag(total, flags) == model.pack_saturates(total, flags)

    # infinities and NaNs set the flag of c1 alone, also over an overflow
    for special in (model.FLAG_NAN, model.FLAG_PINF, model.FLAG_NINF, model.FLAG_PINF | model.FLAG_NINF):
        for extra in (0, model.FLAG_OVF, model.FLAG_OVF | model.FLAG_OVF_NEG):
            assert model.pack_channel(0, special | extra) in NONFINITE_CODES
            assert model.pack_sets_flag(0, special | extra, "c1")
            assert not model.pack_sets_flag(0, special | extra, "b")

    # saturations set both; ordinary results neither
    assert model.pack_sets_flag(0, model.FLAG_OVF, "c1")
    assert model.pack_sets_flag(-(65520 << 35), 0, "c1")
    assert not model.pack_sets_flag(65504 << 35, 0, "c1")
    assert not model.pack_sets_flag(0, 0, "c1")

    with pytest.raises(ValueError):
        model.pack_sets_flag(0, 0, "c")
    with pytest.raises(ValueError):
        model.SaturationEngine("a")


def test_flag_c1_against_rounded_value():
    # c1 sets the flag exactly where the code is not the total's IEEE rounding, or the code is not finite
    rng = random.Random(63)
    cases = [(rng.randrange(model.TOTAL_MIN, model.TOTAL_MAX + 1), 0) for _ in range(2000)]
    for _ in range(1000):
        near = (65520 << 35) + rng.randrange(-(1 << 36), 1 << 36)
        cases.extend(((near, 0), (-near, 0)))
    cases.extend((rng.randrange(model.TOTAL_MIN, model.TOTAL_MAX + 1), rng.randrange(1, 32)) for _ in range(2000))
    seen = set()
    for total, flags in cases:
        code = model.pack_channel(total, flags)
        if flags & (model.FLAG_NAN | model.FLAG_PINF | model.FLAG_NINF):
            differs = True
        elif flags & model.FLAG_OVF:
            # the exact sum lies outside the accumulator's range, far above 65504
            differs = True
        else:
            differs = code != model.float_to_fp16(math.ldexp(total, -35))
        assert model.pack_sets_flag(total, flags, "c1") == differs, (hex(total), flags)
        seen.add((differs, code in NONFINITE_CODES))
    assert seen == {(False, False), (True, False), (True, True)}


def test_band_flag_c1_follows_codes():
    # per pixel, c1's flag is b's or a channel with an infinity or NaN code
    rng = random.Random(64)
    for mode in MODES:
        entries = schedule(model.standard_pattern(mode, "lanczos"), mode)
        samples = model.samples_per_pixel(mode)
        tile = random_tile(rng, 2, mode, largest_exponent=30)
        for _ in range(8):
            r, c, s = rng.randrange(4), rng.randrange(66), rng.randrange(samples)
            channel = rng.randrange(4)
            code = rng.choice((0x7C00, 0xFC00, 0x7E00, 0x7C01))
            tile[r][c][s] = tile[r][c][s] & ~(0xFFFF << (16 * channel)) | code << (16 * channel)
        seen = set()
        for j in range(4):
            band = model.band_columns(tile, j)
            pixels = model.resolve_band(entries, mode, band, 2)
            b = model.band_saturation(entries, mode, band, 2)
            assert b == model.band_saturation(entries, mode, band, 2, "b")
            c1 = model.band_saturation(entries, mode, band, 2, "c1")
            for pixel, b_flag, c1_flag in zip(pixels, b, c1):
                nonfinite = any((pixel >> (16 * channel)) & 0xFFFF in NONFINITE_CODES for channel in range(4))
                assert c1_flag == (b_flag or nonfinite)
                seen.add((b_flag, nonfinite))
        assert (False, True) in seen and (False, False) in seen, seen
        assert model.tile_saturation(entries, mode, tile, 2, "c1") == [
            any(model.band_saturation(entries, mode, model.band_columns(tile, j), 2, "c1")) for j in range(4)]


def test_sat_register_c1():
    # a tile with an infinity and no saturation sets the bit of its slice under c1's rule alone
    mode = 0
    words = model.standard_pattern(mode, "box")
    tile = flat_tile(2, mode, (0x3C00, 0x3C00, 0x3C00, 0x3C00))
    tile[1][1 + 40][0] = 0x3C00_3C00_3C00_7C00
    bits = {}
    for rule in model.FLAG_RULES:
        engine = model.SaturationEngine(rule)
        load_pattern(engine, 1, words)
        engine.command((0x2 << 60) | 1)
        engine.command((0x1 << 60) | 0)
        engine.samples(model.tile_stream(tile, mode))
        assert len(engine.outputs()) == 64
        bits[rule] = engine.apb_read(0x008)
    assert bits == {"b": (0, False), "c1": (0x4, False)}
