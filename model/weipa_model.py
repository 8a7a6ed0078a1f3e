import functools
import math

import numpy as np

CHANNELS = 4
SLOTS = 8
RING = 4096
COUNT_MODULUS = 1 << 24
SPREADING_FACTORS = range(5, 13)
RUN_LENGTH = 5
SYNC_WINDOWS = 10
HALFBAND = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]

KIND_SEARCH = 0
KIND_SYNC = 1
KIND_DATA = 2

WORD_START = 5
WORD_SYMBOL = 6
WORD_END = 7

END_DONE = 0
END_RELEASED = 1
END_CHANNEL_OFF = 2


# sine port

TABLE = [round(8191 * math.sin(2 * math.pi * i / 512)) for i in range(128)] + [8191]
DIFFERENCE = [TABLE[i + 1] - TABLE[i] for i in range(128)]


def quarter_wave(x):
    index = x >> 7
    if index == 128:
        return 8191
    return TABLE[index] + ((DIFFERENCE[index] * (x & 127) + 64) >> 7)


def sine(phase):
    quadrant = (phase >> 14) & 3
    rest = phase & 0x3FFF
    value = quarter_wave(rest if quadrant in (0, 2) else 16384 - rest)
    return value if quadrant < 2 else -value


def cosine(phase):
    return sine((phase + 16384) & 0xFFFF)


SINE = np.array([sine(p) for p in range(65536)], dtype=np.int64)
COSINE = np.roll(SINE, -16384)


# channelizer

def wrap20(value):
    return ((value + (1 << 19)) & 0xFFFFF) - (1 << 19)


def mix(xi, xq, theta):
    c = cosine(theta)
    s = sine(theta)
    mi = xi * c + xq * s
    mq = xq * c - xi * s
    return (mi + 4096) >> 13, (mq + 4096) >> 13


def round_chip(total):
    value = (total + 65536 - (1 if total < 0 else 0)) >> 17
    return max(-128, min(127, value))


class Channel:
    def __init__(self):
        self.restart()

    def restart(self):
        self.phase = 0
        self.samples = 0
        self.outputs = 0
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.delays = [[0, 0, 0], [0, 0, 0]]
        self.line = [[0] * 11, [0] * 11]

    def integrate(self, part, y):
        i = self.integrators[part]
        i[0] = wrap20(i[0] + y)
        i[1] = wrap20(i[1] + i[0])
        i[2] = wrap20(i[2] + i[1])

    def comb(self, part):
        d = self.delays[part]
        value = self.integrators[part][2]
        for stage in range(3):
            value, d[stage] = wrap20(value - d[stage]), value
        return value

    def halfband(self, part):
        return sum(h * x for h, x in zip(HALFBAND, self.line[part]))

    def push(self, xi, xq, frequency):
        theta = self.phase >> 8
        self.phase = (self.phase + frequency) & 0xFFFFFF
        mixed = mix(xi, xq, theta)
        for part in range(2):
            self.integrate(part, mixed[part])
        self.samples += 1
        if self.samples % 4:
            return None

        for part in range(2):
            self.line[part] = [self.comb(part)] + self.line[part][:10]
        self.outputs += 1
        if self.outputs % 2:
            return None
        return round_chip(self.halfband(0)), round_chip(self.halfband(1))


def chip_word(chip):
    return ((chip[0] & 0xFF) << 8) | (chip[1] & 0xFF)


# chip counts wrap at 2^24 and are compared on their difference

def wrap_count(value):
    return value % COUNT_MODULUS


def is_after(a, b):
    return 0 < (a - b) % COUNT_MODULUS < COUNT_MODULUS // 2


# chip memory

def ring_location(number):
    position = number % RING
    return position >> 2, position & 3


# run counts the chips since the channel's restart, up to the ring length
class ChipMemory:
    def __init__(self):
        self.ring = np.zeros((CHANNELS, RING, 2), dtype=np.int64)
        self.count = [0] * CHANNELS
        self.run = [0] * CHANNELS

    # the ring is cleared as after reset, so that a window reaching back before the
    # restart reads zeros here and differs from the rtl's old chips
    def restart(self, channel, start=0):
        self.count[channel] = start
        self.run[channel] = 0
        self.ring[channel] = 0

    def write(self, channel, chip):
        self.ring[channel, self.count[channel] % RING] = chip
        self.count[channel] = wrap_count(self.count[channel] + 1)
        self.run[channel] = min(self.run[channel] + 1, RING)
        return self.count[channel]

    def word(self, channel, address):
        value = 0
        for lane in range(4):
            value |= chip_word(self.ring[channel, 4 * address + lane]) << (16 * lane)
        return value

    def window(self, channel, start, length):
        positions = (start + np.arange(length)) % RING
        return self.ring[channel, positions]


# search grid

GRID_SPAN = 4096


# the sf11 and sf12 grids of a channel follow the sample count from its restart, so that the channels'
# grid points keep their 512-chip spacing whatever CHIP_START and the sample of the enabling commit
def grid_offset(sample, chip_start):
    return ((sample >> 3) - chip_start) % GRID_SPAN & ~15


def window_index(channel, sf, end, offset=0):
    half = 1 << (sf - 1)
    point = end + 512 * channel + (offset if sf >= 11 else 0)
    if point % half:
        return None
    return wrap_count(point) // half


# dechirp

def reference_phase(n, sf):
    return (((n * n) << (15 - sf)) - (n << 15)) & 0xFFFF


def dechirp(chips, sf, down):
    n = np.arange(len(chips), dtype=np.int64)
    phase = reference_phase(n, sf)
    c = COSINE[phase]
    s = SINE[phase]
    xr = chips[:, 0]
    xi = chips[:, 1]
    if down:
        yr = xr * c - xi * s
        yi = xi * c + xr * s
    else:
        yr = xr * c + xi * s
        yi = xi * c - xr * s
    return (yr + 32) >> 6, (yi + 32) >> 6


def point_word(real, imag):
    return ((int(real) & 0xFFFF) << 16) | (int(imag) & 0xFFFF)


def bank_location(address, sf, pair):
    if sf == 12:
        pair = address >> 11
    low = address & 0x7FF
    parity = bin(low).count("1") & 1
    return 2 * pair + parity, low >> 1


# transform engine

def saturate16(value):
    return np.clip(value, -32768, 32767)


def butterfly_stage(real, imag, sf, stage):
    h = len(real) >> (stage + 1)
    real = real.reshape(-1, 2, h)
    imag = imag.reshape(-1, 2, h)
    ar, br = real[:, 0], real[:, 1]
    ai, bi = imag[:, 0], imag[:, 1]

    theta = (np.arange(h, dtype=np.int64) << stage) << (16 - sf)
    c = COSINE[theta]
    s = SINE[theta]
    dr = ar - br
    di = ai - bi
    pr = dr * c + di * s
    pi = di * c - dr * s

    real = np.stack([(ar + br + 1) >> 1, saturate16((pr + 8192) >> 14)], axis=1)
    imag = np.stack([(ai + bi + 1) >> 1, saturate16((pi + 8192) >> 14)], axis=1)
    return real.reshape(-1), imag.reshape(-1)


def bit_reverse(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)


def transform(real, imag, sf):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    for stage in range(sf):
        real, imag = butterfly_stage(real, imag, sf, stage)
    return real, imag


@functools.lru_cache(maxsize=None)
def output_bins(sf):
    return np.array([bit_reverse(i, sf) for i in range(1 << sf)])


def spectrum(real, imag, sf):
    order = output_bins(sf)
    bins_real = np.empty_like(real)
    bins_imag = np.empty_like(imag)
    bins_real[order] = real
    bins_imag[order] = imag
    return bins_real, bins_imag


# peak unit

def peak(bins_real, bins_imag):
    magnitude = bins_real * bins_real + bins_imag * bins_imag
    best = int(np.argmax(magnitude))
    return best, int(magnitude[best])


def make_tag(kind, channel, sf, slot=0, parity=0):
    return (kind << 14) | (channel << 12) | ((sf - 5) << 9) | (slot << 6) | (parity << 5)


def near(a, b, n):
    return (a - b) % n in (0, 1, n - 1)


class History:
    def __init__(self):
        self.runs = {}

    def update(self, key, bin_, magnitude, threshold, n):
        if magnitude < max(threshold, 1):
            self.runs.pop(key, None)
            return False
        run = self.runs.get(key)
        if run and near(bin_, run[1], n):
            run[0] += 1
        else:
            run = [1, bin_]
            self.runs[key] = run
        return run[0] >= RUN_LENGTH

    def clear(self, channel, sf=None):
        for key in list(self.runs):
            if key[0] == channel and sf in (None, key[1]):
                del self.runs[key]


# outbound words

def word_head(kind, channel, sf, slot):
    return (kind << 28) | (channel << 26) | ((sf - 5) << 23) | (slot << 20)


def start_words(channel, sf, slot, offset, first_chip):
    second = ((offset & 0xFFF) << 20) | (first_chip & 0xFFFFF)
    return [word_head(WORD_START, channel, sf, slot), second]


def symbol_word(channel, sf, slot, index, value):
    return word_head(WORD_SYMBOL, channel, sf, slot) | ((index & 0xFF) << 12) | (value & 0xFFF)


def end_word(channel, sf, slot, reason):
    return word_head(WORD_END, channel, sf, slot) | (reason << 18)


# sync

# the tone of sync window j is (bin + j n/2) mod n, which the windows over the down-chirps share within a bin. The
# run of the strongest window is the windows from it back and on to the nearest results whose tones step by more
# than a bin; a window without a result neither breaks nor extends it. The fine timing from u and the tone gives the
# start of every window within its symbol, so the first window p wholly inside the down-chirps is one of every other
# window, p_a or p_a + 2 beside the strongest. Each placement gives every window its share of the power of a window
# wholly inside them, and the sign of the difference of the two squared errors over the windows with a result, the
# strongest taken as full, chooses it. A window outside the run counts as silent, so a tone or a rise that a frame
# on another channel puts into one window moves one term and not the choice. Windows without a result are None
SYNC_SCALE = 16


# four significant bits of a magnitude: its exponent and the three bits below the leading one
def magnitude_code(magnitude):
    exponent = max(magnitude.bit_length() - 4, 0)
    return exponent, (magnitude >> exponent) & 7


# SYNC_SCALE times the power share (v/32)^2, rounded
def share(v):
    return (v * v + 32) >> 6


# for windows p_a - 1 to p_a + 4 with p_a starting (2i + 1)/32 of a symbol past a boundary: the expected shares
# with the first window wholly inside the down-chirps at p_a and at p_a + 2, as the pair of the coefficient of
# the window's magnitude and that of the strongest's in the difference of the squared errors
def placement_weights(i):
    rise, fall, low, early = share(2 * i + 17), share(31 - 2 * i), share(15 - 2 * i), share(2 * i + 1)
    first = (rise, SYNC_SCALE, SYNC_SCALE, fall, low, 0)
    second = (0, early, rise, SYNC_SCALE, SYNC_SCALE, fall)
    return [(2 * SYNC_SCALE * (b - a), b * b - a * a) for a, b in zip(first, second)]


PLACEMENT_WEIGHTS = [placement_weights(i) for i in range(8)]


def frequency_offset(u, tone, n):
    offset = ((u + tone) % n) >> 1
    return offset - n // 2 if offset >= n // 4 else offset


# the strongest window (ties to the smaller j), its tone and the bounds of its run
def sync_strongest(results, n):
    found = [(j, (bin_ + j * n // 2) % n, magnitude) for j, (bin_, magnitude) in
             ((j, result) for j, result in enumerate(results, 1) if result is not None)]
    if not found:
        return None
    k = max(range(len(found)), key=lambda index: (found[index][2], -index))
    low = high = k
    while low > 0 and near(found[low][1], found[low - 1][1], n):
        low -= 1
    while high + 1 < len(found) and near(found[high][1], found[high + 1][1], n):
        high += 1
    j, tone, magnitude = found[k]
    return j, tone, magnitude, found[low][0], found[high][0]


# the placement: p_a, the step i of its start within its symbol, and the difference d, where d > 0 takes p_a + 2
def sync_placement(results, u, n):
    strongest = sync_strongest(results, n)
    if strongest is None:
        return None
    j, tone, magnitude, low, high = strongest
    sigma = (u - frequency_offset(u, tone, n) + j * n // 2) % n
    first = j - 2 if sigma < n // 2 else j - 1
    step = (sigma % (n // 2)) >> (n.bit_length() - 5)
    exponent, mantissa = magnitude_code(magnitude)
    full = 8 + mantissa
    difference = 0
    for r, (a, b) in enumerate(PLACEMENT_WEIGHTS[step], -1):
        k = first + r
        if k < 1 or k > len(results) or results[k - 1] is None:
            continue
        x = 0
        if low <= k <= high:
            e, q = magnitude_code(results[k - 1][1])
            x = (8 + q) >> (exponent - e)
        difference += a * x - b * full
    return tone, magnitude, first, step, difference


# window w, whose start places the down-chirps, is the one before the first window wholly inside them
def sync_choice(results, u, n):
    placement = sync_placement(results, u, n)
    if placement is None:
        return None
    tone, magnitude, first, _, difference = placement
    return tone, (first + 2 if difference > 0 else first) - 1, magnitude


# the down-chirps begin on the first symbol boundary at or after the start of window w, and the data two
# symbols after it
def sync_estimate(u, tone, w, e_det, n):
    offset = frequency_offset(u, tone, n)
    delta = (u - offset + w * n // 2) % n
    first_chip = e_det + w * n // 2 + (2 * n if delta else n) - delta
    return offset, first_chip


# window parameters

# THRESHOLD and PAYLOAD_SYMBOLS travel with the chips. A channel keeps the values of its latest chip,
# those before their latest change and the count of the first chip that carried the latest ones, and a
# window takes the latest values when it ends at or after that count. The earlier values are given up at
# a restart and 2^22 chips after the change, so the first chip of a new run counts as a change when its
# values differ, and the difference never wraps
class WindowParameters:
    def __init__(self):
        self.latest = [(0, 0)] * CHANNELS
        self.earlier = [(0, 0)] * CHANNELS
        self.since = [0] * CHANNELS

    def restart(self, channel):
        self.earlier[channel] = self.latest[channel]

    def chip(self, channel, values, count):
        if values != self.latest[channel]:
            self.earlier[channel] = self.latest[channel]
            self.latest[channel] = values
            self.since[channel] = count
        elif (count - self.since[channel]) % COUNT_MODULUS == 1 << 22:
            self.earlier[channel] = self.latest[channel]

    def threshold(self, channel, end):
        return self.lookup(channel, end)[0]

    def payload(self, channel, end):
        return self.lookup(channel, end)[1]

    def lookup(self, channel, end):
        if end == self.since[channel] or is_after(end, self.since[channel]):
            return self.latest[channel]
        return self.earlier[channel]


# packet tracker

class Slot:
    def __init__(self, channel, sf, u, e_det, payload):
        self.channel = channel
        self.sf = sf
        self.n = 1 << sf
        self.u = u
        self.e_det = e_det
        self.payload = payload or 1024
        self.sync = []
        self.offset = None
        self.first_chip = None
        self.index = 0
        self.record = None

    def next_end(self):
        if self.first_chip is None:
            return wrap_count(self.e_det + (len(self.sync) + 1) * self.n // 2)
        return wrap_count(self.first_chip + (self.index + 1) * self.n)


# every window is taken to be read in time and every word to leave the queue, so the
# tracker runs each window as soon as its last chip is written
class Tracker:
    def __init__(self, memory):
        self.memory = memory
        self.history = History()
        self.parameters = WindowParameters()
        self.grid_offsets = [0] * CHANNELS
        self.slots = [None] * SLOTS
        self.suspended = {}
        self.words = []
        self.results = []
        self.packets = []
        self.most_busy = 0
        self.counters = dict(detections=0, transforms=0, sync_timeouts=0,
                             slot_overflows=0, missed_windows=0, lost_words=0)

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFFFFFF)

    def analyze(self, tag, channel, sf, end, down):
        n = 1 << sf
        chips = self.memory.window(channel, end - n, n)
        real, imag = transform(*dechirp(chips, sf, down), sf)
        bin_, magnitude = peak(*spectrum(real, imag, sf))
        self.count("transforms")
        self.results.append((tag, end, bin_, magnitude))
        return bin_, magnitude

    # search windows

    def is_suspended(self, channel, sf, end):
        span = self.suspended.get((channel, sf))
        if span is None or not is_after(end, span[0]):
            return False
        if span[1] is not None and is_after(end, span[1]):
            del self.suspended[(channel, sf)]
            return False
        return True

    # a window is generated only once the run has written a whole window of its sf
    def search(self, channel, sf, end):
        index = window_index(channel, sf, end, self.grid_offsets[channel])
        if index is None or self.memory.run[channel] < 1 << sf or self.is_suspended(channel, sf, end):
            return
        parity = index & 1
        tag = make_tag(KIND_SEARCH, channel, sf, parity=parity)
        bin_, magnitude = self.analyze(tag, channel, sf, end, down=False)
        threshold = self.parameters.threshold(channel, end)
        if self.history.update((channel, sf, parity), bin_, magnitude, threshold, 1 << sf):
            self.history.clear(channel, sf)
            self.detect(channel, sf, bin_, end)

    def detect(self, channel, sf, u, end):
        self.count("detections")
        if None not in self.slots:
            self.count("slot_overflows")
            return
        number = self.slots.index(None)
        self.slots[number] = Slot(channel, sf, u, end, self.parameters.payload(channel, end))
        self.suspended[(channel, sf)] = [end, None]
        self.most_busy = max(self.most_busy, SLOTS - self.slots.count(None))

    # sync and data windows

    def free(self, number, reason, resume):
        slot = self.slots[number]
        if slot.first_chip is not None and reason is not None:
            self.send([end_word(slot.channel, slot.sf, number, reason)])
        span = self.suspended.get((slot.channel, slot.sf))
        if span is not None:
            span[1] = resume
        self.slots[number] = None

    def sync_result(self, number, slot):
        j = len(slot.sync) + 1
        end = slot.next_end()
        tag = make_tag(KIND_SYNC, slot.channel, slot.sf, number)
        bin_, magnitude = self.analyze(tag, slot.channel, slot.sf, end, down=True)
        slot.sync.append((bin_, magnitude))
        if j < SYNC_WINDOWS:
            return

        choice = sync_choice(slot.sync, slot.u, slot.n)
        if choice is None or choice[2] < max(self.parameters.threshold(slot.channel, end), 1):
            self.count("sync_timeouts")
            self.free(number, None, wrap_count(slot.e_det + 6 * slot.n))
            return
        tone, first, magnitude = choice
        slot.offset, slot.first_chip = sync_estimate(slot.u, tone, first, slot.e_det, slot.n)
        slot.first_chip = wrap_count(slot.first_chip)
        self.suspended[(slot.channel, slot.sf)][1] = wrap_count(slot.first_chip + slot.payload * slot.n)
        self.send(start_words(slot.channel, slot.sf, number, slot.offset, slot.first_chip))
        self.packets.append(dict(channel=slot.channel, sf=slot.sf, offset=slot.offset,
                                 first_chip=slot.first_chip, e_det=slot.e_det, u=slot.u,
                                 tone=tone, first=first, magnitude=magnitude, sync=list(slot.sync),
                                 values=[]))
        slot.record = self.packets[-1]

    def data_result(self, number, slot):
        end = slot.next_end()
        tag = make_tag(KIND_DATA, slot.channel, slot.sf, number)
        bin_, _ = self.analyze(tag, slot.channel, slot.sf, end, down=False)
        value = (bin_ - slot.offset) % slot.n
        self.send([symbol_word(slot.channel, slot.sf, number, slot.index, value)])
        slot.record["values"].append(value)
        slot.index += 1
        if slot.index == slot.payload:
            self.free(number, END_DONE, wrap_count(slot.first_chip + slot.payload * slot.n))

    # a dropped data window sends no symbol, and the index still advances
    def drop_data(self, number, slot):
        self.count("missed_windows")
        slot.index += 1
        if slot.index == slot.payload:
            self.free(number, END_DONE, wrap_count(slot.first_chip + slot.payload * slot.n))

    # data windows that ended before the sync result are read at once, and one whose oldest chip the ring
    # has already given up is dropped, which happens only at sf11 and sf12
    def advance(self, number, count):
        while self.slots[number] is not None and not is_after(self.slots[number].next_end(), count):
            slot = self.slots[number]
            if slot.first_chip is None:
                self.sync_result(number, slot)
            elif is_after(count, wrap_count(slot.next_end() - slot.n + RING)):
                self.drop_data(number, slot)
            else:
                self.data_result(number, slot)

    # events

    def chip_written(self, config, channel, count, sf_mask):
        self.parameters.chip(channel, (config.threshold[channel], config.payload[channel]), count)
        for number, slot in enumerate(self.slots):
            if slot is not None and slot.channel == channel:
                self.advance(number, count)
        for sf in SPREADING_FACTORS:
            if sf_mask >> (sf - 5) & 1:
                self.search(channel, sf, count)

    def restart(self, config, channel, sample):
        self.disable(channel)
        start = config.chip_start[channel]
        self.grid_offsets[channel] = grid_offset(sample, start)
        self.parameters.restart(channel)

    def release(self, number, count):
        slot = self.slots[number]
        if slot is not None:
            self.free(number, END_RELEASED, count[slot.channel])

    def disable(self, channel):
        for number, slot in enumerate(self.slots):
            if slot is not None and slot.channel == channel:
                self.free(number, END_CHANNEL_OFF, None)
        self.history.clear(channel)
        for key in [key for key in self.suspended if key[0] == channel]:
            del self.suspended[key]

    def send(self, words):
        self.words.extend(words)

    def busy(self):
        return sum(1 << number for number, slot in enumerate(self.slots) if slot is not None)


# configuration

FIELDS = ["enable", "frequency", "sf_mask", "threshold", "payload", "chip_start"]
FIELD_MASKS = [0x1, 0xFFFFFF, 0xFF, 0xFFFFFFFF, 0x3FF, 0xFFFFFF]
STATUS = {
    0x80: "sample_count", 0x81: "missed_windows", 0x82: "packet_errors",
    0x83: "commit_status", 0x84: "commit_sample", 0x85: "fft4096_cycles",
    0x86: "slot_status", 0x87: "slot_overflows", 0x88: "sync_timeouts",
    0x89: "detections", 0x8A: "transforms", 0x8B: "lost_words",
    0x8C: "rejected_packets",
}

OPCODE_WRITE = 1
OPCODE_COMMIT = 2
OPCODE_READ = 3
OPCODE_RELEASE = 4


class Config:
    def __init__(self):
        for name in FIELDS:
            setattr(self, name, [0] * CHANNELS)

    def copy_channel(self, other, channel):
        for name in FIELDS:
            getattr(self, name)[channel] = getattr(other, name)[channel]


def channel_register(address):
    channel = (address >> 4) - 1
    field = address & 0xF
    if 0 <= channel < CHANNELS and field < len(FIELDS):
        return channel, field
    return None


def is_mapped(address):
    return channel_register(address) is not None or address in STATUS


def header_fields(word):
    return word >> 28, (word >> 24) & 0xF, (word >> 16) & 0xFF, word & 0xFFFF


def well_formed(words):
    opcode, _, count, address = header_fields(words[0])
    body = len(words) - 1
    if opcode == OPCODE_WRITE:
        addresses = range(address, address + count)
        return count >= 1 and body == count and all(channel_register(a) for a in addresses)
    if opcode == OPCODE_COMMIT:
        return count == 1 and body == 1
    if opcode == OPCODE_READ:
        addresses = range(address, address + count)
        return count >= 1 and body == 0 and all(is_mapped(a) for a in addresses)
    if opcode == OPCODE_RELEASE:
        return count == 0 and body == 0
    return False


# top level

class Model:
    def __init__(self):
        self.shadow = Config()
        self.active = Config()
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.memory = ChipMemory()
        self.tracker = Tracker(self.memory)
        self.sample_count = 0
        self.packet_errors = 0
        self.rejected_packets = 0
        self.pending = None
        self.commit_late = 0
        self.commit_sample = 0
        self.chips = [[] for _ in range(CHANNELS)]

    # inbound packets

    def inbound(self, words):
        if not well_formed(words):
            self.packet_errors = min(self.packet_errors + 1, 0xFFFFFFFF)
            return
        opcode, mask, count, address = header_fields(words[0])
        if self.rejects(opcode, address):
            self.rejected_packets = min(self.rejected_packets + 1, 0xFFFFFFFF)
            return
        if opcode == OPCODE_WRITE:
            for offset, value in enumerate(words[1:]):
                channel, field = channel_register(address + offset)
                getattr(self.shadow, FIELDS[field])[channel] = value & FIELD_MASKS[field]
        elif opcode == OPCODE_COMMIT:
            self.pending = (mask, words[1])
            self.commit_late = int(words[1] < self.sample_count)
            self.try_commit()
        elif opcode == OPCODE_RELEASE:
            self.tracker.release(mask & 7, self.memory.count)

    # a pending commit holds its channels' shadow, and the block holds one commit
    def rejects(self, opcode, address):
        if self.pending is None:
            return False
        if opcode == OPCODE_COMMIT:
            return True
        if opcode == OPCODE_WRITE:
            channel, _ = channel_register(address)
            return bool(self.pending[0] >> channel & 1)
        return False

    def try_commit(self):
        if self.pending is None or self.pending[1] > self.sample_count:
            return
        mask = self.pending[0]
        self.pending = None
        self.commit_sample = self.sample_count
        for channel in range(CHANNELS):
            if mask >> channel & 1:
                self.apply(channel)

    def apply(self, channel):
        was_enabled = self.active.enable[channel]
        self.active.copy_channel(self.shadow, channel)
        if self.active.enable[channel] and not was_enabled:
            self.channels[channel].restart()
            self.memory.restart(channel, self.active.chip_start[channel])
            self.tracker.restart(self.active, channel, self.commit_sample)
        elif was_enabled and not self.active.enable[channel]:
            self.tracker.disable(channel)

    # sample stream

    def accept(self, xi, xq):
        config = self.active
        for channel in range(CHANNELS):
            if not config.enable[channel]:
                continue
            chip = self.channels[channel].push(xi, xq, config.frequency[channel])
            if chip is None:
                continue
            count = self.memory.write(channel, chip)
            self.chips[channel].append((self.sample_count, chip))
            self.tracker.chip_written(config, channel, count, config.sf_mask[channel])
        self.sample_count += 1
        self.try_commit()

    def run(self, samples, setup=(), commands=()):
        for words in setup:
            self.inbound(words)
        commands = sorted(commands, key=lambda command: command[0])
        position = 0
        for xi, xq in samples:
            while position < len(commands) and commands[position][0] <= self.sample_count:
                self.inbound(commands[position][1])
                position += 1
            self.accept(xi, xq)
        for _, words in commands[position:]:
            self.inbound(words)

    # status registers

    def register(self, address):
        located = channel_register(address)
        if located:
            channel, field = located
            return getattr(self.active, FIELDS[field])[channel]
        counters = self.tracker.counters
        values = dict(counters)
        values.update(sample_count=self.sample_count & 0xFFFFFFFF,
                      packet_errors=self.packet_errors,
                      rejected_packets=self.rejected_packets,
                      commit_status=(self.commit_late << 1) | int(self.pending is not None),
                      commit_sample=self.commit_sample,
                      fft4096_cycles=None,
                      slot_status=self.tracker.busy())
        return values[STATUS[address]]
