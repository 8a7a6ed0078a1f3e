import copy
import math
import sys
from multiprocessing import Pool

import numpy as np

import make_cases as cases
import weipa_model as model

generator = np.random.default_rng(7)
failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)


def float_rotation(phase):
    return np.exp(-2j * np.pi * np.asarray(phase) / 65536)


def test_sine_port():
    phase = np.arange(65536)
    exact = 8191 * np.sin(2 * np.pi * phase / 65536)
    expect(np.abs(model.SINE - exact).max() <= 1.5, "sine port strays from math.sin")
    expect(np.abs(model.COSINE - 8191 * np.cos(2 * np.pi * phase / 65536)).max() <= 1.5,
           "cosine port strays from math.cos")
    expect(all(model.TABLE[i] == round(8191 * math.sin(math.pi * i / 256)) for i in range(128)),
           "table entries differ from round(8191 sin)")
    expect(model.sine(16384) == 8191 and model.sine(49152) == -8191, "sine peaks wrong")


def test_mixer():
    for _ in range(2000):
        xi, xq = (int(v) for v in generator.integers(-2048, 2048, 2))
        theta = int(generator.integers(0, 65536))
        exact = complex(xi, xq) * float_rotation(theta)
        yi, yq = model.mix(xi, xq, theta)
        expect(abs(yi - exact.real) <= 1.5 and abs(yq - exact.imag) <= 1.5,
               f"mixer at {xi} {xq} {theta}")


def float_chips(samples, frequency):
    k = np.arange(len(samples))
    theta = ((k * frequency) % (1 << 24)) >> 8
    mixed = samples * float_rotation(theta) * 8191 / 8192
    cic = np.convolve(mixed, np.convolve(np.convolve(np.ones(4), np.ones(4)), np.ones(4)))
    cic = cic[3:len(samples):4]
    filtered = np.convolve(cic, model.HALFBAND)[1:len(cic):2]
    scaled = filtered / (1 << 17)
    return np.clip(scaled.real, -128, 127), np.clip(scaled.imag, -128, 127)


def test_channelizer():
    frequency = 2097152 + 12345
    length = 4000
    k = np.arange(length)
    tone = 900 * np.exp(2j * np.pi * 0.135 * k)
    noise = 40 * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    samples = np.rint((tone + noise).real) + 1j * np.rint((tone + noise).imag)

    channel = model.Channel()
    chips = []
    for value in samples:
        chip = channel.push(int(value.real), int(value.imag), frequency)
        if chip is not None:
            chips.append(chip)
    chips = np.array(chips)
    real, imag = float_chips(samples, frequency)
    expect(len(chips) == length // 8, "chip count per sample")
    error = max(np.abs(chips[:, 0] - real).max(), np.abs(chips[:, 1] - imag).max())
    expect(error <= 1.0, f"channelizer differs from the float filter by {error:.2f}")
    expect(np.abs(chips).max() > 100, "channelizer test tone too small to mean much")


def test_chip_rounding():
    expect(model.round_chip(65536) == 1 and model.round_chip(-65536) == -1, "ties away from zero")
    expect(model.round_chip(65535) == 0 and model.round_chip(-65535) == 0, "below half")
    expect(model.round_chip(1 << 30) == 127 and model.round_chip(-(1 << 30)) == -128, "saturation")
    expect(model.wrap20(1 << 19) == -(1 << 19), "20-bit wrap")


def test_ring():
    memory = model.ChipMemory()
    for n in range(4100):
        memory.write(2, (n % 256 - 128, -(n % 100)))
    expect(model.ring_location(4097) == (0, 1), "ring location")
    word = memory.word(2, 0)
    expect((word >> 16) & 0xFFFF == model.chip_word((4097 % 256 - 128, -(4097 % 100))), "ring lane")
    window = memory.window(2, 4100 - 32, 32)
    expect(window[-1][0] == 4099 % 256 - 128, "ring window order")


def enable_packets(channel, enable, frequency, target):
    write = [0x10050000 | (0x10 * (channel + 1)), enable, frequency, 0, 0xFFFFFFFF, 1]
    return [write, [0x20010000 | (1 << (channel + 24)), target]]


def test_disable():
    frequency = 2097152 + 999
    stream = [tuple(int(v) for v in generator.integers(-2048, 2048, 2)) for _ in range(3000)]
    commands = [(0, words) for words in enable_packets(1, 1, frequency, 0)]
    commands += [(1200, words) for words in enable_packets(1, 0, frequency, 1200)]
    commands += [(2000, words) for words in enable_packets(1, 1, frequency, 2000)]
    run = model.Model()
    run.run(stream[:1500], commands=commands)
    state = copy.deepcopy(vars(run.channels[1]))
    count = run.memory.count[1]
    run.run(stream[1500:1900])
    expect(vars(run.channels[1]) == state and run.memory.count[1] == count,
           "disabled channel's state changed")
    run.run(stream[1900:], commands=[(0, words) for words in enable_packets(1, 1, frequency, 2000)])
    fresh = model.Model()
    fresh.run(stream[2000:], commands=[(0, words) for words in enable_packets(1, 1, frequency, 0)])
    again = [chip for index, chip in run.chips[1] if index >= 2000]
    expect(again == [chip for _, chip in fresh.chips[1]] and again,
           "re-enabled channel does not restart as after reset")
    expect(not run.memory.ring[1, run.memory.count[1]:].any(), "ring keeps chips from before the restart")


def search_ends(channel, sf, start, chips):
    memory = model.ChipMemory()
    tracker = model.Tracker(memory)
    memory.restart(channel, start)
    for _ in range(chips):
        count = memory.write(channel, (0, 0))
        tracker.chip_written(model.Config(), channel, count, 1 << (sf - 5))
    return [end for _, end, _, _ in tracker.results]


def test_grid():
    expect(model.window_index(0, 5, 16) == 1 and model.window_index(0, 5, 32) == 2, "sf5 grid")
    expect(model.window_index(0, 5, 40) is None, "sf5 window off the grid")
    expect(model.window_index(1, 12, 1536) == 1 and model.window_index(1, 12, 5632) == 3,
           "channel 1 sf12 grid offset")
    expect(model.window_index(0, 5, 0) == 0, "grid point at the wrap")

    # the first-window flags, not the grid, decide the first window of a run
    expect(search_ends(0, 5, 0, 80) == [32, 48, 64, 80], "window shorter than a symbol")
    expect(search_ends(1, 12, 0, 5632) == [5632], "channel 1 sf12 window before a whole symbol")
    expect(search_ends(0, 5, 100, 60) == [144, 160], "first window after a restart off the grid")
    wrap = model.COUNT_MODULUS
    expect(search_ends(0, 5, wrap - 40, 72) == [0, 16, 32], "windows lost or partial across the wrap")


def test_dechirp():
    for sf, down in ((5, False), (9, True), (12, False)):
        n = 1 << sf
        chips = generator.integers(-128, 128, (n, 2))
        real, imag = model.dechirp(chips, sf, down)
        index = np.arange(n)
        phase = 2 * np.pi * (index * index / (2 * n) - index / 2)
        reference = np.exp(1j * phase) if down else np.exp(-1j * phase)
        exact = (chips[:, 0] + 1j * chips[:, 1]) * reference * 8191 / 64
        error = max(np.abs(real - exact.real).max(), np.abs(imag - exact.imag).max())
        expect(error <= 4, f"dechirp sf {sf} differs by {error:.2f}")


def test_transform():
    for sf in range(5, 13):
        n = 1 << sf
        points = generator.integers(-12000, 12000, (2, n))
        tone = 9000 * np.exp(2j * np.pi * 5.3 * np.arange(n) / n)
        real = np.clip(points[0] // 2 + np.rint(tone.real), -32768, 32767).astype(np.int64)
        imag = np.clip(points[1] // 2 + np.rint(tone.imag), -32768, 32767).astype(np.int64)
        bins_real, bins_imag = model.spectrum(*model.transform(real, imag, sf), sf)
        exact = np.fft.fft(real + 1j * imag) / n
        error = np.abs(bins_real + 1j * bins_imag - exact).max()
        expect(error <= sf + 2, f"transform of {n} points differs from numpy.fft by {error:.2f}")
        expect(bins_real.dtype == np.int64, "transform left integers")


def test_peak():
    real = np.array([0, 3, -4, 0, 5, 0, 0, 0])
    imag = np.array([0, 4, 3, 5, 0, 0, 0, 0])
    expect(model.peak(real, imag) == (1, 25), "peak ties go to the lower bin")
    expect(model.peak(np.zeros(8, dtype=int), np.zeros(8, dtype=int)) == (0, 0), "all zero")


def test_history():
    history = model.History()
    key = (0, 5, 0)
    results = [(31, 100), (0, 100), (30, 100), (31, 100)]
    expect(not any(history.update(key, b, m, 50, 32) for b, m in results), "early detection")
    expect(history.runs[key] == [4, 31], "run keeps the bin of its first peak")
    expect(history.update(key, 0, 100, 50, 32), "fifth matching peak not detected")

    history = model.History()
    for b in (31, 0, 1):
        history.update(key, b, 100, 50, 32)
    expect(history.runs[key] == [1, 1], "a peak two bins from the run's bin restarts it")

    history = model.History()
    for b, m in [(4, 100), (4, 100), (9, 100), (9, 100), (9, 100), (9, 100)]:
        detected = history.update(key, b, m, 50, 32)
    expect(not detected, "run restarted on a new bin too soon")
    expect(history.update(key, 10, 100, 50, 32), "run restart counted from one")

    history = model.History()
    for b, m in [(4, 100), (4, 100), (4, 10), (4, 100)]:
        history.update(key, b, m, 50, 32)
    expect(history.runs[key][0] == 1, "weak peak clears the run")
    expect(not history.update((0, 5, 1), 3, 0, 0, 32), "zero magnitude counted")


# the down-chirps of a frame of eight up-chirps begin at start + 8n, and window j starts within a symbol
# before that boundary, so the boundary is the first at or after its start
def test_sync():
    for sf in (5, 6, 9):
        n = 1 << sf
        for _ in range(400):
            start = int(generator.integers(1000, 5000))
            offset = int(generator.integers(-n // 4 + 1, n // 4))
            j = int(generator.integers(1, 11))
            e_d = start + 9 * n - int(generator.integers(0, n))
            e_det = e_d - j * n // 2
            u = (e_det - start + offset) % n
            d = (start - e_d + offset) % n
            tone = (d + j * n // 2) % n
            result = model.sync_estimate(u, tone, j, e_det, n)
            expect(result == (offset, start + 10 * n), f"sync sf {sf} window end {e_d - start} gives {result}")
    # the weights against the shares they stand for, at the middle of each step
    for i in range(8):
        s = (2 * i + 1) / 32
        shares = {-1: (0.5 + s) ** 2, 0: 1.0, 1: 1.0, 2: (1 - s) ** 2, 3: (0.5 - s) ** 2}
        for r, (a, b) in enumerate(model.PLACEMENT_WEIGHTS[i], -1):
            first, second = shares.get(r, 0.0), shares.get(r - 2, s * s if r == 0 else 0.0)
            expect(abs(a - 32 * 16 * (second - first)) <= 16 and abs(b - 256 * (second ** 2 - first ** 2)) <= 16,
                   f"placement weights of step {i}, window p_a{r:+d}")
    # ideal power shares of a frame whose down-chirps start at window p's start less s N, for every p, s and
    # dropped window: w must be p - 1, or p - 2 where that window starts inside the last up-chirp
    for sf in (5, 7):
        n = 1 << sf
        for p in range(3, 11):
            for lead in range(1, n // 2 + 1):
                overlap = {p - 2: lead / n, p - 1: 0.5 + lead / n, p: 1.0, p + 1: 1.0, p + 2: 1.0 - lead / n,
                           p + 3: 0.5 - lead / n}
                # u and tone of a boundary lead chips before window p's start, at no offset
                boundary = (p - 2) * n // 2 - lead
                u, tone = -boundary % n, boundary % n
                for dropped in [None] + list(range(10)):
                    results = []
                    for j in range(1, 11):
                        magnitude = int(40_000_000 * max(overlap.get(j, 0.0), 0.0) ** 2)
                        results.append(None if j - 1 == dropped else
                                       ((tone - j * n // 2) % n if magnitude else (tone + n // 2 + 3) % n,
                                        magnitude or 1_000_000))
                    choice = model.sync_choice(results, u, n)
                    if choice is None:
                        continue
                    start = model.sync_estimate(u, choice[0], choice[1], 0, n)[1]
                    expect(start == boundary + 2 * n, f"ideal frame sf {sf}, p {p}, {lead} chips, window {dropped} "
                                                      f"dropped: w {choice[1]}, S0 {start} for {boundary + 2 * n}")


def test_words():
    word = model.symbol_word(3, 7, 5, 300, 4095)
    expect(word == (6 << 28) | (3 << 26) | (2 << 23) | (5 << 20) | (44 << 12) | 4095, "symbol word")
    expect(model.start_words(1, 5, 0, -2, 0x123456) == [0x54000000, 0xFFE23456], "start words")
    expect(model.end_word(2, 12, 7, 1) == 0x7BF40000, "end word")


def test_parser():
    expect(model.well_formed([0x10020010, 1, 2]), "valid write")
    expect(model.well_formed([0x10010015, 5]) and model.well_formed([0x10060010] + [0] * 6),
           "write to CHIP_START")
    expect(not model.well_formed([0x10020015, 1, 2]), "write into an unmapped address")
    expect(not model.well_formed([0x10070010] + [0] * 7), "write of seven words")
    expect(not model.well_formed([0x10010080, 1]), "write to a read-only register")
    expect(model.well_formed([0x300d0080]) and not model.well_formed([0x300e0080]), "read range")
    expect(model.well_formed([0x21010000, 5]) and not model.well_formed([0x21010000]), "commit")
    expect(model.well_formed([0x43000000]) and not model.well_formed([0x43010000]), "release")
    expect(not model.well_formed([0x90000000]), "unknown opcode")


def test_commits():
    run = model.Model()
    run.inbound([0x10010021, 0x400000])
    run.inbound([0x22010000, 10])
    run.inbound([0x10010021, 0x200000])
    run.inbound([0x10010043, 7])
    run.inbound([0x28010000, 20])
    expect(run.rejected_packets == 2, f"{run.rejected_packets} packets rejected while a commit is pending")
    expect(run.shadow.frequency[1] == 0x400000, "a write to a pending channel reached its shadow")
    expect(run.shadow.threshold[3] == 7, "a write to another channel was rejected")
    expect(run.pending == (2, 10), "a commit replaced the pending one")
    for _ in range(10):
        run.accept(0, 0)
    expect(run.active.frequency[1] == 0x400000 and run.pending is None, "the pending commit did not apply")
    run.inbound([0x10010021, 0x200000])
    expect(run.shadow.frequency[1] == 0x200000 and run.rejected_packets == 2, "a write after the apply was rejected")
    expect(run.register(0x8C) == 2, "REJECTED_PACKETS")


def test_chip_start():
    run = model.Model()
    run.inbound([0x10010025, 0x123456])
    run.inbound([0x10010020, 1])
    run.inbound([0x22010000, 0])
    expect(run.memory.count[1] == 0x123456 and run.register(0x25) == 0x123456,
           "CHIP_START not taken at the enabling commit")
    for _ in range(16):
        run.accept(0, 0)
    run.inbound([0x10010025, 0x200])
    run.inbound([0x22010000, 16])
    expect(run.memory.count[1] == 0x123458 and run.register(0x25) == 0x200,
           "a commit that does not enable moved the chip count")
    run.inbound([0x10010020, 0])
    run.inbound([0x22010000, 16])
    run.inbound([0x10010020, 1])
    run.inbound([0x22010000, 16])
    expect(run.memory.count[1] == 0x200, "CHIP_START not taken at a later enable")


# the channelizer on whole arrays, for the sync sweep
def array_chips(samples, frequency):
    samples = np.asarray(samples, dtype=np.int64)
    xi, xq = samples[:, 0], samples[:, 1]
    theta = ((np.arange(len(samples), dtype=np.int64) * frequency) % (1 << 24)) >> 8
    c = model.COSINE[theta]
    s = model.SINE[theta]
    chips = []
    for mixed in ((xi * c + xq * s + 4096) >> 13, (xq * c - xi * s + 4096) >> 13):
        value = mixed
        for _ in range(3):
            value = model.wrap20(np.cumsum(value))
        value = value[3::4]
        for _ in range(3):
            value = model.wrap20(value - np.concatenate(([0], value[:-1])))
        total = np.convolve(value, model.HALFBAND)[:len(value)][1::2]
        chips.append(np.clip((total + 65536 - (total < 0)) >> 17, -128, 127))
    return np.stack(chips, axis=1)


def test_array_chips():
    frequency = cases.frequency_word(cases.CARRIERS[2])
    samples = [tuple(int(v) for v in generator.integers(-2048, 2048, 2)) for _ in range(3000)]
    channel = model.Channel()
    chips = [chip for chip in (channel.push(xi, xq, frequency) for xi, xq in samples) if chip is not None]
    expect(np.array_equal(array_chips(samples, frequency), np.array(chips)), "array channelizer differs from Channel")


# sync sweep: clean frames of six to eight up-chirps, two down-chirps and four data symbols at many
# placements on the half-symbol grid, offsets up to the limit of the estimate and thresholds, each checked
# for S0, offset and symbols, and its S0 and offset checked again with each one of its sync windows
# dropped. A data window whose ring deadline passed before the tenth sync window ended is expected dropped
SWEEP_THRESHOLDS = (3_000_000, 20_000_000)
SWEEP_PAYLOAD = 4


def sweep_frames(sf, positions, fractions, offsets, thresholds):
    n = 1 << sf
    frames = []
    for preamble in (6, 7, 8):
        for position in range(positions):
            for fraction in fractions:
                for offset in offsets:
                    chip = 3 * n + position * n // (2 * positions) + fraction
                    frames.append((sf, preamble, chip, offset, thresholds))
    return frames


def serve_frame(frame):
    sf, preamble, chip, offset, thresholds = frame
    n = 1 << sf
    local = np.random.default_rng(int(chip * 1000) + 97 * sf + 13 * offset + preamble)
    values = local.integers(0, n, SWEEP_PAYLOAD).tolist()
    packet = cases.Packet(0, sf, chip, values, offset, 300, local.uniform(0, 2 * np.pi), preamble=preamble)
    length = int((chip + (preamble + 3 + SWEEP_PAYLOAD) * n) * cases.SAMPLES_PER_CHIP)
    samples = cases.transmit(length, [packet], 1, noise=0.0)
    chips = array_chips(samples, cases.frequency_word(cases.CARRIERS[0]))
    results = []
    for threshold in thresholds:
        memory = model.ChipMemory()
        tracker = model.Tracker(memory)
        config = model.Config()
        config.threshold[0] = threshold
        config.payload[0] = SWEEP_PAYLOAD
        tracker.parameters.restart(0)
        for value in chips:
            count = memory.write(0, value)
            tracker.chip_written(config, 0, count, 1 << (sf - 5))
        found = [(record["first_chip"], record["offset"], record["values"]) for record in tracker.packets]
        kept = values
        if tracker.packets:
            known = tracker.packets[0]["e_det"] + model.SYNC_WINDOWS * n // 2
            kept = [value for index, value in enumerate(values)
                    if not model.is_after(known, packet.first_chip + index * n + model.RING)]
        served = found == [(packet.first_chip, offset, kept)]
        results.append((served, f"sf {sf}, {preamble} up-chirps from chip {chip}, offset {offset}, "
                                 f"threshold {threshold}: expected S0 {packet.first_chip}, got {found}"))
    # the same frame with each one of its sync windows dropped
    margins = []
    if tracker.packets:
        margins = dropped_windows(tracker.packets[0], offset, packet.first_chip, results,
                                  f"sf {sf}, {preamble} up-chirps from chip {chip}, offset {offset}")
    return results, margins


# each one of a packet's sync windows dropped in turn, with the placement's margin: the difference of the squared
# errors of the two placements in units of a full window's squared power, signed so that it is positive when the
# placement is right
def dropped_windows(record, offset, first_chip, results, label):
    n = 1 << record["sf"]
    margins = []
    for dropped in [None] + list(range(model.SYNC_WINDOWS)):
        sync = [None if j == dropped else result for j, result in enumerate(record["sync"])]
        tone, first, magnitude = model.sync_choice(sync, record["u"], n)
        estimate = model.sync_estimate(record["u"], tone, first, record["e_det"], n)
        served = (estimate[0], model.wrap_count(estimate[1])) == (offset, first_chip)
        placement = model.sync_placement(sync, record["u"], n)
        full = 8 + model.magnitude_code(placement[1])[1]
        margins.append(abs(placement[4]) / (full * 256) * (1 if served else -1))
        if dropped is not None:
            results.append((served, f"{label}, sync window {dropped + 1} dropped: expected S0 {first_chip}, "
                                    f"got {estimate}"))
    return margins


def test_sync_sweep():
    frames = []
    for sf in range(5, 9):
        edge = (1 << sf) // 4 - 2
        offsets = sorted({-edge, -7, -3, 0, 4, 7, edge})
        frames += sweep_frames(sf, 8, (-0.2, 0.0, 0.2, 0.4), offsets, SWEEP_THRESHOLDS)
    frames += sweep_frames(12, 3, (0.1,), (-980, -7, 7, 980), SWEEP_THRESHOLDS[:1])
    with Pool(4) as pool:
        served_frames = pool.map(serve_frame, frames)
    results = [result for frame, _ in served_frames for result in frame]
    margins = [margin for _, frame in served_frames for margin in frame]
    missed = [message for served, message in results if not served]
    print(f"sync sweep: {len(frames)} frames, {len(results)} runs and drops, {len(results) - len(missed)} served")
    print(f"sync sweep: smallest placement margin {min(margins):.3f} of a full window's squared power")
    for message in missed:
        print(f"  not served: {message}")
    expect(not missed, f"sync sweep: {len(missed)} of {len(results)} frames not served")


# neighbour sweep: sf6 frames on channel 1 at +7 to +10 bins with a frame of the same strength on channel 0,
# one bin lower or at the same offset, one or two symbols ahead give or take a chip, so that channel 0's
# down-chirps lie over channel 1's last up-chirps. Carriers at -3/16 and -1/16 of the sample rate, 1 Msps
NEIGHBOUR_CARRIERS = (-187.5e3, -62.5e3)


def neighbour_frames():
    frames = []
    for chip in (303, 311, 318):
        for lead in (63, 64, 65, 127, 128, 129):
            for offset in (7, 8, 9, 10):
                for neighbour in (offset - 1, offset):
                    for phase in (0.0, 1.6, 2.4, 3.1, 3.9, 4.7):
                        frames.append((chip, lead, neighbour, offset, phase))
    return frames


def serve_neighbours(frame):
    chip, lead, neighbour, offset, phase = frame
    local = np.random.default_rng(chip * 1000 + lead * 10 + offset)
    channels = {c: cases.Channel(cases.frequency_word(NEIGHBOUR_CARRIERS[c]), 0x02, threshold=3_000_000,
                                 payload=SWEEP_PAYLOAD, chip_start=0) for c in (0, 1)}
    packets = [cases.Packet(0, 6, chip - lead, local.integers(0, 64, SWEEP_PAYLOAD).tolist(), neighbour, 250, 0.0,
                            carrier=NEIGHBOUR_CARRIERS[0]),
               cases.Packet(1, 6, chip, local.integers(0, 64, SWEEP_PAYLOAD).tolist(), offset, 250, phase,
                            carrier=NEIGHBOUR_CARRIERS[1])]
    case = cases.Case("neighbour", (chip + 15 * 64) * cases.SAMPLES_PER_CHIP, 8, channels, packets, noise=0.0)
    run = cases.run_case(case)
    label = f"channel 0 {lead} chips ahead at {neighbour} bins, channel 1 from chip {chip} at {offset} bins, " \
            f"phase {phase}"
    results = [(not cases.check(case, run.tracker), f"{label}: {cases.check(case, run.tracker)}")]
    dropped = []
    for record in run.tracker.packets:
        packet = packets[record["channel"]]
        dropped_windows(record, packet.offset, packet.first_chip, dropped, f"{label}, channel {record['channel']}")
    return results, dropped


def test_neighbour_sweep():
    frames = neighbour_frames()
    with Pool(4) as pool:
        served_frames = pool.map(serve_neighbours, frames)
    missed = [message for frame, _ in served_frames for served, message in frame if not served]
    drops = [result for _, frame in served_frames for result in frame]
    missed_drops = [message for served, message in drops if not served]
    print(f"neighbour sweep: {len(frames)} frames, {len(frames) - len(missed)} served, "
          f"{len(drops) - len(missed_drops)} of {len(drops)} served with one sync window dropped")
    for message in missed + missed_drops:
        print(f"  not served: {message}")
    expect(not missed, f"neighbour sweep: {len(missed)} of {len(frames)} frames not served")
    expect(not missed_drops, f"neighbour sweep: {len(missed_drops)} of {len(drops)} drops not served")


# channel 2's sf5 frame between frames on channels 1 and 3, whose tenth sync window is just over 9/4 of the
# eighth, the frames of two adjacent channels whose down-chirps reach into the other's last up-chirp windows, and
# a frame whose placement must not take the code of a much stronger frame's strongest sync result
def test_sync_beside():
    for case in (cases.sync_beside_case(), cases.sync_beside_early_case(), cases.sync_beside_late_case(),
                 cases.sync_beside_strong_case()):
        run = cases.run_case(case)
        missed = cases.check(case, run.tracker)
        expect(not missed, f"{case.name}: {'; '.join(missed)}")


# channel sweep: one phase-continuous sf5 to sf7 frame on each of four adjacent channels at -3/16 to +3/16 of the
# sample rate, of the same strength, with light noise, offsets within (N - 2)/4 bins and starts within four
# symbols. S0 must fall on the frame's first data symbol, within half a symbol since the start chip is not
# whole, with no sync window dropped and with each one dropped in turn
CHANNEL_CARRIERS = (-187.5e3, -62.5e3, 62.5e3, 187.5e3)
CHANNEL_RUNS = 600


def serve_channels(seed):
    local = np.random.default_rng(100_000 + seed)
    channels = {}
    packets = []
    for channel, carrier in enumerate(CHANNEL_CARRIERS):
        sf = int(local.integers(5, 8))
        n = 1 << sf
        edge = (n - 2) // 4
        offset = int(local.integers(-edge, edge + 1))
        chip = float(local.integers(100, 100 + 4 * n)) + float(local.uniform(-0.5, 0.5))
        channels[channel] = cases.Channel(cases.frequency_word(carrier), 1 << (sf - 5), threshold=3_000_000,
                                          payload=SWEEP_PAYLOAD, chip_start=0)
        packets.append(cases.Packet(channel, sf, chip, local.integers(0, n, SWEEP_PAYLOAD).tolist(), offset, 250,
                                    float(local.uniform(0, 2 * np.pi)), carrier=carrier, continuous=True))
    end = max(packet.chip + (12 + SWEEP_PAYLOAD) * packet.n for packet in packets)
    case = cases.Case("channels", int((end + 40) * cases.SAMPLES_PER_CHIP), 8, channels, packets, seed=seed + 5,
                      noise=3.0)
    run = cases.run_case(case)
    results = []
    for packet in packets:
        records = [record for record in run.tracker.packets if record["channel"] == packet.channel]
        label = f"run {seed}, channel {packet.channel}, sf {packet.sf} at {packet.offset} bins from chip {packet.chip:.1f}"
        if not records:
            results.append((False, f"{label}: not detected"))
            continue
        record = records[0]
        n = 1 << record["sf"]
        for dropped in [None] + list(range(model.SYNC_WINDOWS)):
            sync = [None if j == dropped else result for j, result in enumerate(record["sync"])]
            tone, first, _ = model.sync_choice(sync, record["u"], n)
            start = model.wrap_count(model.sync_estimate(record["u"], tone, first, record["e_det"], n)[1])
            miss = abs((start - packet.first_chip + (1 << 23)) % (1 << 24) - (1 << 23))
            where = "no sync window dropped" if dropped is None else f"sync window {dropped + 1} dropped"
            results.append((miss < n // 2, f"{label}, {where}: expected S0 {packet.first_chip}, got {start}"))
    return results


def test_channel_sweep():
    with Pool(4) as pool:
        served_runs = pool.map(serve_channels, range(CHANNEL_RUNS))
    results = [result for run in served_runs for result in run]
    whole = [message for served, message in results if not served and "sync window " not in message]
    dropped = [message for served, message in results if not served and "sync window " in message]
    frames = len(CHANNEL_CARRIERS) * CHANNEL_RUNS
    print(f"channel sweep: {CHANNEL_RUNS} runs, {frames} frames, {frames - len(whole)} with S0 on the first data "
          f"symbol, {10 * frames - len(dropped)} of {10 * frames} with one sync window dropped")
    for message in whole + dropped:
        print(f"  not served: {message}")
    expect(not whole and not dropped, f"channel sweep: {len(whole)} of {frames} frames and {len(dropped)} of "
                                      f"{10 * frames} drops with S0 off")


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        before = len(failures)
        test()
        print(f"{test.__name__}: {'ok' if len(failures) == before else 'FAILED'}")
    for failure in failures[:20]:
        print(f"  {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
