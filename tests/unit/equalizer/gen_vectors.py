#!/usr/bin/env python3
import argparse
import cmath
import math
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from kilauea_model.equalizer import Equalizer, FILTER_PATHS, UPDATE_DELAY  # noqa: E402

SAMPLE_BITS = 8
TAP_BITS = 14
EQ_BITS = 10
LAT_EQ = 6
LMS_LOOP = 7
TAP_READ = 3            # cycles from the symbol at tl_* to the cycle whose taps it uses
PRELOAD_TO_FIRST = 9    # preload cycle to the first symbol at tl_*
RESET_CYCLES = 4


def package_taps():
    text = (ROOT / "rtl" / "kilauea_upt_pkg.sv").read_text()
    return int(re.search(r"localparam int TAPS\s*=\s*(\d+)", text).group(1))


def field(value, bits):
    return value & ((1 << bits) - 1)


# PACKING, MOST SIGNIFICANT FIELD FIRST

class Packer:

    def __init__(self):
        self.value = 0
        self.width = 0

    def add(self, value, bits):
        self.value = (self.value << bits) | field(value, bits)
        self.width += bits

    def hex(self):
        return format(self.value, "0%dx" % ((self.width + 3) // 4))


def add_taps(packer, taps, taps_count):
    for f in reversed(range(len(FILTER_PATHS))):
        for k in reversed(range(taps_count)):
            packer.add(taps[f][k][1], TAP_BITS)
            packer.add(taps[f][k][0], TAP_BITS)


def add_tag(packer, tag):
    valid, first, last, abort = tag
    for bit in (valid, first, last, abort):
        packer.add(bit, 1)


# SIGNALS

def qpsk(rng):
    return complex(rng.choice((-1, 1)), rng.choice((-1, 1)))


def clip(value):
    return max(-128, min(127, round(value)))


def rotated_stream(rng, count, theta, delta, carrier, step, snr_db, amplitude):
    """Polarization-rotated QPSK at two samples per symbol, with its carrier phase per symbol."""
    sent_x = [qpsk(rng) for _ in range(count + 1)]
    sent_y = [qpsk(rng) for _ in range(count + 1)]
    noise = amplitude * 10 ** (-snr_db / 20) / math.sqrt(2)
    jones = ((math.cos(theta), -math.sin(theta) * cmath.exp(1j * delta)),
             (math.sin(theta) * cmath.exp(-1j * delta), math.cos(theta)))
    pairs = []
    phases = []
    for n in range(count):
        rotation = cmath.exp(1j * (carrier + step * n))
        symbol = []
        for x, y in ((sent_x[n], sent_y[n]), ((sent_x[n] + sent_x[n + 1]) / 2, (sent_y[n] + sent_y[n + 1]) / 2)):
            symbol.append([(jones[p][0] * x + jones[p][1] * y) * rotation * amplitude for p in range(2)])
        pair = []
        for p in range(2):
            on_time = symbol[0][p] + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            midpoint = symbol[1][p] + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            pair.append((clip(on_time.real), clip(on_time.imag), clip(midpoint.real), clip(midpoint.imag)))
        pairs.append(pair)
        phases.append(round((carrier + step * n) / (2 * math.pi) * 65536) & 0xFFFF)
    return pairs, phases


def random_pair(rng, span):
    return [tuple(rng.randint(-span, span - 1) for _ in range(4)) for _ in range(2)]


def identity_taps(taps_count):
    taps = [[(0, 0)] * taps_count for _ in FILTER_PATHS]
    taps[0][1] = (4096, 0)
    taps[3][1] = (4096, 0)
    return taps


def random_taps(rng, taps_count, span):
    return [[(rng.randint(-span, span - 1), rng.randint(-span, span - 1)) for _ in range(taps_count)]
            for _ in FILTER_PATHS]


# BURSTS

def plan_bursts(rng, taps_count):
    """First symbol, length, end, preload taps, mu shift, reference level, samples and phases."""
    bursts = []

    pairs, phases = rotated_stream(rng, 700, math.radians(30), math.radians(60), math.radians(70), 0.0, 25, 64)
    bursts.append(dict(first=60, length=700, end="last", taps=identity_taps(taps_count),
                       mu=2, ref=64, pairs=pairs, phases=phases))

    pairs = [random_pair(rng, 128) for _ in range(200)]
    phases = [rng.randrange(65536) for _ in range(200)]
    bursts.append(dict(first=820, length=200, end="abort", taps=random_taps(rng, taps_count, 8192),
                       mu=0, ref=255, pairs=pairs, phases=phases))

    pairs, phases = rotated_stream(rng, 400, math.radians(-20), math.radians(10), math.radians(200),
                                   2 * math.pi / 500, 22, 90)
    start = identity_taps(taps_count)
    start[1][0] = (300, -200)
    bursts.append(dict(first=1080, length=400, end="last", taps=start, mu=5, ref=90,
                       pairs=pairs, phases=phases))

    pairs, phases = rotated_stream(rng, 60, math.radians(5), 0.0, math.radians(-45), 0.0, 30, 120)
    bursts.append(dict(first=1520, length=60, end="last", taps=random_taps(rng, taps_count, 4096),
                       mu=1, ref=127, pairs=pairs, phases=phases))
    return bursts


def build(taps_count, seed):
    rng = random.Random(seed)
    bursts = plan_bursts(rng, taps_count)
    cycles = bursts[-1]["first"] + bursts[-1]["length"] + 40

    pairs = [random_pair(rng, 16) for _ in range(cycles)]
    phases = [rng.randrange(65536) for _ in range(cycles)]
    tags = [(0, 0, 0, 0)] * cycles
    preloads = {}
    for burst in bursts:
        first = burst["first"]
        for n in range(burst["length"]):
            pairs[first + n] = burst["pairs"][n]
            phases[first + n] = burst["phases"][n]
            last = int(burst["end"] == "last" and n == burst["length"] - 1)
            tags[first + n] = (1, int(n == 0), last, 0)
        if burst["end"] == "abort":
            tags[first + burst["length"]] = (0, 0, 0, 1)
        preloads[first - PRELOAD_TO_FIRST] = burst

    # MODEL, ONE SYMBOL PER CYCLE
    model = Equalizer(0, 0, taps_count)
    outputs = []
    windows = []
    tap_use = []
    stored_at_last = {}
    first_checked = bursts[0]["first"] - PRELOAD_TO_FIRST - TAP_READ + 1
    saturated_outputs = 0
    for c in range(cycles):
        burst = preloads.get(c + TAP_READ - 1)
        if burst is not None:
            model.preload(burst["taps"])
            model.mu_shift = burst["mu"]
            model.ref_level = burst["ref"]
        z = model.output(pairs[c][0], pairs[c][1])
        outputs.append(z)
        windows.append([list(w) for w in model.window])
        tap_use.append(model.taps())
        if c >= first_checked:
            saturated_outputs += sum(1 for part in z for value in part if value in (511, -512))
        model.update(phases[c], tags[c][0])
        if tags[c][2]:
            stored_at_last[c] = model.stored_taps()

    # STIMULUS AND EXPECTED VALUES PER CYCLE
    config = bursts[0]
    stimulus = []
    expected = []
    saturated_taps = 0
    for c in range(cycles):
        config = preloads.get(c, config)
        packer = Packer()
        packer.add(int(c == cycles - 1), 1)
        packer.add(int(c < RESET_CYCLES), 1)
        packer.add(int(c in preloads), 1)
        packer.add(config["mu"], 4)
        packer.add(config["ref"], 8)
        packer.add(phases[c - LMS_LOOP] if c >= LMS_LOOP else 0, 16)
        add_tag(packer, tags[c])
        for p in reversed(range(2)):
            i0, q0, i1, q1 = pairs[c][p]
            for value in (q1, i1, q0, i0):
                packer.add(value, SAMPLE_BITS)
        add_taps(packer, preloads[c]["taps"] if c in preloads else identity_taps(taps_count), taps_count)
        stimulus.append(packer.hex())

        symbol = c - LAT_EQ
        used = c - TAP_READ
        capture = c - LAT_EQ - LMS_LOOP
        check_output = symbol >= first_checked
        check_taps = used >= first_checked
        capture_valid = capture >= 0 and tags[capture][2] == 1
        if capture_valid and stored_at_last[capture] != tap_use[used]:
            raise SystemExit("model: captured taps differ from the stored taps")
        if check_taps:
            saturated_taps += sum(1 for taps_of_filter in tap_use[used] for tap in taps_of_filter
                                  for value in tap if value in (8191, -8192))
        packer = Packer()
        packer.add(int(check_output), 1)
        packer.add(int(check_taps), 1)
        packer.add(int(c > RESET_CYCLES), 1)
        packer.add(int(capture_valid), 1)
        add_tag(packer, tags[symbol] if symbol >= 0 else (0, 0, 0, 0))
        z = outputs[symbol] if check_output else ((0, 0), (0, 0))
        for p in reversed(range(2)):
            packer.add(z[p][1], EQ_BITS)
            packer.add(z[p][0], EQ_BITS)
        for p in reversed(range(2)):
            for k in reversed(range(taps_count)):
                window = windows[symbol][p][k] if check_output else (0, 0)
                packer.add(window[1], SAMPLE_BITS)
                packer.add(window[0], SAMPLE_BITS)
        add_taps(packer, tap_use[used] if check_taps else identity_taps(taps_count), taps_count)
        expected.append(packer.hex())

    summary = dict(cycles=cycles, bursts=len(bursts), saturated_outputs=saturated_outputs,
                   saturated_tap_cycles=saturated_taps, update_delay=UPDATE_DELAY)
    return stimulus, expected, summary


def main():
    parser = argparse.ArgumentParser(description="Vectors for the equalizer unit testbench.")
    parser.add_argument("--out", default=str(ROOT / "build" / "equalizer" / "vectors"))
    parser.add_argument("--taps", type=int, default=None)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    taps_count = args.taps or package_taps()
    stimulus, expected, summary = build(taps_count, args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (out / "expected.hex").write_text("\n".join(expected) + "\n")
    print("taps %d, %s" % (taps_count, ", ".join("%s %s" % item for item in summary.items())))


if __name__ == "__main__":
    main()
