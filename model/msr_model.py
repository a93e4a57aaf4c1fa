"""Bit-accurate reference model of the Bilberry-MSR resolve engine."""

import math

FLAG_NAN = 1
FLAG_PINF = 2
FLAG_NINF = 4
FLAG_OVF = 8
FLAG_OVF_NEG = 16

TOTAL_MIN = -(1 << 52)
TOTAL_MAX = (1 << 52) - 1

ID_VALUE = 0x4D535201
OPCODE_TILE = 0x1
OPCODE_SELECT = 0x2

KERNELS = ("tent", "box", "gauss", "lanczos")


def samples_per_pixel(mode):
    return 8 if mode else 4


# FP16 conversion

def _round_shift(value, shift):
    """value * 2^-shift for value >= 0, rounded to nearest even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def _fp16_magnitude(magnitude, scale):
    """Unsigned FP16 code of magnitude * 2^-scale (RNE); a code above 0x7BFF means overflow."""
    exponent = magnitude.bit_length() - 1 - scale
    biased = max(exponent + 15, 1)
    mantissa = _round_shift(magnitude, scale + biased - 25)

    # a mantissa that rounds up to 2048 carries into the exponent field
    return ((biased - 1) << 10) + mantissa


def fp16_to_float(h):
    sign = -1.0 if h & 0x8000 else 1.0
    exponent = (h >> 10) & 0x1F
    mantissa = h & 0x3FF
    if exponent == 31:
        return sign * math.inf if mantissa == 0 else math.nan
    if exponent == 0:
        return sign * math.ldexp(mantissa, -24)
    return sign * math.ldexp(1024 + mantissa, exponent - 25)


def float_to_fp16(x):
    """IEEE conversion with round to nearest even (overflow gives infinity)."""
    if math.isnan(x):
        return 0x7E00
    sign = 0x8000 if math.copysign(1.0, x) < 0 else 0
    if math.isinf(x):
        return sign | 0x7C00
    numerator, denominator = abs(x).as_integer_ratio()
    if numerator == 0:
        return sign
    code = _fp16_magnitude(numerator, denominator.bit_length() - 1)
    return sign | min(code, 0x7C00)


# Lane arithmetic

def lane_product(h, weight):
    """Product of one FP16 channel and a weight in units of 2^-35, and its special flags."""
    sign = (h >> 15) & 1
    exponent = (h >> 10) & 0x1F
    mantissa = h & 0x3FF

    # specials contribute nothing to the total; their flags decide the result
    if exponent == 31:
        if mantissa != 0 or weight == 0:
            return 0, FLAG_NAN
        if (weight > 0) == (sign == 0):
            return 0, FLAG_PINF
        return 0, FLAG_NINF

    if exponent == 0:
        significand = mantissa
        exponent = 1
    else:
        significand = 1024 + mantissa
    product = (significand * weight) << (exponent - 1)
    if sign:
        product = -product
    return product, 0


def accumulate_channel(total, flags, product, product_flags):
    """Add one product to a 53-bit channel total; returns the new (total, flags)."""
    flags |= product_flags
    total += product
    if total < TOTAL_MIN or total > TOTAL_MAX:
        # the first overflow fixes the saturation sign
        if not flags & FLAG_OVF:
            flags |= FLAG_OVF
            if product < 0:
                flags |= FLAG_OVF_NEG
        total = ((total - TOTAL_MIN) & ((1 << 53) - 1)) + TOTAL_MIN
    return total, flags


def pack_channel(total, flags):
    """FP16 code of a channel total (signed, LSB 2^-35) and its flags."""
    if flags & FLAG_NAN or (flags & FLAG_PINF and flags & FLAG_NINF):
        return 0x7E00
    if flags & FLAG_PINF:
        return 0x7C00
    if flags & FLAG_NINF:
        return 0xFC00
    if flags & FLAG_OVF:
        return 0xFBFF if flags & FLAG_OVF_NEG else 0x7BFF
    if total == 0:
        return 0x0000
    sign = 0x8000 if total < 0 else 0
    code = _fp16_magnitude(abs(total), 35)
    return sign | min(code, 0x7BFF)


# Pattern words

def make_pattern(positions, orders, kernels):
    """Four 256-bit pattern words from positions[q][i] = (x, y), orders[q][j], kernels[q][i]."""
    words = []
    for q in range(4):
        if len(positions[q]) > 8 or len(orders[q]) > 8 or len(kernels[q]) > 24:
            raise ValueError("too many fields for quad position %d" % q)
        word = 0

        for i, (x, y) in enumerate(positions[q]):
            if not (0 <= x < 16 and 0 <= y < 16):
                raise ValueError("position out of range: (%d, %d)" % (x, y))
            word |= (x | (y << 4)) << (8 * i)

        for j, entry in enumerate(orders[q]):
            if not 0 <= entry < 8:
                raise ValueError("visit order entry out of range: %d" % entry)
            word |= entry << (64 + 3 * j)

        for i, value in enumerate(kernels[q]):
            if not -64 <= value <= 63:
                raise ValueError("kernel value out of range: %d" % value)
            word |= (value & 0x7F) << (88 + 7 * i)

        words.append(word)
    return words


def decode_pattern(words):
    """(positions, orders, kernels) of four pattern words, with every field decoded."""
    positions = []
    orders = []
    kernels = []
    for word in words:
        positions.append([((word >> (8 * i)) & 0xF, (word >> (8 * i + 4)) & 0xF) for i in range(8)])
        orders.append([(word >> (64 + 3 * j)) & 0x7 for j in range(8)])
        kernel = []
        for i in range(24):
            value = (word >> (88 + 7 * i)) & 0x7F
            kernel.append(value - 128 if value & 0x40 else value)
        kernels.append(kernel)
    return positions, orders, kernels


def standard_kernel(name):
    """24 kernel values at distances i/16 pixel, scaled to a peak of 63."""
    values = []
    for i in range(24):
        distance = i / 16
        if name == "tent":
            value = 63 * (24 - i) / 24
        elif name == "box":
            value = 63 if i < 8 else 0
        elif name == "gauss":
            value = 63 * math.exp(-distance * distance / (2 * 0.5 * 0.5))
        elif name == "lanczos":
            value = 63 * _sinc(distance) * _sinc(distance / 2)
        else:
            raise ValueError("unknown kernel: %s" % name)
        values.append(int(math.floor(value + 0.5)))
    return values


def _sinc(x):
    if x == 0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


# sample positions in 1/16 pixel from the pixel centre, as commonly used for 4x and 8x
STANDARD_OFFSETS = {
    0: [(-2, -6), (6, -2), (-6, 2), (2, 6)],
    1: [(1, -3), (-1, 3), (5, 1), (-3, -5), (-5, 5), (-7, -1), (3, 7), (7, -7)],
}


def standard_pattern(mode, kernel="tent"):
    """Conflict-free standard pattern: same positions at every quad position, lower row rotated by two."""
    samples = samples_per_pixel(mode)

    # field v + 8 puts the sample at (2v + 1)/32 pixel, the centre of its 1/16 cell
    sample_positions = [(x + 8, y + 8) for x, y in STANDARD_OFFSETS[mode]]
    upper_order = list(range(samples))
    lower_order = [(j + 2) % samples for j in range(samples)]
    kernel_values = standard_kernel(kernel)

    positions = [sample_positions] * 4
    orders = [upper_order, upper_order, lower_order, lower_order]
    kernels = [kernel_values] * 4
    return make_pattern(positions, orders, kernels)


# Weight generation

def raw_weights(words, mode):
    """raw[q][k] = kern_q[ix] * kern_q[iy] for every quad position and step."""
    samples = samples_per_pixel(mode)
    positions, orders, kernels = decode_pattern(words)
    raw = []
    for q in range(4):
        qx = q & 1
        qy = q >> 1
        row = []
        for k in range(9 * samples):
            n = k // samples
            nx = n % 3 - 1
            ny = n // 3 - 1
            s = orders[q][k % samples] & (samples - 1)
            neighbour = ((qx + nx) & 1) + 2 * ((qy + ny) & 1)
            px, py = positions[neighbour][s]
            ix = abs(32 * nx + 2 * px - 15) >> 1
            iy = abs(32 * ny + 2 * py - 15) >> 1
            row.append(kernels[q][ix] * kernels[q][iy])
        raw.append(row)
    return raw


def pattern_rejected(raw):
    for row in raw:
        total = sum(row)
        if total <= 0:
            return True
        for value in row:
            if 2048 * value > 2047 * total or value < -total:
                return True
    return False


def cumulative_round(row):
    """Weights of one quad position; they sum to exactly 2048."""
    total = sum(row)
    weights = []
    partial = 0
    previous = 0
    for value in row:
        partial += value
        current = (2048 * partial + total // 2) // total
        weights.append(current - previous)
        previous = current
    return weights


def make_entry(n, weights, sample_indices):
    """64-bit schedule entry from the neighbour index and the four (weight, sample index) fields."""
    entry = n & 0xF
    for q in range(4):
        if not -2048 <= weights[q] <= 2047:
            raise ValueError("weight out of range: %d" % weights[q])
        entry |= (weights[q] & 0xFFF) << (4 + 15 * q)
        entry |= (sample_indices[q] & 0x7) << (4 + 15 * q + 12)
    return entry


def decode_entry(entry):
    """(n, weights[4], sample_indices[4]) of a schedule entry, weights signed."""
    n = entry & 0xF
    weights = []
    sample_indices = []
    for q in range(4):
        weight = (entry >> (4 + 15 * q)) & 0xFFF
        weights.append(weight - 4096 if weight & 0x800 else weight)
        sample_indices.append((entry >> (4 + 15 * q + 12)) & 0x7)
    return n, weights, sample_indices


def generate_schedule(words, mode):
    """(accepted, entries); a rejected pattern gives no entries."""
    samples = samples_per_pixel(mode)
    raw = raw_weights(words, mode)
    if pattern_rejected(raw):
        return False, []

    _, orders, _ = decode_pattern(words)
    weights = [cumulative_round(row) for row in raw]
    entries = []
    for k in range(9 * samples):
        sample_indices = [orders[q][k % samples] & (samples - 1) for q in range(4)]
        entries.append(make_entry(k // samples, [weights[q][k] for q in range(4)], sample_indices))
    return True, entries


# Resolve

def band_pixel(p):
    """(x, y, pos) of pixel p of band order."""
    quad_row = p // 32
    quad = (p % 32) // 4
    pos = p % 4
    return 2 * quad + (pos & 1), 2 * quad_row + (pos >> 1), pos


def resolve_band(entries, mode, band_samples, H):
    """16 H pixel words in band order; band_samples[r][cl][s] for stream rows -1..H, local columns 0..17."""
    samples = samples_per_pixel(mode)
    steps = [decode_entry(entries[k]) for k in range(9 * samples)]
    pixels = []
    for p in range(16 * H):
        x, y, pos = band_pixel(p)
        totals = [0, 0, 0, 0]
        flags = [0, 0, 0, 0]
        for n, weights, sample_indices in steps:
            # 4x addresses the banks with s[1:0] only
            sample = sample_indices[pos] & (samples - 1)
            word = band_samples[y + n // 3][x + n % 3][sample]
            weight = weights[pos]
            for channel in range(4):
                product, product_flags = lane_product((word >> (16 * channel)) & 0xFFFF, weight)
                totals[channel], flags[channel] = accumulate_channel(
                    totals[channel], flags[channel], product, product_flags)

        pixel = 0
        for channel in range(4):
            pixel |= pack_channel(totals[channel], flags[channel]) << (16 * channel)
        pixels.append(pixel)
    return pixels


def band_columns(tile_samples, j):
    """Rows of band j: tile columns 16j-1 .. 16j+16 (stream columns 16j .. 16j+17)."""
    return [row[16 * j:16 * j + 18] for row in tile_samples]


def resolve_tile(entries, mode, tile_samples, H):
    """pixels[y][x] of a tile; tile_samples[r][c][s] for stream rows -1..H and columns -1..64."""
    pixels = [[0] * 64 for _ in range(H)]
    for j in range(4):
        band = resolve_band(entries, mode, band_columns(tile_samples, j), H)
        for p, pixel in enumerate(band):
            x, y, _ = band_pixel(p)
            pixels[y][16 * j + x] = pixel
    return pixels


# Streams

def _pixel_beats(samples):
    beats = []
    for first in range(0, len(samples), 4):
        beat = 0
        for i in range(4):
            beat |= samples[first + i] << (64 * i)
        beats.append(beat)
    return beats


def tile_stream(tile_samples, mode):
    """256-bit beats of a tile in stream order, S/4 beats a pixel."""
    samples = samples_per_pixel(mode)
    beats = []
    for row in tile_samples:
        for pixel in row:
            beats.extend(_pixel_beats(pixel[:samples]))
    return beats


def band_stream(tile_samples, mode, j):
    """Beats that slice j receives: its columns 16j-1 .. 16j+16 in stream order."""
    return tile_stream(band_columns(tile_samples, j), mode)


def tile_from_stream(beats, mode, H):
    """tile_samples[r][c][s] of a tile's stream (inverse of tile_stream)."""
    samples = samples_per_pixel(mode)
    beats_per_pixel = samples // 4
    if len(beats) != 66 * (H + 2) * beats_per_pixel:
        raise ValueError("a tile of %d rows takes %d beats, got %d"
                         % (H, 66 * (H + 2) * beats_per_pixel, len(beats)))
    tile = []
    index = 0
    for _ in range(H + 2):
        row = []
        for _ in range(66):
            pixel = []
            for beat in beats[index:index + beats_per_pixel]:
                pixel.extend((beat >> (64 * i)) & ((1 << 64) - 1) for i in range(4))
            index += beats_per_pixel
            row.append(pixel)
        tile.append(row)
    return tile


def write_beats(pixels, H):
    """(128-bit data, last) beats of a tile on the write path, rows in raster order."""
    beats = []
    for y in range(H):
        for i in range(32):
            data = pixels[y][2 * i] | (pixels[y][2 * i + 1] << 64)
            beats.append((data, y == H - 1 and i == 31))
    return beats


# Bank conflicts

def _bank_read(x, y, n, sample, mode):
    """(bank, address key) of one lane read; rows of one step always sit in different slots."""
    column = x + n % 3
    row = y + n // 3
    bank = 4 * (column & 1) + (sample & 3)
    high_sample = (sample >> 2) & 1 if mode else 0
    return bank, (row, column >> 1, high_sample)


def group_conflict_cycles(entries, mode, lanes, H):
    """Extra cycles from bank conflicts (revision a) for every group of one band of H rows."""
    samples = samples_per_pixel(mode)
    steps = [decode_entry(entries[k]) for k in range(9 * samples)]
    pixel_count = 16 * H
    result = []
    for first in range(0, pixel_count, lanes):
        members = [band_pixel(p) for p in range(first, min(first + lanes, pixel_count))]
        extra = 0
        for n, _, sample_indices in steps:
            # a bank takes one cycle for each distinct address asked of it
            addresses = {}
            for x, y, pos in members:
                bank, address = _bank_read(x, y, n, sample_indices[pos] & (samples - 1), mode)
                addresses.setdefault(bank, set()).add(address)
            extra += max(len(group) for group in addresses.values()) - 1
        result.append(extra)
    return result


def conflict_cycles(entries, mode, lanes):
    """Extra cycles of the worst group; with four lanes every group has the same count."""
    return max(group_conflict_cycles(entries, mode, lanes, 64))


# Top

class Engine:
    """Command, sample, write and APB behaviour of msr_top, one transfer at a time."""

    def __init__(self):
        # the pattern SRAM has no reset; zero stands for its unknown contents
        self.pattern_memory = [0] * 64
        self.staging = [0] * 8
        self.schedule = None
        self.mode = 0
        self.pattern = 0
        self.rejected = False
        self.badcmd = False
        self.pending_commands = []
        self.pending_beats = []
        self.written = []

    # APB registers

    def apb_write(self, addr, data):
        """Returns PSLVERR."""
        data &= 0xFFFFFFFF
        if addr in (0x000, 0x008):
            return False
        if addr == 0x004:
            if data & 0x2:
                self.rejected = False
            if data & 0x4:
                self.badcmd = False
            return False
        if 0x010 <= addr <= 0x02C and addr % 4 == 0:
            self.staging[(addr - 0x010) // 4] = data
            return False
        if addr == 0x030:
            word = 0
            for i, part in enumerate(self.staging):
                word |= part << (32 * i)
            self.pattern_memory[data & 0x3F] = word
            return False
        return True

    def apb_read(self, addr):
        """Returns (data, PSLVERR)."""
        if addr == 0x000:
            return ID_VALUE, False
        if addr == 0x004:
            return self.status(), False
        if addr == 0x008:
            return 0, False
        if 0x010 <= addr <= 0x02C and addr % 4 == 0:
            return self.staging[(addr - 0x010) // 4], False
        if addr == 0x030:
            return 0, False
        return 0, True

    def status(self):
        # busy reads 0: the model finishes a SELECT within the command call
        value = 0
        value |= int(self.rejected) << 1
        value |= int(self.badcmd) << 2
        value |= self.mode << 3
        value |= self.pattern << 4
        return value

    # Command and sample ports

    def command(self, word):
        self.pending_commands.append(word & ((1 << 64) - 1))
        self._run()

    def samples(self, beats):
        self.pending_beats.extend(beats)
        self._run()

    def outputs(self):
        """Write-path beats (data, last) produced since the last call."""
        beats = self.written
        self.written = []
        return beats

    def _run(self):
        while self.pending_commands:
            word = self.pending_commands[0]
            opcode = (word >> 60) & 0xF

            if opcode == OPCODE_TILE:
                H = 2 * ((word & 0x1F) + 1)
                count = 66 * (H + 2) * samples_per_pixel(self.mode) // 4
                if len(self.pending_beats) < count:
                    return
                if self.schedule is None:
                    raise RuntimeError("TILE before any accepted SELECT: the schedule is undefined")
                beats = self.pending_beats[:count]
                del self.pending_beats[:count]
                tile = tile_from_stream(beats, self.mode, H)
                pixels = resolve_tile(self.schedule, self.mode, tile, H)
                self.written.extend(write_beats(pixels, H))

            elif opcode == OPCODE_SELECT:
                pattern = word & 0xF
                mode = (word >> 4) & 1
                accepted, entries = generate_schedule(self.pattern_memory[4 * pattern:4 * pattern + 4], mode)
                if accepted:
                    self.schedule = entries
                    self.mode = mode
                    self.pattern = pattern
                else:
                    self.rejected = True

            else:
                self.badcmd = True

            self.pending_commands.pop(0)


# Saturation flag (revision b, and revision c1 by FLAG_RULES)

SAT_ADDRESS = 0x008


def pack_saturates(total, flags):
    """True when msr_pack limits a channel to the largest finite magnitude (0x7BFF or 0xFBFF).

    That is an accumulator overflow, or a total whose rounded magnitude lies above 65504 (65520 or
    more). A total between 65504 and 65520 rounds to 65504 as an ordinary result, and infinities and
    NaNs take codes of their own, also over an overflow."""
    if flags & (FLAG_NAN | FLAG_PINF | FLAG_NINF):
        return False
    if flags & FLAG_OVF:
        return True
    if total == 0:
        return False
    return _fp16_magnitude(abs(total), 35) > 0x7BFF


# Rules of the flag. Revision b sets it on a saturation alone; revision c1 on every channel that msr_pack
# gives a code other than its rounded value: a saturation or an infinity or NaN code (0x7C00, 0xFC00,
# 0x7E00, from the infinity and NaN flags, also over an overflow).
FLAG_RULES = ("b", "c1")
NONFINITE_FLAGS = FLAG_NAN | FLAG_PINF | FLAG_NINF


def pack_sets_flag(total, flags, rule="b"):
    """True when a channel of a pixel sets the saturation flag under the rule of a revision."""
    if rule not in FLAG_RULES:
        raise ValueError("unknown flag rule: %r" % (rule,))
    if rule == "c1" and flags & NONFINITE_FLAGS:
        return True
    return pack_saturates(total, flags)


def band_channel_totals(entries, mode, band_samples, H):
    """(totals, flags) of the four channels of every pixel of band order, as the lanes leave them."""
    samples = samples_per_pixel(mode)
    steps = [decode_entry(entries[k]) for k in range(9 * samples)]
    result = []
    for p in range(16 * H):
        x, y, pos = band_pixel(p)
        totals = [0, 0, 0, 0]
        flags = [0, 0, 0, 0]
        for n, weights, sample_indices in steps:
            word = band_samples[y + n // 3][x + n % 3][sample_indices[pos] & (samples - 1)]
            for channel in range(4):
                product, product_flags = lane_product((word >> (16 * channel)) & 0xFFFF, weights[pos])
                totals[channel], flags[channel] = accumulate_channel(
                    totals[channel], flags[channel], product, product_flags)
        result.append((totals, flags))
    return result


def band_saturation(entries, mode, band_samples, H, rule="b"):
    """For every pixel of band order, whether any of its channels sets the flag: under rule "b" a
    saturation, under rule "c1" also an infinity or NaN code."""
    return [any(pack_sets_flag(total, flag, rule) for total, flag in zip(totals, flags))
            for totals, flags in band_channel_totals(entries, mode, band_samples, H)]


def tile_saturation(entries, mode, tile_samples, H, rule="b"):
    """For each slice, whether its band of the tile holds a channel that sets the flag under the rule."""
    return [any(band_saturation(entries, mode, band_columns(tile_samples, j), H, rule)) for j in range(4)]


class SaturationEngine(Engine):
    """Engine of revision b: the SAT register holds the four slices' sticky saturation flags.

    A write clears the flags whose bits are 1; a new saturation is recorded when its tile runs. The
    rule (FLAG_RULES) selects revision b's flag or revision c1's, which infinity and NaN codes set too."""

    def __init__(self, rule="b"):
        super().__init__()
        if rule not in FLAG_RULES:
            raise ValueError("unknown flag rule: %r" % (rule,))
        self.rule = rule
        self.saturated = [False] * 4

    def sat_word(self):
        return sum(int(flag) << j for j, flag in enumerate(self.saturated))

    def apb_write(self, addr, data):
        if addr == SAT_ADDRESS:
            self.saturated = [flag and not (data >> j) & 1 for j, flag in enumerate(self.saturated)]
            return False
        return super().apb_write(addr, data)

    def apb_read(self, addr):
        if addr == SAT_ADDRESS:
            return self.sat_word(), False
        return super().apb_read(addr)

    def _tile_bands(self, word):
        """Saturation of each band of a TILE that can run now, else none."""
        if (word >> 60) & 0xF != OPCODE_TILE or self.schedule is None:
            return [False] * 4
        H = 2 * ((word & 0x1F) + 1)
        count = 66 * (H + 2) * samples_per_pixel(self.mode) // 4
        if len(self.pending_beats) < count:
            return [False] * 4
        tile = tile_from_stream(self.pending_beats[:count], self.mode, H)
        return tile_saturation(self.schedule, self.mode, tile, H, self.rule)

    def _run(self):
        # The engine gets one command at a time, so that each TILE is judged with the mode and
        # schedule in force for it
        queued = self.pending_commands
        self.pending_commands = []
        while queued:
            word = queued.pop(0)
            bands = self._tile_bands(word)
            self.pending_commands = [word]
            super()._run()
            if self.pending_commands:
                # a TILE still waiting for its beats
                self.pending_commands.extend(queued)
                return
            self.saturated = [old or new for old, new in zip(self.saturated, bands)]
