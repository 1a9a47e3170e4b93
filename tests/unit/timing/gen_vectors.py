#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from kilauea_model.timing_loop import TimingLoop  # noqa: E402

LAT_TIMING = 4
CAPTURE_DELAY = 10          # ingress-output cycle of the last symbol to capture_valid
PRELOAD_LEAD = 5            # preload_valid cycle before the first symbol
GAP = 40                    # untagged symbols between bursts
ROLLOFF = 0.5

# Each burst: signal delay at its start and end (symbols), timing loop shifts,
# preload (tau, integ or None to keep the last captured state), length, abort position.
BURSTS = [
    dict(delay=(0.25, 0.25), kp=4, ki=9, preload=(0x8000, 0), length=400, abort=None),
    dict(delay=(-0.25, -0.25), kp=3, ki=8, preload=(0x8000, 0x0040), length=300, abort=None),
    dict(delay=(0.20, 0.45), kp=5, ki=6, preload=None, length=500, abort=None),
    dict(delay=(0.10, 0.10), kp=4, ki=9, preload=(0x7000, 0xFF00), length=200, abort=120),
    dict(delay=(0.90, 1.30), kp=2, ki=4, preload=(0xF000, 0x0100), length=200, abort=None),
    dict(delay=(-0.90, -1.30), kp=2, ki=4, preload=(0x1000, 0xFF00), length=200, abort=None),
    dict(delay=(0.40, -0.40), kp=0, ki=0, preload=(0x8000, 0x7F00), length=60, abort=None),
    dict(delay=(0.00, 0.00), kp=15, ki=15, preload=(0x8123, 0x8000), length=60, abort=None),
]


def raised_cosine(t):
    if abs(t) < 1e-9:
        return 1.0
    if abs(abs(2 * ROLLOFF * t) - 1) < 1e-9:
        return math.pi / 4 * math.sin(math.pi / (2 * ROLLOFF)) / (math.pi / (2 * ROLLOFF))
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * ROLLOFF * t) / (1 - (2 * ROLLOFF * t) ** 2)


def lane_samples(count, delays, rng, amplitude=16, noise=0.6):
    """Four lanes of 6-bit samples at two per symbol, delayed by a ramp from delays[0] to delays[1]."""
    symbols = [[complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(count)] for _ in range(2)]
    lanes = [[] for _ in range(4)]
    for index in range(2 * count):
        delay = delays[0] + (delays[1] - delays[0]) * index / (2 * count)
        t = index / 2 - delay
        for pol in range(2):
            value = 0
            for n in range(max(0, int(t) - 8), min(count, int(t) + 10)):
                value += symbols[pol][n] * raised_cosine(t - n)
            for part, component in enumerate((value.real, value.imag)):
                quantized = round(amplitude * component + rng.gauss(0, noise))
                lanes[2 * pol + part].append(max(-32, min(31, quantized)))
    return lanes


def build(seed):
    rng = random.Random(seed)
    rows = []
    shifts = (BURSTS[0]["kp"], BURSTS[0]["ki"])
    for burst in BURSTS:
        count = GAP + burst["length"]
        lanes = lane_samples(count, burst["delay"], rng)
        first = len(rows) + GAP
        for n in range(count):
            index = len(rows)
            position = index - first
            valid = 0 <= position < burst["length"]
            abort = burst["abort"] is not None and position == burst["abort"]
            if burst["abort"] is not None and position >= burst["abort"]:
                valid = False
            last = valid and position == burst["length"] - 1
            if position == -PRELOAD_LEAD:
                shifts = (burst["kp"], burst["ki"])
            rows.append(dict(
                pairs=[(lanes[lane][2 * n], lanes[lane][2 * n + 1]) for lane in range(4)],
                tag=(int(valid), int(valid and position == 0), int(last), int(abort)),
                preload=burst["preload"] if position == -PRELOAD_LEAD else None,
                preload_valid=position == -PRELOAD_LEAD,
                kp=shifts[0], ki=shifts[1]))
    rows.extend(dict(pairs=[(0, 0)] * 4, tag=(0, 0, 0, 0), preload=None, preload_valid=False,
                     kp=shifts[0], ki=shifts[1]) for _ in range(GAP))
    return rows


def run_model(rows):
    loop = TimingLoop(0, 0)
    expected = [dict(compare=False, sample=0, tag=(0, 0, 0, 0), capture=False, tau=0, integ=0)
                for _ in rows]
    for index, row in enumerate(rows):
        loop.kp_shift = row["kp"]
        loop.ki_shift = row["ki"]
        if row["preload_valid"]:
            tau, integ = row["preload"] if row["preload"] is not None else loop.state()
            row["preload"] = (tau, integ)
            loop.preload(tau, integ)
        result = loop.step(row["pairs"], row["tag"][0])
        if index + LAT_TIMING < len(rows):
            out = expected[index + LAT_TIMING]
            out["compare"] = index >= 2
            out["tag"] = row["tag"]
            packed = 0
            for pol in range(2):
                xi0, xq0, xi1, xq1 = result[pol]
                for bit_index, value in ((0, xi0), (1, xq0), (2, xi1), (3, xq1)):
                    packed |= (value & 0xFF) << (8 * (4 * pol + bit_index))
            out["sample"] = packed
        if row["tag"][0] and row["tag"][2]:
            capture = expected[index + CAPTURE_DELAY]
            capture["capture"] = True
            capture["tau"], capture["integ"] = loop.state()
    return expected


def pack(row, out):
    stim = 0
    for lane in range(4):
        for half in range(2):
            stim |= (row["pairs"][lane][half] & 0x3F) << (12 * lane + 6 * half)
    valid, first, last, abort = row["tag"]
    stim |= (valid << 3 | first << 2 | last << 1 | abort) << 48
    tau, integ = row["preload"] if row["preload"] is not None else (0, 0)
    stim |= int(row["preload_valid"]) << 52
    stim |= tau << 53 | integ << 69 | row["kp"] << 85 | row["ki"] << 89
    valid, first, last, abort = out["tag"]
    expect = int(out["compare"]) | out["sample"] << 1 | (valid << 3 | first << 2 | last << 1 | abort) << 65
    expect |= int(out["capture"]) << 69 | out["tau"] << 70 | out["integ"] << 86
    return stim | expect << 128


def main():
    parser = argparse.ArgumentParser(description="Per-cycle stimulus and expected outputs of the timing loop testbench, from the reference model.")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rows = build(args.seed)
    expected = run_model(rows)
    lines = [f"{pack(row, out):064x}" for row, out in zip(rows, expected)]
    lines.append(f"{1 << 255:064x}")
    args.output.write_text("\n".join(lines) + "\n")
    captures = sum(out["capture"] for out in expected)
    print(f"{args.output}: {len(rows)} cycles, {captures} captures")


if __name__ == "__main__":
    main()
