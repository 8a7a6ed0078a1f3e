import pathlib
import sys
from dataclasses import dataclass, field, replace

import numpy as np

import weipa_model as model
from weipa_model import KIND_DATA, KIND_SEARCH, KIND_SYNC

SAMPLE_RATE = 1e6
SAMPLES_PER_CHIP = 8
CARRIERS = [-375e3, -125e3, 125e3, 375e3]
NOISE = 6.0
THRESHOLD = 20_000_000
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# a chip leaves the channelizer 17.5 input samples after the instant it represents
FILTER_DELAY = 17.5


def frequency_word(hertz):
    return round(hertz / SAMPLE_RATE * 2 ** 24) % 2 ** 24


@dataclass
class Packet:
    channel: int
    sf: int
    chip: float
    values: list
    offset: int
    amplitude: float
    phase: float
    carrier: float = None
    expect: bool = True
    released: bool = False
    origin: int = 0
    stop: float = None
    preamble: int = 8
    symbols: int = None
    continuous: bool = False

    @property
    def n(self):
        return 1 << self.sf

    @property
    def sync_start(self):
        return self.preamble + 2

    @property
    def start(self):
        return SAMPLES_PER_CHIP * self.chip - FILTER_DELAY

    # chip counts start again from the channel's CHIP_START at the origin, the first chip after a restart
    @property
    def first_chip(self):
        return model.wrap_count(round(self.chip) + self.sync_start * self.n - self.origin)

    @property
    def length(self):
        return (self.sync_start + len(self.values)) * self.n * SAMPLES_PER_CHIP


@dataclass
class Channel:
    frequency: int
    sf_mask: int
    threshold: int = THRESHOLD
    payload: int = 8
    enable: int = 1
    chip_start: int = None


@dataclass
class Case:
    name: str
    samples: int
    interval: int
    channels: dict
    packets: list = field(default_factory=list)
    commands: list = field(default_factory=list)
    seed: int = 1
    unchecked: tuple = ()
    packet_errors: int = 0
    rejected_packets: int = 0
    busy_slots: int = None
    silence: int = 0
    pauses: list = field(default_factory=list)
    early: tuple = ()
    adjust: dict = field(default_factory=dict)
    drops: frozenset = frozenset()
    search_drops: frozenset = frozenset()
    noise: float = NOISE


# transmitter

def chirp_phase(t, n, value, down):
    u = np.mod(t + value, n)
    phase = np.pi * u * u / n - np.pi * u
    return np.where(down, -phase, phase)


def packet_signal(packet, length):
    n = packet.n
    first = max(0, int(np.ceil(packet.start)))
    last = min(length, int(np.ceil(packet.start + packet.length)))
    if packet.stop is not None:
        last = min(last, int(SAMPLES_PER_CHIP * packet.stop))
    index = np.arange(first, last)
    t = (index - packet.start) / SAMPLES_PER_CHIP
    symbol = np.floor(t / n).astype(int)
    within = t - symbol * n

    values = np.zeros(len(t))
    data = symbol >= packet.sync_start
    values[data] = np.array(packet.values)[symbol[data] - packet.sync_start]
    down = (symbol == packet.preamble) | (symbol == packet.preamble + 1)
    phase = chirp_phase(within, n, values, down)

    carrier = CARRIERS[packet.channel] if packet.carrier is None else packet.carrier
    # a continuous frame keeps its phase across symbol starts and takes the offset on the absolute sample index.
    # the default form jumps at data symbols but is kept, so that the other cases' samples stay as they are
    if packet.continuous:
        phase -= chirp_phase(0, n, values, down)
        phase += 2 * np.pi * (carrier / SAMPLE_RATE + packet.offset / (SAMPLES_PER_CHIP * n)) * index + packet.phase
        return index, packet.amplitude * np.exp(1j * phase)
    phase += 2 * np.pi * packet.offset / n * t
    phase += 2 * np.pi * carrier / SAMPLE_RATE * index + packet.phase
    return index, packet.amplitude * np.exp(1j * phase)


def transmit(length, packets, seed, noise=NOISE):
    generator = np.random.default_rng(seed)
    signal = np.zeros(length, dtype=complex)
    for packet in packets:
        index, part = packet_signal(packet, length)
        signal[index] += part
    signal += noise * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    real = np.clip(np.rint(signal.real), -2048, 2047).astype(int)
    imag = np.clip(np.rint(signal.imag), -2048, 2047).astype(int)
    return list(zip(real.tolist(), imag.tolist()))


# the start is placed a quarter symbol off the search grid, so the sync windows that only
# partly cover the down-chirps keep well below the two that lie wholly inside them
def random_packet(generator, channel, sf, base, payload, amplitude, carrier=None, expect=True):
    n = 1 << sf
    grid = base - base % (n // 2) + n // 4 + int(generator.integers(-2, 3))
    chip = grid + generator.uniform(-0.2, 0.2)
    values = generator.integers(0, n, payload).tolist()
    return Packet(channel, sf, chip, values, int(generator.integers(-3, 4)), amplitude,
                  generator.uniform(0, 2 * np.pi), carrier, expect)


# inbound packets

def header(opcode, mask, count, address):
    return (opcode << 28) | (mask << 24) | (count << 16) | address


def write_packet(address, values):
    return [header(model.OPCODE_WRITE, 0, len(values), address)] + list(values)


def commit_packet(mask, target):
    return [header(model.OPCODE_COMMIT, mask, 1, 0), target]


def channel_values(channel):
    values = [channel.enable, channel.frequency, channel.sf_mask, channel.threshold, channel.payload]
    return values if channel.chip_start is None else values + [channel.chip_start]


def setup_packets(channels):
    packets = [write_packet(0x10 * (c + 1), channel_values(channels[c])) for c in sorted(channels)]
    mask = sum(1 << c for c in channels)
    return packets + [commit_packet(mask, 0)]


def inbound_lines(words):
    return [((1 if i == len(words) - 1 else 0) << 32) | word for i, word in enumerate(words)]


# cases

PAYLOADS = [12, 11, 12, 10]


# the sf6 packet of a channel is sent quieter because its chirps leak strongly into sf5 windows
def workload_packets(generator):
    packets = []
    for channel in range(model.CHANNELS):
        base = 100 + 25 * channel + int(generator.integers(0, 16))
        quiet = int(generator.integers(270, 321))
        loud = int(generator.integers(400, 461))
        payload = PAYLOADS[channel]
        packets.append(random_packet(generator, channel, 6, base, payload, quiet))
        packets.append(random_packet(generator, channel, 5, base + 660 + int(generator.integers(0, 20)),
                                     payload, loud))
    return packets


def workload_channels(sf_mask=0x03):
    return {c: Channel(frequency_word(CARRIERS[c]), sf_mask, payload=PAYLOADS[c])
            for c in range(model.CHANNELS)}


def malformed_commands():
    bad = [
        [0x0000_0010],
        [header(0xE, 0, 1, 0x13), 0xFFFF_FFFF],
        [header(model.OPCODE_WRITE, 0, 0, 0x13)],
        [header(model.OPCODE_WRITE, 0, 5, 0x10), 0, 0],
        [header(model.OPCODE_WRITE, 0, 1, 0x13), 0xFFFF_FFFF, 0],
        [header(model.OPCODE_WRITE, 0, 1, 0x80), 0],
        [header(model.OPCODE_WRITE, 0, 2, 0x15), 1, 0],
        [header(model.OPCODE_READ, 0, 0, 0x80)],
        [header(model.OPCODE_READ, 0, 5, 0x89)],
        [header(model.OPCODE_COMMIT, 1, 2, 0), 0],
        [header(model.OPCODE_RELEASE, 0, 1, 0)],
        [header(model.OPCODE_READ, 0, 1, 0x10), 0],
    ]
    commands = [(300 + 250 * i, words) for i, words in enumerate(bad)]
    commands.append((3300, [header(model.OPCODE_READ, 0, 12, 0x80)]))
    commands.append((3400, commit_packet(1, 3600)))
    return commands, len(bad)


def config_change_case(generator):
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x03),
                1: Channel(frequency_word(CARRIERS[1]), 0x03, payload=6),
                3: Channel(frequency_word(CARRIERS[3]), 0x03, payload=2)}
    change = 4800
    new_carrier = 250e3
    packets = [
        random_packet(generator, 1, 5, 60, 6, 450),
        random_packet(generator, 0, 6, 300, 8, 400),
        random_packet(generator, 1, 6, 640, 6, 300, carrier=new_carrier),
        random_packet(generator, 1, 5, 1290, 6, 450, carrier=new_carrier, expect=False),
    ]
    commands = [
        (change - 200, write_packet(0x21, [frequency_word(new_carrier), 0x02])),
        (change - 100, commit_packet(0x2, change)),
    ]

    # channels 0 and 3 are switched off one chip after their sf5 windows ending at chip 1232 became
    # ready, with channel 0 in the data phase of its sf6 packet. channel 3 is switched on again while
    # the stream waits at that count. its write header goes ahead and the rest follows the applied
    # commit, so the restart comes while the last chip of the old run is still in the channelizer,
    # and a new packet shows where the count starts again
    restart = SAMPLES_PER_CHIP * 1233
    packets[1].released = True
    revived = random_packet(generator, 3, 5, 40, 2, 450)
    revived.chip += restart // SAMPLES_PER_CHIP
    revived.origin = restart // SAMPLES_PER_CHIP
    packets.append(revived)
    commands += [
        (restart - 100, write_packet(0x10, [0])),
        (restart - 100, write_packet(0x40, [0])),
        (restart - 100, commit_packet(0x9, restart)),
        (restart, write_packet(0x40, [1])),
        (restart, commit_packet(0x8, restart)),
    ]
    return Case("config_change", 14_600, 8, channels, packets, commands, seed=3,
                unchecked=(0x8A,), pauses=[restart], early=(len(commands) - 2,))


# channel 1 moves to a new carrier with a commit at sample 4,800. While that commit is pending, a write
# that would undo the move and a commit of channel 3 are rejected, and a write to channel 3 is taken.
# The stream waits at the last sample before the target, where a write and a commit of channel 0 are
# rejected, and at the target, where a write whose header goes ahead is taken after the commit has
# applied. A late commit and a write to its channel follow each other at once, at a pause so that the
# commit applies at a known count
def commit_pending_case():
    generator = np.random.default_rng(41)
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x03),
                1: Channel(frequency_word(CARRIERS[1]), 0x03, payload=6),
                3: Channel(frequency_word(CARRIERS[3]), 0x03, payload=2)}
    change = 4800
    new_carrier = 250e3
    packets = [
        random_packet(generator, 1, 5, 60, 6, 450),
        random_packet(generator, 0, 6, 300, 8, 400),
        random_packet(generator, 1, 6, 640, 6, 300, carrier=new_carrier),
        random_packet(generator, 1, 5, 1290, 6, 450, carrier=new_carrier, expect=False),
        random_packet(generator, 3, 5, 1400, 2, 450),
    ]
    commands = [
        (change - 400, write_packet(0x21, [frequency_word(new_carrier), 0x02])),
        (change - 300, commit_packet(0x2, change)),
        (change - 200, write_packet(0x21, [frequency_word(CARRIERS[1])])),
        (change - 150, write_packet(0x43, [THRESHOLD + 7])),
        (change - 100, commit_packet(0x8, change + 400)),
        (change - 1, write_packet(0x22, [0x03])),
        (change - 1, commit_packet(0x1, change + 8)),
        (change, write_packet(0x23, [THRESHOLD + 5])),
        (change + 800, commit_packet(0xA, change + 900)),
        (change + 1600, commit_packet(0x1, 0)),
        (change + 1600, write_packet(0x13, [THRESHOLD + 3])),
    ]
    return Case("commit_pending", 14_600, 8, channels, packets, commands, seed=43,
                unchecked=(0x8A,), pauses=[change - 1, change, change + 1600], early=(7,),
                rejected_packets=4)


def release_packet(slot):
    return [header(model.OPCODE_RELEASE, slot, 0, 0)]


def threshold_change(channel, value, index):
    return [(index, write_packet(0x10 * (channel + 1) + 3, [value])),
            (index, commit_packet(1 << channel, index + 40))]


def window_results(run, kind, packet):
    first = packet.chip + packet.n * (5 if kind == KIND_SYNC else 9)
    last = packet.chip + packet.length / SAMPLES_PER_CHIP + packet.n
    found = []
    for tag, end, bin_, magnitude in run.tracker.results:
        if (tag >> 14, (tag >> 12) & 3, ((tag >> 9) & 7) + 5) == (kind, packet.channel, packet.sf) \
                and first < end <= last:
            found.append((tag, end, bin_, magnitude))
    return found


def tracked(run, packet):
    return next(record for record in run.tracker.packets
                if (record["channel"], record["sf"], record["first_chip"])
                == (packet.channel, packet.sf, packet.first_chip))


# eight long packets hold every slot when an sf7 preamble is detected, then short packets follow.
# the sf7 search starts late and the masks are narrowed afterwards, so no window is missed
def crowded_case():
    generator = np.random.default_rng(77)
    packets = []
    for channel in range(model.CHANNELS):
        base = 340 + 25 * channel + int(generator.integers(0, 16))
        packets.append(random_packet(generator, channel, 6, base, 16, int(generator.integers(270, 321))))
        packets.append(random_packet(generator, channel, 5, base + 660 + int(generator.integers(0, 20)), 16,
                                     int(generator.integers(400, 461))))
    packets.append(random_packet(generator, 0, 7, 1060, 4, 300, expect=False))
    generator = np.random.default_rng(79)
    large = random_packet(generator, 0, 7, 2150, 4, 420)
    first = random_packet(generator, 1, 5, 2250, 6, 450)
    second = random_packet(generator, 2, 5, 2350, 6, 450)
    released = random_packet(generator, 3, 5, 2450, 6, 450)
    late = random_packet(generator, 1, 5, 2912, 6, 450)
    again = random_packet(generator, 3, 5, 2950, 6, 450)
    packets += [large, first, second, released, late, again]

    channels = {c: Channel(frequency_word(CARRIERS[c]), 0x03, payload=16) for c in range(model.CHANNELS)}
    channels[3].threshold = 0
    case = Case("crowded", 31_900, 8, channels, packets, seed=78, silence=2_400, unchecked=(0x8A,))

    def chip_index(chip):
        return int(round(chip * SAMPLES_PER_CHIP))

    # channel 3 searches the silence with threshold 0 and is raised again between two of its windows
    commands = threshold_change(3, THRESHOLD, 2_473)
    commands += [(chip_index(1090), write_packet(0x12, [0x07])),
                 (chip_index(1090), commit_packet(0x1, chip_index(1090) + 40))]
    narrow = chip_index(1790)
    for channel in range(model.CHANNELS):
        values = [0x04, THRESHOLD, 4] if channel == 0 else [0x01, THRESHOLD, 6]
        commands.append((narrow, write_packet(0x10 * (channel + 1) + 2, values)))
    commands.append((narrow, commit_packet(0xF, narrow + 40)))
    case.commands = commands

    # a first pass finds the sync maxima and the slots to release
    trial = run_case(case)
    n = 32

    def sync_best(packet):
        return tracked(trial, packet)["magnitude"]

    def detected(packet):
        return tracked(trial, packet)["e_det"]

    def release(packet):
        slot = (window_results(trial, KIND_DATA, packet)[0][0] >> 6) & 7
        chip = tracked(trial, packet)["first_chip"] + 3 * n + n // 2
        packet.released = True
        return [(chip_index(chip), release_packet(slot))]

    # the chosen sync windows meet the threshold exactly or miss it by one, and a commit for a far target is
    # still pending at the end
    first_end = tracked(trial, first)["first_chip"] + 6 * n
    commands += threshold_change(1, sync_best(first), chip_index(detected(first) + 2 * n))
    commands += threshold_change(2, sync_best(second), chip_index(detected(second) + 2 * n))
    commands += threshold_change(1, THRESHOLD, chip_index((first_end + late.chip) / 2))
    commands += release(released) + release(again)
    commands += threshold_change(1, sync_best(late) + 1, chip_index(detected(late) + 2 * n))
    last = max(index for index, _ in commands) + 100
    commands += [(last, write_packet(0x40, [0])),
                 (last, commit_packet(0x8, 0x7000_0000))]
    late.expect = False
    case.commands = sorted(commands, key=lambda command: command[0])
    return case


def mask_change(channel, mask, chip):
    index = SAMPLES_PER_CHIP * chip
    return [(index, write_packet(0x10 * (channel + 1) + 2, [mask])),
            (index, commit_packet(1 << channel, index + 40))]


# channel 0 searches sf12 alone and detects at the end of its fifth window of one parity. before its
# first window three short packets each have the last of their sync windows held up by a longer search
# of channel 1, whose mask is opened for that window alone, so the sync ends a quarter, three quarters
# and more than one window after its last window. the first of them misses the threshold by one and
# times out. channel 1 restarts 120 chips after the others to set its grid beside theirs. after the
# detection a channel 1 search becomes pending 8 chips before the first sync window of channel 0, and
# it waits until that window has started, since it would still hold the banks when the window must
# start loading
def sf12_case():
    generator = np.random.default_rng(12)
    offset = 120
    short = [random_packet(generator, 2, 6, 132, 1, 400),
             random_packet(generator, 2, 6, 1032, 1, 400),
             random_packet(generator, 3, 5, 1868, 1, 450)]
    packets = [Packet(0, 12, -20.3, [], 2, 400, 1.1, expect=False)] + short
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x80),
                2: Channel(frequency_word(CARRIERS[2]), 0x02, payload=1),
                3: Channel(frequency_word(CARRIERS[3]), 0x00, payload=1)}

    # blocking windows of channel 1 end 8 chips before the last sync window of each packet, counted
    # in the chips of channel 0
    blockers = [(0x08, 760), (0x10, 1656), (0x10, 2168), (0x08, 22520)]
    start = SAMPLES_PER_CHIP * offset
    commands = [(start - 100, write_packet(0x20, [1, frequency_word(CARRIERS[1]), 0, 0xFFFFFFFF, 1])),
                (start - 100, commit_packet(0x2, start))]
    commands += mask_change(3, 0x01, 1768)
    commands += mask_change(2, 0x00, 1354)
    commands += mask_change(3, 0x00, 2026)
    for mask, end in blockers:
        commands += mask_change(1, mask, end - 60) + mask_change(1, 0x00, end + 10)

    case = Case("sf12", 22_600 * SAMPLES_PER_CHIP + 120, 4, channels, packets, commands, seed=5)
    trial = run_case(case)
    timeout = short[0]
    best = tracked(trial, timeout)["magnitude"]
    raised = tracked(trial, timeout)["e_det"] + 2 * timeout.n
    commands += threshold_change(2, best + 1, SAMPLES_PER_CHIP * raised)
    commands += threshold_change(2, THRESHOLD, SAMPLES_PER_CHIP * 900)
    timeout.expect = False
    case.commands = sorted(commands, key=lambda command: command[0])
    return case


# an sf8 window of channel 1, whose count runs 88 chips and two samples behind after its restart, holds
# the banks until the last cycles of the chip period in which the first sf12 window of channel 0 became
# ready. channel 0's mask takes sf12 only after that job has started, so no reservation holds it back.
# the sf12 window passes the deadline test at its issue, and the next chip is written before its first
# read, so it is dropped there and counted
def deadline_case():
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x00)}
    start = SAMPLES_PER_CHIP * 88 + 2
    commands = [(start - 100, write_packet(0x20, [1, frequency_word(CARRIERS[1]), 0, 0xFFFFFFFF, 1])),
                (start - 100, commit_packet(0x2, start))]
    commands += mask_change(1, 0x08, 3968 + 88 - 60) + mask_change(1, 0x00, 3968 + 88 + 10)
    commands += mask_change(0, 0x80, 4088)
    return Case("deadline", 4160 * SAMPLES_PER_CHIP, 4, channels, [], sorted(commands, key=lambda c: c[0]),
                seed=5, adjust={0x81: 1})


# channel 0 starts its chip count 3,000 chips before the wrap at 2^24 and searches sf5 to sf7 across it,
# with the sf7 packet's preamble and sync across the wrap. a first-window rule on the count itself would
# take partial windows after the restart and skip the windows that end below n after the wrap
WRAP_LEAD = 3000


def wrap_case():
    generator = np.random.default_rng(31)
    start = model.COUNT_MODULUS - WRAP_LEAD
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x07, payload=6, chip_start=start)}
    packets = [random_packet(generator, 0, 6, 1200, 6, 300),
               random_packet(generator, 0, 7, 2500, 6, 400),
               random_packet(generator, 0, 5, 4600, 6, 450)]
    for packet in packets:
        packet.origin = -start
    return Case("wrap", 6200 * SAMPLES_PER_CHIP, 8, channels, packets, seed=32)


# channel 0 is disabled while a strong sf5 up-chirp train fills its ring and enabled again 4,300 chips later with
# CHIP_START 2,000 and sf5 and sf12 in its mask. A packet whose preamble began in the pause leaves 130 chips of
# up-chirps to the new run, four windows of each parity, so it is not detected. The old train lies in the ring
# in step with that preamble, so a window of the new run that read old chips would add a fifth and detect it.
# A second packet later in the new run is detected. The stream ends 56 chips after the first sf12 window of the
# new run, since at one sample in 4 cycles its job holds the engine for 896 chips, longer than the pending sf5
# windows last
RESTART_DISABLE = 4_500
RESTART_ENABLE = 8_800
RESTART_CHIP_START = 2_000


def restart_case():
    generator = np.random.default_rng(61)
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x80, threshold=0xFFFF_FFFF, payload=4, chip_start=0)}
    origin = RESTART_ENABLE - RESTART_CHIP_START
    cut = Packet(0, 5, RESTART_ENABLE - 256 + 130 + 0.3, [3, 17, 29, 8], 1, 450, 2.0, expect=False)
    lead = (round(cut.chip) - origin - 100) % 32
    old = Packet(0, 5, 100 + lead + 0.3, [0] * 150, 1, 450, 0.9, expect=False, stop=RESTART_DISABLE + 100)
    later = random_packet(generator, 0, 5, RESTART_ENABLE + 1_000, 4, 450)
    cut.origin = later.origin = origin
    commands = [(SAMPLES_PER_CHIP * RESTART_DISABLE - 100, write_packet(0x10, [0])),
                (SAMPLES_PER_CHIP * RESTART_DISABLE - 100, commit_packet(0x1, SAMPLES_PER_CHIP * RESTART_DISABLE)),
                (SAMPLES_PER_CHIP * RESTART_ENABLE - 100,
                 write_packet(0x10, [1, frequency_word(CARRIERS[0]), 0x81, THRESHOLD, 4, RESTART_CHIP_START])),
                (SAMPLES_PER_CHIP * RESTART_ENABLE - 100, commit_packet(0x1, SAMPLES_PER_CHIP * RESTART_ENABLE))]
    offset = model.grid_offset(SAMPLES_PER_CHIP * RESTART_ENABLE, RESTART_CHIP_START)
    sf12_end = next(end for end in range(RESTART_CHIP_START + 4096, RESTART_CHIP_START + 8192)
                    if model.window_index(0, 12, end, offset) is not None)
    samples = (RESTART_ENABLE + sf12_end - RESTART_CHIP_START + 56) * SAMPLES_PER_CHIP
    return Case("restart", samples, 4, channels, [old, cut, later], commands, seed=62)


# channel 2 searches sf7 alone, and its packet's fifth full window of odd parity comes half a window before
# that of even parity. The threshold is raised over the next even window, so the even history is cleared
# there and the packet is detected only if the odd history of the pair counted all five windows. The raised
# threshold covers the even window from its generation to its result and neither end of the odd one, since the
# peak unit takes the threshold that stands when a result arrives and the model the one of the window's chip
def parity_case(name="parity", raise_after=27):
    generator = np.random.default_rng(71)
    channels = {2: Channel(frequency_word(CARRIERS[2]), 0x04, payload=2)}
    packet = Packet(2, 7, 200.1, generator.integers(0, 128, 2).tolist(), 1, 400, 0.5)
    samples = int((packet.chip + 12 * packet.n + 64) * SAMPLES_PER_CHIP)
    case = Case(name, samples, 4, channels, [packet], seed=72)
    e_det = tracked(run_case(case), packet)["e_det"]
    if model.window_index(2, 7, e_det) & 1 != 1:
        raise ValueError(f"{case.name}: the packet is detected on an even window")
    case.commands = threshold_change(2, 0xFFFF_FFFF, SAMPLES_PER_CHIP * (e_det + raise_after)) + \
        threshold_change(2, THRESHOLD, SAMPLES_PER_CHIP * (e_det + 100))
    return case


def all_cases():
    generator = np.random.default_rng(2024)
    packets = workload_packets(generator)
    partial_packets = [p for p in packets if p.channel == 0]
    partial_channels = {0: workload_channels()[0]}
    # the workload's own stream, with the packets of the closed channels sent but not expected
    partial_stream = [p if p.channel == 0 else replace(p, expect=False) for p in packets]
    commands, errors = malformed_commands()
    fft_packet = Packet(0, 12, 1000.1, [], 0, 400, 0.7, expect=False)
    return [
        Case("workload", 13_200, 8, workload_channels(), packets, unchecked=(0x8A,), busy_slots=8),
        Case("partial", 13_200, 8, partial_channels, partial_stream),
        Case("idle", 0, 0, workload_channels()),
        Case("fft4096", 32_768, 4, {0: Channel(frequency_word(CARRIERS[0]), 0x80)}, [fft_packet],
             seed=2),
        Case("maxrate", 16_384, 4, workload_channels(0x0F), [], seed=4,
             unchecked=(0x81, 0x8A)),
        config_change_case(generator),
        commit_pending_case(),
        Case("reset", 13_200, 8, partial_channels, partial_packets),
        Case("malformed", 13_200, 8, partial_channels, partial_packets, commands,
             packet_errors=errors),
        crowded_case(),
        sf12_case(),
        deadline_case(),
        wrap_case(),
        restart_case(),
        parity_case(),
    ]


# cases added for the design review's open findings

# data windows that the engine cannot serve are dropped: they count as missed, send no symbol word,
# and the symbol index still advances. A dropped search window counts as missed and updates no history
class DroppingTracker(model.Tracker):
    def __init__(self, memory, drops, search_drops=frozenset()):
        super().__init__(memory)
        self.drops = drops
        self.search_drops = search_drops

    def search(self, channel, sf, end):
        if (channel, sf, end) in self.search_drops \
                and model.window_index(channel, sf, end, self.grid_offsets[channel]) is not None \
                and self.memory.run[channel] >= 1 << sf and not self.is_suspended(channel, sf, end):
            self.count("missed_windows")
            return
        super().search(channel, sf, end)

    def data_result(self, number, slot):
        end = slot.next_end()
        if (slot.channel, slot.sf, end) not in self.drops:
            super().data_result(number, slot)
            return
        self.drop_data(number, slot)


# every channel open at threshold 0 or 1 on a stream of zeros, so every magnitude is 0
def silence_case():
    channels = workload_channels()
    for channel in channels:
        channels[channel].threshold = channel // 2
    return Case("silence", 8_192, 8, channels, silence=8_192)


# two sf12 packets on channels 0 and 1 whose data windows end spread chips apart, at one sample in 8
# cycles. a 4,096-point job holds the engine for 28,690 cycles, so a data window that ends less than
# 447 chips after the other channel's cannot start before its first chip is overwritten
SF12_JOB_CYCLES = 28_690


def sf12_pair_case(spread, interval=8, payload=2):
    n = 1 << 12
    chip_cycles = SAMPLES_PER_CHIP * interval
    limit = (SF12_JOB_CYCLES - chip_cycles) / chip_cycles
    first = Packet(0, 12, 2816.1, [1000, 3000][:payload], 1, 420, 0.4)
    second = Packet(1, 12, 2816.1 + spread, [2500, 700][:payload], -2, 420, 2.1)
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x80, payload=payload),
                1: Channel(frequency_word(CARRIERS[1]), 0x80, payload=payload)}
    samples = int((second.chip + 11 * n + payload * n + 64) * SAMPLES_PER_CHIP)
    case = Case(f"sf12_pair{spread}", samples, interval, channels, [first, second], seed=spread,
                unchecked=(0x8A,))
    earlier = [first.first_chip + (i + 1) * n for i in range(payload)]
    later = [second.first_chip + (i + 1) * n for i in range(payload)]
    case.drops = frozenset((1, 12, end) for end in later
                           if any(0 <= end - other < limit for other in earlier))

    # the later packet loses all its data windows or none, and with all lost it is checked as a released one
    if len(case.drops) not in (0, payload):
        raise ValueError(f"{case.name}: {len(case.drops)} of {payload} data windows dropped")
    second.released = bool(case.drops)
    return case


# an sf12 packet on channel 0 whose data windows end lead chips after channel 1's sf12 search grid points
# (1,536 mod 2,048), at one sample in 8 cycles. The reservation holds each of those search windows back for
# the data window, whose job then holds the banks past the search window's ring deadline, so every search
# window of channel 1 that ends lead chips before a data window is dropped and counted
def sf12_search_case(lead=18, interval=8, payload=2):
    n = 1 << 12
    packet = Packet(0, 12, 2048 + 1536 + lead + 0.1, [1000, 3000][:payload], 1, 420, 0.4)
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x80, payload=payload),
                1: Channel(frequency_word(CARRIERS[1]), 0x80, payload=payload)}
    samples = int((packet.chip + 11 * n + payload * n + 64) * SAMPLES_PER_CHIP)
    case = Case(f"sf12_search{lead}", samples, interval, channels, [packet], seed=lead + 1)
    ends = [packet.first_chip + (i + 1) * n for i in range(payload)]
    if any((end - lead + 512) % (n // 2) for end in ends):
        raise ValueError(f"{case.name}: a data window does not end {lead} chips after a grid point of channel 1")
    case.search_drops = frozenset((1, 12, end - lead) for end in ends)
    return case


# four channels search sf5 to sf12 at 1 msps over two sf12 windows of each, while an sf5 packet on
# channel 1 is demodulated across the first sf12 jobs of channels 0, 3 and 2
def service_case():
    generator = np.random.default_rng(5012)
    packet = random_packet(generator, 1, 5, 3_700, 40, 450)
    channels = workload_channels(0xFF)
    channels[1].payload = 40
    return Case("service", 7_800 * SAMPLES_PER_CHIP, 100, channels, [packet], seed=5013, unchecked=(0x8A,))


# four channels search sf5 to sf8 on noise at one sample in 15 cycles, about 89% of the engine, where the
# loss-chip order must serve every window
def sustained_case():
    return Case("sustained", 1_536 * SAMPLES_PER_CHIP, 15, workload_channels(0x0F), seed=16, unchecked=(0x8A,))


# the parity case with the threshold raised 13 chips after the odd window, while its job is still in flight. The
# window came with the lower threshold, so the model detects the packet, but the peak unit takes the threshold
# that stands when the result arrives
def threshold_late_case():
    return parity_case("threshold_late", 8)


# channel 3 searches sf5 with sf12 in its mask, and its ring holds too few chips for an sf12 window, so only the
# reservation for its sf12 grid point at count 512 acts. The last data window of its sf5 packet ends at 508, within
# the five chips before that point in which an sf5 job is held back, and the next search window of the pair ends at
# 512. Both are released when the point passes and the scan reaches the search entry first, so the search result
# comes while the slot still waits for its last symbol, and it must resolve no window of the slot
def held_pair_case():
    generator = np.random.default_rng(81)
    channels = {3: Channel(frequency_word(CARRIERS[3]), 0x81, payload=2)}
    packet = Packet(3, 5, 124.1, generator.integers(0, 32, 2).tolist(), 1, 450, 1.3)
    return Case("held_pair", 700 * SAMPLES_PER_CHIP, 4, channels, [packet], seed=82)


def review_cases():
    return [silence_case(), sustained_case(), sf12_pair_case(400), sf12_pair_case(460), service_case(),
            sf12_search_case(), threshold_late_case(), held_pair_case()]


# pending windows, sf11 and sf12 grids, sync and window parameters

def sample_of_chip(run, channel, count, chip_start=0):
    return run.chips[channel][model.wrap_count(count - chip_start) - 1][0]


def value_change(channel, field, value, target):
    return [(target - 100, write_packet(0x10 * (channel + 1) + field, [value])),
            (target - 100, commit_packet(1 << channel, target))]


# an sf6 packet of six up-chirps on channel 1, detected late enough that its first two data windows have
# ended when the tenth sync result comes. Channels 0 and 2 search sf5 and sf6 on noise, and their jobs just
# before hold the dechirp until both windows are pending, so the slot is issued with a count of two in a cycle
# in which the scan fetches it
PENDING_SLOT_START = 9_669_417
PENDING_SLOT_SEARCH_START = 3_713


def pending_slot_case():
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x01, threshold=3_000_000, payload=1,
                           chip_start=PENDING_SLOT_SEARCH_START),
                1: Channel(frequency_word(CARRIERS[1]), 0x02, threshold=3_000_000, payload=4,
                           chip_start=PENDING_SLOT_START),
                2: Channel(frequency_word(CARRIERS[2]), 0x02, threshold=3_000_000, payload=1,
                           chip_start=PENDING_SLOT_SEARCH_START)}
    packet = Packet(1, 6, 144.1, [31, 18, 22, 44], -12, 130, 0.8, origin=-PENDING_SLOT_START, preamble=6)
    samples = int((packet.chip + 15 * packet.n) * SAMPLES_PER_CHIP)
    case = Case("pending_slot", samples, 4, channels, [packet], seed=91)
    record = tracked(run_case(case), packet)
    if model.wrap_count(record["e_det"] + 5 * packet.n - packet.first_chip) < 2 * packet.n:
        raise ValueError(f"{case.name}: fewer than two data windows end before the last sync window")
    return case


# channel 0 searches sf5 and sf12. The third sf5 packet's search windows wait through the first sf12 job,
# five of them pending at once. CHIP_START is a multiple of 4,096, so the sf12 grid lies on the chip count.
# The tracker starts the window after the detecting one from that backlog before the detecting result is
# back, and that job is discarded at the detection but its transform completes, one more than the model's
PENDING_SEARCH_START = 10_088_448


def pending_search_case():
    generator = np.random.default_rng(93)
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x81, threshold=3_000_000, payload=6,
                           chip_start=PENDING_SEARCH_START)}
    packets = [Packet(0, 5, chip + 0.1, generator.integers(0, 32, 6).tolist(), offset, 400,
                      generator.uniform(0, 2 * np.pi), origin=-PENDING_SEARCH_START)
               for chip, offset in ((2_570, -4), (3_211, -4), (4_023, -1))]
    samples = int((packets[-1].chip + 16 * 32 + 64) * SAMPLES_PER_CHIP)
    case = Case("pending_search", samples, 40, channels, packets, seed=94, adjust={0x8A: 1})
    if model.grid_offset(0, PENDING_SEARCH_START) != 0:
        raise ValueError(f"{case.name}: the sf12 grid is off the chip count")
    return case


# channel 2 searches sf7 and sf11 on noise at one sample in 8 cycles, from CHIP_START 3,680, so g_2 is 416 and
# each sf11 window ends 32 chips before an sf7 one. The sf11 job loads bank pair 0 for 32 chips and then holds the
# engine for about 176, so the sf7 window that ends as the load finishes fills pair 1 and waits, and the next two
# sf7 windows find no free pair and are both pending. The stream covers the first two sf11 windows that the
# first-window flag allows
PENDING_PAIR_START = 3_680
PENDING_PAIR_LEAD = 32
SF11_TRANSFORM_CYCLES = 11_271


def pending_pair_case():
    n = 1 << 11
    channels = {2: Channel(frequency_word(CARRIERS[2]), 0x44, payload=1, chip_start=PENDING_PAIR_START)}
    case = Case("pending_pair", (3 * n // 2 + 320) * SAMPLES_PER_CHIP, 8, channels, seed=109)
    trial = run_case(case)
    ends = {sf: [end for tag, end, _, _ in trial.tracker.results if (tag >> 9) & 7 == sf - 5] for sf in (7, 11)}
    if trial.tracker.counters["detections"]:
        raise ValueError(f"{case.name}: a search window is detected on noise")
    if len(ends[11]) != 2:
        raise ValueError(f"{case.name}: {len(ends[11])} sf11 windows, not two")

    # the third sf7 window must end while the sf11 transform still runs
    busy = (n + 11 + SF11_TRANSFORM_CYCLES) // (SAMPLES_PER_CHIP * case.interval)
    if PENDING_PAIR_LEAD + 128 >= busy:
        raise ValueError(f"{case.name}: the third sf7 window ends after the sf11 job")
    for end in ends[11]:
        following = [model.wrap_count(end + PENDING_PAIR_LEAD + 64 * step) for step in range(3)]
        if any(window not in ends[7] for window in following):
            raise ValueError(f"{case.name}: the sf7 windows after the sf11 one at {end} are not generated")
    return case


# channels 0 and 1 search sf12 alone at 1 msps, channel 1 from CHIP_START 1,526, so on their chip counts alone
# the grid points of channel 1 would come 10 chips after those of channel 0. The stream ends after the second
# sf12 window of channel 0
def sf12_grid_case():
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x80, threshold=3_000_000, payload=1, chip_start=0),
                1: Channel(frequency_word(CARRIERS[1]), 0x80, threshold=3_000_000, payload=1, chip_start=1_526)}
    return Case("sf12_grid", (6_144 + 56) * SAMPLES_PER_CHIP, 100, channels, seed=95)


# a noiseless sf5 packet at -7 bins whose sync window over the last up-chirp and the first down-chirp is
# stronger than the two that lie wholly in the down-chirps, since the channelizer attenuates the band edges
def sync_edge_case():
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x01, threshold=3_000_000, payload=4, chip_start=0)}
    packet = Packet(0, 5, 84, [3, 17, 0, 30], -7, 300, 0.0)
    samples = int((packet.chip + 16 * packet.n) * SAMPLES_PER_CHIP)
    return Case("sync_edge", samples, 4, channels, [packet], seed=96, noise=0.0)


# an sf5 frame of six up-chirps at +7 bins from chip 97.8, at one sample in 4 cycles (a frame of the model's sync
# sweep), whose down-chirps lie under the sixth to ninth sync windows. The windows of the strongest's run differ in
# magnitude, so the placement holds only if each window keeps its own magnitude; S0 must be 354
def sync_short_case():
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x01, threshold=3_000_000, payload=4, chip_start=0)}
    packet = Packet(0, 5, 97.8, [7, 10, 23, 12], 7, 300, 2.15704, preamble=6)
    samples = int((packet.chip + 16 * packet.n) * SAMPLES_PER_CHIP)
    return Case("sync_short", samples, 4, channels, [packet], seed=97, noise=0.0)


# PAYLOAD_SYMBOLS rises from 3 to 6 on the sample after the last chip of the window that completes the
# preamble, so the slot still demodulates 3 of the packet's 6 symbols
def payload_late_case():
    generator = np.random.default_rng(97)
    channels = {2: Channel(frequency_word(CARRIERS[2]), 0x02, threshold=3_000_000, payload=3, chip_start=0)}
    packet = Packet(2, 6, 150.2, generator.integers(0, 64, 6).tolist(), 3, 300, 1.7, symbols=3)
    samples = int((packet.chip + 18 * packet.n) * SAMPLES_PER_CHIP)
    case = Case("payload_late", samples, 4, channels, [packet], seed=98)
    trial = run_case(case)
    e_det = tracked(trial, packet)["e_det"]
    case.commands = value_change(2, 4, 6, sample_of_chip(trial, 2, e_det) + 1)
    return case


# THRESHOLD rises to 0xfffffff0 on the sample after the last chip of the tenth sync window, whose own floor
# is still 3,000,000, so the packet is demodulated
def threshold_sync_case():
    generator = np.random.default_rng(99)
    channels = {3: Channel(frequency_word(CARRIERS[3]), 0x04, threshold=3_000_000, payload=3, chip_start=0)}
    packet = Packet(3, 7, 170.3, generator.integers(0, 128, 3).tolist(), -5, 300, 2.3)
    samples = int((packet.chip + 14 * packet.n) * SAMPLES_PER_CHIP)
    case = Case("threshold_sync", samples, 4, channels, [packet], seed=100)
    trial = run_case(case)
    last_sync = tracked(trial, packet)["e_det"] + 5 * packet.n
    case.commands = value_change(3, 3, 0xFFFF_FFF0, sample_of_chip(trial, 3, last_sync) + 1)
    return case


# channel 0 searches sf5 and sf11, and the window that completes an sf5 preamble ends on the first sf11
# grid point of the run, so both are created on one chip and the sf5 window, with the earlier loss chip,
# goes first
SEARCH_ORDER_CHIP = 1_904.2


def search_order_case():
    generator = np.random.default_rng(101)
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x41, threshold=3_000_000, payload=3, chip_start=0)}
    packet = Packet(0, 5, SEARCH_ORDER_CHIP, generator.integers(0, 32, 3).tolist(), 2, 400, 0.6)
    samples = int((packet.chip + 16 * packet.n) * SAMPLES_PER_CHIP)
    case = Case("search_order", samples, 40, channels, [packet], seed=102)
    e_det = tracked(run_case(case), packet)["e_det"]
    if e_det != 2048:
        raise ValueError(f"{case.name}: the preamble is completed at {e_det}, not on the first sf11 grid point")
    return case


def repair_cases():
    return [pending_search_case(), pending_pair_case(), sf12_grid_case(), search_order_case(), sync_edge_case(),
            sync_short_case(), payload_late_case(), threshold_sync_case(), pending_slot_case()]


# sync windows lost behind sf12 jobs, and window parameters changed twice before their window is used

# channel 0 detects an sf12 packet at +980 bins at 32,768, and channel 3's one data window ends at 50,964, 236
# chips before channel 0's ninth sync window. That data job holds the engine past the sync window's ring
# deadline, so the tracker drops the sync window before it starts and counts it. The model reads the window,
# so the expected words carry its S0 of 54,861, with MISSED_WINDOWS one above and TRANSFORMS one below the
# model's
SYNC_DROP_DETECTION = 32_768


def sync_drop_case():
    n = 1 << 12
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x80, threshold=3_000_000, payload=2, chip_start=0),
                3: Channel(frequency_word(CARRIERS[3]), 0x80, threshold=3_000_000, payload=1, chip_start=0)}
    first = Packet(0, 12, 13_901.1, [1000, 3000], 980, 420, 0.4)
    second = Packet(3, 12, 46_868 - 10 * n + 0.1, [2500], -2, 420, 2.1)
    samples = int((first.chip + 12 * n + 64) * SAMPLES_PER_CHIP)
    case = Case("sync_drop", samples, 8, channels, [first, second], seed=103, adjust={0x81: 1, 0x8A: -1})
    trial = run_case(case)
    e_det = tracked(trial, first)["e_det"]
    if e_det != SYNC_DROP_DETECTION:
        raise ValueError(f"{case.name}: channel 0 detects at {e_det}, not at {SYNC_DROP_DETECTION}")
    ninth = e_det + 9 * n // 2
    lead = ninth - (second.first_chip + n)
    if not 0 < lead < SF12_JOB_CYCLES // (SAMPLES_PER_CHIP * case.interval):
        raise ValueError(f"{case.name}: the ninth sync window ends {lead} chips after channel 3's data window")
    return case


# noiseless sf6 frames on channels 0 and 1, at -3/16 and -1/16 of the sample rate, at one sample in 8 cycles.
# Channel 0's frame at +6 bins lies one or two symbols less a chip ahead of channel 1's at +7, so its
# down-chirps dechirp to channel 1's down-chirp tone in the sync windows over channel 1's last up-chirps, at
# about a twentieth of the strongest. The sync must pass over those windows to give channel 1's S0 of 951
# (sync_neighbour) and 943 (sync_neighbour_two)
NEIGHBOUR_CARRIERS = (-187.5e3, -62.5e3)


def sync_neighbour_case(name, first_chip, second_chip):
    channels = {c: Channel(frequency_word(NEIGHBOUR_CARRIERS[c]), 0x02, threshold=3_000_000, payload=4, chip_start=0)
                for c in (0, 1)}
    first = Packet(0, 6, first_chip, [32, 17, 31, 47], 6, 250, 0.0, carrier=NEIGHBOUR_CARRIERS[0])
    second = Packet(1, 6, second_chip, [29, 5, 47, 42], 7, 250, 3.1, carrier=NEIGHBOUR_CARRIERS[1])
    samples = int((second_chip + 15 * second.n) * SAMPLES_PER_CHIP)
    return Case(name, samples, 8, channels, [first, second], seed=114, noise=0.0)


def sync_neighbour_cases():
    return [sync_neighbour_case("sync_neighbour", 248, 311), sync_neighbour_case("sync_neighbour_two", 176, 303)]


# noiseless phase-continuous frames on channels 1 to 3 at -1/16, +1/16 and +3/16 of the sample rate, at one
# sample in 8 cycles, each channel counting from its own CHIP_START. Of channel 2's sf5 frame at -3 bins, the
# ninth sync window is just under 9/4 of the eighth and the tenth, 0.4% above the ninth, just over, so a rule on
# the rise from one window to the next turns on a few percent here. Channel 2's S0 must be 462
SYNC_BESIDE_CARRIERS = {1: -62.5e3, 2: 62.5e3, 3: 187.5e3}


def sync_beside_case():
    settings = {1: (0x01, 6, 40), 2: (0x03, 7, 14), 3: (0x02, 7, 56)}
    channels = {c: Channel(frequency_word(SYNC_BESIDE_CARRIERS[c]), mask, threshold=3_000_000, payload=payload,
                           chip_start=start) for c, (mask, payload, start) in settings.items()}
    frames = [(1, 5, 169, [1, 23, 25, 12, 5, 25], -5, 0.245589),
              (2, 5, 128, [11, 7, 6, 6, 8, 13, 10], -3, 0.725796),
              (3, 6, 182, [20, 14, 40, 49, 24, 52, 38], 2, 4.913031)]
    packets = [Packet(c, sf, chip, values, offset, 250, phase, carrier=SYNC_BESIDE_CARRIERS[c],
                      origin=-channels[c].chip_start, continuous=True)
               for c, sf, chip, values, offset, phase in frames]
    last = packets[-1]
    samples = (last.chip + 18 * last.n) * SAMPLES_PER_CHIP
    case = Case("sync_beside", samples, 8, channels, packets, seed=122, noise=0.0)
    record = next(record for record in run_case(case).tracker.packets if record["channel"] == 2)
    eighth, ninth, tenth = (magnitude for _, magnitude in record["sync"][7:])
    if not 4 * ninth <= 9 * eighth < 4 * tenth:
        raise ValueError(f"{case.name}: channel 2's ninth and tenth sync windows are not either side of 9/4 "
                         f"of the eighth")
    return case


# noiseless phase-continuous frames on two adjacent channels, one sample every 8 cycles, with the stream stopped at
# sample 0 for the one COMMIT that enables them. A frame at a large offset reaches past its band edge, and a
# frame's down-chirps reach into the neighbouring channel's band a few bins from that channel's own down-chirp
# tone, over the last up-chirp of its frame
SYNC_ACROSS_CARRIERS = {1: -62.5e3, 2: 62.5e3, 3: 187.5e3}


def sync_across_case(name, settings, frames, check):
    channels = {c: Channel(frequency_word(SYNC_ACROSS_CARRIERS[c]), mask, threshold=3_000_000, payload=payload,
                           chip_start=start) for c, (mask, payload, start) in settings.items()}
    packets = [Packet(c, sf, chip, values, offset, 250, phase, carrier=SYNC_ACROSS_CARRIERS[c],
                      origin=-channels[c].chip_start, continuous=True)
               for c, sf, chip, values, offset, phase in frames]
    end = max(packet.chip + (packet.sync_start + len(packet.values) + 6) * packet.n for packet in packets)
    case = Case(name, int(end * SAMPLES_PER_CHIP), 8, channels, packets, seed=123, noise=0.0)
    record = next(record for record in run_case(case).tracker.packets if record["channel"] == packets[1].channel)
    if not check(record):
        raise ValueError(f"{case.name}: channel {packets[1].channel}'s sync windows lack the property the case is for")
    return case


# sf7 frames on channels 1 and 2 at +31 and -31 bins. Channel 2's sixth sync window lies wholly over its
# up-chirps and peaks on channel 1's down-chirps within a bin of the seventh's tone, and the eighth, the first
# mostly inside channel 2's down-chirps, is less than 9/4 of the seventh, so a rule on the rise from the start of
# the run places the down-chirps a symbol early. Channel 2's S0 must be 1,749
def sync_beside_early_case():
    def check(record):
        n = 1 << record["sf"]
        tones = [(b + j * n // 2) % n for j, (b, _) in enumerate(record["sync"], 1)]
        m = [magnitude for _, magnitude in record["sync"]]
        return model.near(tones[5], tones[6], n) and 4 * m[7] < 9 * m[6] and record["first_chip"] == 1_749
    return sync_across_case("sync_beside_early", {1: (0x04, 3, 88), 2: (0x04, 4, 104)},
                            [(1, 7, 304, [59, 100, 47], 31, 3.474766), (2, 7, 365, [39, 81, 52, 40], -31, 2.903844)],
                            check)


# sf5 frames on channels 2 and 3 at +7 and +4 bins. Channel 3's seventh and eighth sync windows peak on channel 2's
# down-chirps, on another tone than the ninth and tenth, which lie wholly inside channel 3's down-chirps, so a
# run that starts at the ninth places the down-chirps a symbol late. Channel 3's S0 must be 413
def sync_beside_late_case():
    def check(record):
        n = 1 << record["sf"]
        tones = [(b + j * n // 2) % n for j, (b, _) in enumerate(record["sync"], 1)]
        return not model.near(tones[7], tones[8], n) and model.near(tones[8], tones[9], n) and \
            record["first_chip"] == 413
    return sync_across_case("sync_beside_late", {2: (0x01, 2, 15), 3: (0x01, 5, 23)},
                            [(2, 5, 76, [28, 11], 7, 5.472637), (3, 5, 70, [24, 16, 20, 20, 28], 4, 3.666956)],
                            check)


# noiseless sf5 frames on channels 0 and 2 at one sample in 8 cycles, with channel 2's counts 8 chips ahead so that
# its windows end between channel 0's. Channel 2's frame, four times the amplitude of channel 0's, starts 28 chips
# later, so its ninth sync result, the strongest of its slot so far, arrives after channel 0's ninth, the strongest
# of channel 0's, and before channel 0's tenth. The exponent of channel 2's magnitude code is 4 or more above that
# of every window of channel 0, so against that code every x of channel 0 is 0 and D takes the other sign.
# Channel 0's S0 must be 444, which holds only if its placement takes the code of its own strongest. Two sf5
# frames of channel 0's amplitude on channels 1 and 3, detected 112 and 80 chips before it, hold slots 0 and 1, so
# channel 0's frame takes slot 2 and channel 2's slot 3. Their sync results all come before channel 0's strongest
SYNC_BESIDE_STRONG_SLOT = 2


def sync_beside_strong_case():
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x01, threshold=3_000_000, payload=3, chip_start=0),
                1: Channel(frequency_word(CARRIERS[1]), 0x01, threshold=3_000_000, payload=2, chip_start=0),
                2: Channel(frequency_word(CARRIERS[2]), 0x01, threshold=3_000_000, payload=3, chip_start=8),
                3: Channel(frequency_word(CARRIERS[3]), 0x01, threshold=3_000_000, payload=2, chip_start=0)}
    weak = Packet(0, 5, 124.1, [13, 14, 3], -6, 120, 6.07)
    strong = Packet(2, 5, 152.3, [11, 10, 26], -4, 480, 5.39, origin=-8)
    holders = [Packet(1, 5, 20.3, [7, 21], 2, 120, 2.3),
               Packet(3, 5, 44.6, [29, 4], -3, 120, 0.8)]
    samples = int((strong.chip + 16 * strong.n) * SAMPLES_PER_CHIP)
    case = Case("sync_beside_strong", samples, 8, channels, [weak, strong] + holders, seed=124, noise=0.0)
    trial = run_case(case)
    record = tracked(trial, weak)
    n = weak.n
    strongest = model.sync_strongest(record["sync"], n)[0]

    # slots of the four frames
    sync = [((tag >> 12) & 3, (tag >> 6) & 7, magnitude) for tag, _, _, magnitude in trial.tracker.results
            if tag >> 14 == KIND_SYNC]
    slots = {channel: {slot for c, slot, _ in sync if c == channel} for channel in channels}
    if slots != {1: {0}, 3: {1}, 0: {SYNC_BESIDE_STRONG_SLOT}, 2: {3}}:
        raise ValueError(f"{case.name}: the frames of channels 0 to 3 take slots {slots}")

    # strongest results so far of the other slots, between channel 0's strongest and its tenth
    weak_results = [index for index, (channel, _, _) in enumerate(sync) if channel == 0]
    best = {}
    between = []
    for index, (channel, slot, magnitude) in enumerate(sync):
        if channel != 0 and magnitude > best.get(slot, 0):
            best[slot] = magnitude
            if weak_results[strongest - 1] < index < weak_results[9]:
                between.append((channel, magnitude))
    if not between or {channel for channel, _ in between} != {2}:
        raise ValueError(f"{case.name}: the strongest results between channel 0's strongest and tenth are {between}")

    # channel 0's D against the last of them
    _, _, first, step, difference = model.sync_placement(record["sync"], record["u"], n)
    exponent, mantissa = model.magnitude_code(between[-1][1])
    silent = all(exponent - model.magnitude_code(magnitude)[0] >= 4 for _, magnitude in record["sync"])
    foreign = -(8 + mantissa) * sum(b for r, (_, b) in enumerate(model.PLACEMENT_WEIGHTS[step], -1)
                                    if 1 <= first + r <= model.SYNC_WINDOWS)
    if not silent or (difference > 0) == (foreign > 0) or record["first_chip"] != 444:
        raise ValueError(f"{case.name}: channel 0's placement does not turn on the code of its own strongest")
    return case


# noiseless sf5 frames on channels 0 and 1 at one sample in 8 cycles, each channel searching sf5 alone, with
# channel 1's counts 8 chips ahead so that its windows end between channel 0's. Channel 0's frame at +6 bins
# has its strongest sync window at the tenth, 0.6% above the ninth, and w is the eighth, which starts less than
# N/2 before the down-chirps. Channel 1's frame is detected 136 chips after channel 0's, so its first sync result,
# which starts a run, arrives between channel 0's ninth and tenth. Channel 0's S0 of 2,031 holds only if the
# tenth joins the run of its own slot's ninth and not that of the result before it. Quieter
# sf7 and sf8 frames on channels 2 and 3 hold slots 0 to 3 when channel 0 detects, so its frame takes slot 4.
# Their windows end outside the 8 chips between channel 1's first sync window and channel 0's tenth, and the
# sf8 frames are cut off in their sync
SYNC_INTERLEAVE_GAP = 136
SYNC_INTERLEAVE_SLOT = 4


def sync_interleave_case():
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x01, threshold=3_000_000, payload=3, chip_start=0),
                1: Channel(frequency_word(CARRIERS[1]), 0x01, threshold=3_000_000, payload=3, chip_start=8),
                2: Channel(frequency_word(CARRIERS[2]), 0x0C, threshold=3_000_000, payload=4, chip_start=0),
                3: Channel(frequency_word(CARRIERS[3]), 0x0C, threshold=3_000_000, payload=4, chip_start=0)}
    first = Packet(0, 5, 1711.1, [20, 9, 27], 6, 300, 0.3)
    second = Packet(1, 5, 1845.1, [5, 30, 12], -3, 300, 1.9, origin=-8)
    holders = [Packet(2, 8, 100.3, [0, 10, 20, 30], 2, 200, 0.5, expect=False),
               Packet(2, 7, 140.7, [3, 10, 17, 24], -2, 200, 1.5),
               Packet(3, 8, 300.2, [0, 11, 22, 33], -4, 200, 2.5, expect=False),
               Packet(3, 7, 380.6, [1, 6, 11, 16], 3, 200, 0.9)]
    samples = int((second.chip + 15 * second.n) * SAMPLES_PER_CHIP)
    case = Case("sync_interleave", samples, 8, channels, [first, second] + holders, seed=121, noise=0.0)
    trial = run_case(case)
    record = tracked(trial, first)
    n = first.n
    magnitudes = [magnitude for _, magnitude in record["sync"]]
    strongest = model.sync_strongest(record["sync"], n)
    if strongest[0] != 10 or strongest[3] > 8:
        raise ValueError(f"{case.name}: channel 0's strongest sync window is not the tenth in a run from the eighth")
    if model.sync_estimate(record["u"], record["tone"], 9, record["e_det"], n)[1] == record["first_chip"]:
        raise ValueError(f"{case.name}: w at the ninth sync window gives the same S0")
    gap = tracked(trial, second)["e_det"] - 8 - record["e_det"]
    if gap != SYNC_INTERLEAVE_GAP:
        raise ValueError(f"{case.name}: channel 1 detects {gap} chips after channel 0")
    slots = {(tag >> 6) & 7 for tag, end, _, _ in trial.tracker.results if tag >> 14 == KIND_SYNC and (tag >> 12) & 3 == 0}
    if slots != {SYNC_INTERLEAVE_SLOT}:
        raise ValueError(f"{case.name}: channel 0's frame takes slots {sorted(slots)}")
    tenth = record["e_det"] + 10 * n // 2
    between = [(tag, end) for tag, end, _, _ in trial.tracker.results if (tag >> 12) & 3 >= 2 and tenth - 8 < end <= tenth]
    if between:
        raise ValueError(f"{case.name}: windows of channels 2 and 3 end next to channel 0's tenth sync window: {between}")
    return case


# PAYLOAD_SYMBOLS or THRESHOLD of an sf9 search changes on the sample after the last chip of the window that
# completes the preamble, and again 28 samples later. The stream is held at the first target so that the
# second write is parsed after the first commit has applied. The window keeps the values of its last chip
VALUES_TWICE_DETECTION = 3_584


def values_twice_case(name, field, values, seed, second_delay=28):
    generator = np.random.default_rng(seed)
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x10, threshold=3_000_000, payload=3, chip_start=0)}
    packet = Packet(0, 9, 1_024 + 200.2, generator.integers(0, 512, 6).tolist(), 2, 300, 0.9, symbols=3)
    samples = int((packet.chip + 18 * packet.n) * SAMPLES_PER_CHIP)
    case = Case(name, samples, 4, channels, [packet], seed=seed + 1)
    trial = run_case(case)
    e_det = tracked(trial, packet)["e_det"]
    if e_det != VALUES_TWICE_DETECTION:
        raise ValueError(f"{case.name}: the preamble is completed at {e_det}, not at {VALUES_TWICE_DETECTION}")
    first = sample_of_chip(trial, 0, e_det) + 1
    second = first + second_delay
    case.commands = value_change(0, field, values[0], first) + [
        (first, write_packet(0x10 + field, [values[1]])),
        (first, commit_packet(0x1, second))]
    case.pauses = [first]
    return case


def values_twice_payload_case():
    return values_twice_case("values_twice_payload", 4, (6, 4), 105)


# the same with THRESHOLD, whose second change lands one sample earlier. The detecting window still judges its
# result against 3,000,000, and the tenth sync window times out under the raised floor
def values_twice_threshold_case():
    case = values_twice_case("values_twice_threshold", 3, (0xFFFF_FFF0, 0xFFFF_FFE0), 105, second_delay=27)
    case.packets[0].expect = False
    return case


# channel 1 searches sf12 for one grid point at 5,632, and its job holds the engine for about 896 chips. The sf9
# window of channel 0 that completes the preamble ends 256 chips later and waits behind it, and PAYLOAD_SYMBOLS
# changes twice during that wait, 28 samples apart. The stream is held at each target but the last, so the next
# write is parsed after that commit has applied. When the backlog is served, the two windows after the
# detecting one are already in flight when the detection comes, so their transforms count, two more than the
# model's
VALUES_PENDING_GRID = 5_632
VALUES_PENDING_DETECTION = 5_888
VALUES_PENDING_SPACING = 28


def values_pending_case(name="values_pending", values=(6, 4)):
    generator = np.random.default_rng(105)
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x10, threshold=3_000_000, payload=3, chip_start=0),
                1: Channel(frequency_word(CARRIERS[1]), 0x00, threshold=3_000_000, payload=1, chip_start=0)}
    packet = Packet(0, 9, 3_328 + 200.2, generator.integers(0, 512, 6).tolist(), 2, 300, 0.9, symbols=3)
    samples = int((packet.chip + 18 * packet.n) * SAMPLES_PER_CHIP)
    case = Case(name, samples, 4, channels, [packet], seed=107, adjust={0x8A: 2})
    commands = mask_change(1, 0x80, VALUES_PENDING_GRID - 60) + mask_change(1, 0x00, VALUES_PENDING_GRID + 10)
    case.commands = commands
    trial = run_case(case)
    e_det = tracked(trial, packet)["e_det"]
    if e_det != VALUES_PENDING_DETECTION:
        raise ValueError(f"{case.name}: the preamble is completed at {e_det}, not at {VALUES_PENDING_DETECTION}")
    if model.window_index(1, 12, VALUES_PENDING_GRID, trial.tracker.grid_offsets[1]) is None:
        raise ValueError(f"{case.name}: {VALUES_PENDING_GRID} is not an sf12 grid point of channel 1")
    first = sample_of_chip(trial, 0, e_det) + 1
    targets = [first + VALUES_PENDING_SPACING * step for step in range(len(values))]
    commands += value_change(0, 4, values[0], first)
    for target, following, value in zip(targets, targets[1:], values[1:]):
        commands += [(target, write_packet(0x14, [value])), (target, commit_packet(0x1, following))]
    case.commands = sorted(commands, key=lambda command: command[0])
    case.pauses = targets[:-1]
    return case


# the same with four changes during the wait, on four chips of channel 0; the detection keeps the values of
# the window's last chip
def values_pending_four_case():
    return values_pending_case("values_pending_four", (6, 5, 4, 7))


# channels 0 and 1 at -187.5 and -62.5 kHz, both enabled by the setup commit, channel 1 searching sf12 on noise
# from the start. Its first window ends at 5,632 and its job holds the engine until about sample 51,200, while
# channel 0's sf9 window that completes the preamble of a seven-symbol frame ends at 5,888 and waits. Four
# commits, each sent once the one before has applied, set PAYLOAD_SYMBOLS to 6, 4, 5 and 7 during the wait, and
# the detection keeps the 3 of the window's last chip. As in values_pending, the two search windows after the
# detecting one are in flight when the detection comes, so TRANSFORMS is two above the model's
VALUES_COMMITS_CARRIERS = (-187.5e3, -62.5e3)
VALUES_COMMITS_TARGETS = (0, 27, 55, 83)


def values_commits_case():
    generator = np.random.default_rng(109)
    carrier, idle = VALUES_COMMITS_CARRIERS
    channels = {0: Channel(frequency_word(carrier), 0x10, threshold=3_000_000, payload=3, chip_start=0),
                1: Channel(frequency_word(idle), 0x80, threshold=3_000_000, payload=1, chip_start=0)}
    packet = Packet(0, 9, 3_328 + 200.2, generator.integers(0, 512, 7).tolist(), 2, 300, 0.9, carrier=carrier,
                    symbols=3)
    samples = int((packet.chip + 19 * packet.n) * SAMPLES_PER_CHIP)
    case = Case("values_commits", samples, 4, channels, [packet], seed=111, adjust={0x8A: 2})
    trial = run_case(case)
    e_det = tracked(trial, packet)["e_det"]
    if e_det != VALUES_PENDING_DETECTION:
        raise ValueError(f"{case.name}: the preamble is completed at {e_det}, not at {VALUES_PENDING_DETECTION}")
    if model.window_index(1, 12, VALUES_PENDING_GRID, trial.tracker.grid_offsets[1]) is None:
        raise ValueError(f"{case.name}: {VALUES_PENDING_GRID} is not an sf12 grid point of channel 1")
    first = sample_of_chip(trial, 0, e_det) + 1
    targets = [first + step for step in VALUES_COMMITS_TARGETS]
    values = (6, 4, 5, 7)
    commands = value_change(0, 4, values[0], first)
    for target, following, value in zip(targets, targets[1:], values[1:]):
        commands += [(target, write_packet(0x14, [value])), (target, commit_packet(0x1, following))]
    case.commands = commands
    case.pauses = targets[:-1]
    return case


def parameter_cases():
    return [sync_drop_case(), values_twice_payload_case(), values_twice_threshold_case(), values_pending_case(),
            values_pending_four_case(), values_commits_case()]


# search entries after a sync timeout and across a restart

# channel 2 searches sf11 alone at one sample in 4 cycles. The sync windows of its packet are judged against a
# THRESHOLD one above their strongest, so the sync times out and the pair is held off until E_det + 6N, and
# THRESHOLD is lowered again after the last chip of the tenth sync window. The stream ends 64 chips after the
# first sf11 window past the hold-off
def sync_holdoff_case():
    generator = np.random.default_rng(111)
    channels = {2: Channel(frequency_word(CARRIERS[2]), 0x40, threshold=3_000_000, payload=1, chip_start=0)}
    packet = Packet(2, 11, 512.1, [700], 1, 400, 0.5, expect=False)
    n = packet.n
    case = Case("sync_holdoff", int((packet.chip + 12 * n) * SAMPLES_PER_CHIP), 4, channels, [packet], seed=112)
    trial = run_case(case)
    record = tracked(trial, packet)
    e_det = record["e_det"]
    case.commands = threshold_change(2, record["magnitude"] + 1, SAMPLES_PER_CHIP * (e_det + 2 * n)) + \
        threshold_change(2, 3_000_000, SAMPLES_PER_CHIP * (e_det + 5 * n + 8))
    case.samples = (e_det + 6 * n + n // 2 + 64) * SAMPLES_PER_CHIP
    trial = run_case(case)
    if trial.tracker.counters["sync_timeouts"] != 1:
        raise ValueError(f"{case.name}: {trial.tracker.counters['sync_timeouts']} sync timeouts, not one")
    resumed = [end for tag, end, _, _ in trial.tracker.results if tag >> 14 == KIND_SEARCH and end > e_det]
    if resumed != [e_det + 6 * n + n // 2]:
        raise ValueError(f"{case.name}: search windows after the detection end at {resumed}")
    return case


# channel 0 searches sf10 and channel 1 sf9, and channel 1 takes sf12 for its grid point at 5,632, whose job holds
# the engine for about 896 chips at one sample in 4 cycles. Channel 0 is disabled with its sf10 windows ending at
# 5,632 and 6,144 pending and enabled again 100 chips later, while the job still runs. Channel 1's oldest sf9
# window has the earlier loss chip, so it is the best candidate when channel 0 goes off. The disable discards the
# two pending windows, which the model reads, so TRANSFORMS is two below the model's. The disabling commit
# applies six samples into a chip, after the last chip of the old run is written, so that no chip of channel 0
# reaches the tracker while it is off
RESTART_PENDING_GRID = 5_632
RESTART_PENDING_DISABLE = 6_200
RESTART_PENDING_ENABLE = 6_300


def restart_pending_case():
    channels = {0: Channel(frequency_word(CARRIERS[0]), 0x20, threshold=3_000_000, payload=1, chip_start=0),
                1: Channel(frequency_word(CARRIERS[1]), 0x10, threshold=3_000_000, payload=1, chip_start=0)}
    commands = mask_change(1, 0x90, RESTART_PENDING_GRID - 60) + mask_change(1, 0x10, RESTART_PENDING_GRID + 10)
    disable = SAMPLES_PER_CHIP * RESTART_PENDING_DISABLE + 6
    enable = SAMPLES_PER_CHIP * RESTART_PENDING_ENABLE
    commands += [(disable - 100, write_packet(0x10, [0])),
                 (disable - 100, commit_packet(0x1, disable)),
                 (enable - 100, write_packet(0x10, [1, frequency_word(CARRIERS[0]), 0x20, 3_000_000, 1, 0])),
                 (enable - 100, commit_packet(0x1, enable))]
    case = Case("restart_pending", (RESTART_PENDING_ENABLE + 700) * SAMPLES_PER_CHIP, 4, channels,
                commands=sorted(commands, key=lambda command: command[0]), seed=113, adjust={0x8A: -2})
    trial = run_case(case)
    if model.window_index(1, 12, RESTART_PENDING_GRID, trial.tracker.grid_offsets[1]) is None:
        raise ValueError(f"{case.name}: {RESTART_PENDING_GRID} is not an sf12 grid point of channel 1")
    if trial.tracker.counters["detections"]:
        raise ValueError(f"{case.name}: a search window is detected on noise")
    return case


def entry_cases():
    return [sync_holdoff_case(), restart_pending_case()]


# checking

def check(case, tracker):
    failures = []
    sent = [packet for packet in case.packets if packet.expect]
    for packet in sent:
        match = [record for record in tracker.packets
                 if (record["channel"], record["sf"], record["first_chip"])
                 == (packet.channel, packet.sf, packet.first_chip)]
        if not match:
            failures.append(f"packet on channel {packet.channel} sf {packet.sf} not detected "
                            f"(first chip {packet.first_chip})")
            continue
        values = match[0]["values"]
        sent_values = packet.values[:packet.symbols]
        errors = sum(a != b for a, b in zip(values, sent_values))
        if not packet.released:
            errors += abs(len(values) - len(sent_values))
        if errors or match[0]["offset"] != packet.offset:
            failures.append(f"packet on channel {packet.channel} sf {packet.sf}: {errors} symbol "
                            f"errors, offset {match[0]['offset']} against {packet.offset}")
    if len(tracker.packets) != len(sent):
        failures.append(f"{len(tracker.packets)} packets found, {len(sent)} sent")
    if case.busy_slots is not None and tracker.most_busy != case.busy_slots:
        failures.append(f"at most {tracker.most_busy} slots busy at once")
    return failures


# files

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def sample_word(sample):
    return ((sample[0] & 0xFFF) << 12) | (sample[1] & 0xFFF)


def write_case(case, samples, setup, model_run):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    setup_lines = [line for words in setup for line in inbound_lines(words)]
    # a pause marker holds the stream once the sample count reaches its index. it goes between
    # the commands sent before that index and those sent from it on. an early command sends its
    # header with the command before it and the rest at its own index
    command_lines = []
    pauses = sorted(case.pauses)
    for position, (index, words) in enumerate(case.commands):
        lines = inbound_lines(words)
        if not command_lines and (position in case.early or (pauses and pauses[0] <= index)):
            raise ValueError(f"{case.name}: a pause or an early header needs a command before it")
        while pauses and pauses[0] <= index:
            command_lines.append((0xE << 32) | pauses.pop(0))
        if position in case.early:
            command_lines.append(lines.pop(0))
        command_lines.append((0xF << 32) | index)
        command_lines.extend(lines)
    if pauses:
        raise ValueError(f"{case.name}: a pause needs a command after it")
    words = model_run.tracker.words
    status = []
    for address in sorted(model.STATUS):
        value = model_run.register(address)
        if value is None or address in case.unchecked:
            value = 0xFFFFFFFF
        else:
            value += case.adjust.get(address, 0)
        status += [address, value]
    # CHIP_START is read back only in the cases that set it
    fields = len(model.FIELDS) if any(c.chip_start is not None for c in case.channels.values()) else 5
    for channel in range(model.CHANNELS):
        for field in range(fields):
            address = 0x10 * (channel + 1) + field
            status += [address, model_run.register(address)]

    lengths = [len(samples), len(setup_lines), len(words), len(case.commands), case.interval]
    write_hex(folder / "lengths.hex", lengths, 8)
    write_hex(folder / "samples.hex", [sample_word(s) for s in samples], 6)
    write_hex(folder / "setup.hex", setup_lines, 9)
    write_hex(folder / "commands.hex", command_lines, 9)
    write_hex(folder / "expected.hex", words, 8)
    write_hex(folder / "status.hex", status, 8)


def case_samples(case):
    if not case.samples:
        return []
    samples = transmit(case.samples, case.packets, case.seed, case.noise)
    return [(0, 0)] * case.silence + samples[case.silence:]


def run_case(case):
    run = model.Model()
    if case.drops or case.search_drops:
        run.tracker = DroppingTracker(run.memory, case.drops, case.search_drops)
    run.run(case_samples(case), setup_packets(case.channels), case.commands)
    return run


def build(case):
    run = run_case(case)
    write_case(case, case_samples(case), setup_packets(case.channels), run)
    return run


def main():
    failed = False
    names = sys.argv[1:]
    for case in all_cases() + review_cases() + repair_cases() + parameter_cases() + entry_cases() \
            + sync_neighbour_cases() + [sync_interleave_case(), sync_beside_case(), sync_beside_early_case(),
                                        sync_beside_late_case(), sync_beside_strong_case()]:
        if names and case.name not in names:
            continue
        run = build(case)
        tracker = run.tracker
        failures = check(case, tracker)
        if run.packet_errors != case.packet_errors:
            failures.append(f"{run.packet_errors} packet errors, {case.packet_errors} sent")
        if run.rejected_packets != case.rejected_packets:
            failures.append(f"{run.rejected_packets} packets rejected, {case.rejected_packets} meant")
        symbols = sum(len(p["values"]) for p in tracker.packets)
        print(f"{case.name}: {case.samples} samples, {len(tracker.words)} expected words, "
              f"{tracker.counters['detections']} detections, {len(tracker.packets)} packets, "
              f"{symbols} symbols, {len(failures)} failures, most slots busy {tracker.most_busy}, "
              f"packet errors {run.packet_errors}")
        for failure in failures:
            print(f"  {failure}")
        failed = failed or bool(failures)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
