#!/usr/bin/env python3
"""Writes stimulus and expected vectors for the carrier unit testbench from the reference model."""
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from kilauea_model.carrier import Carrier  # noqa: E402

# Each scenario is one configuration and a list of bursts. A burst gives its
# length, its true frequency (turns per symbol), the true carrier phase at its
# first symbol (turns), its framing offset, its signal-to-noise ratio in dB
# (None for noise only), the stored frequency and phase, and an abort position.
SCENARIOS = {
    "long_preamble": {
        "config": dict(preamble_length=16, freq_kp_shift=5, freq_ki_shift=11, llr_shift=0,
                       ref_level=64, error_limit=6000),
        "seed": 11,
        "bursts": [
            dict(length=700, freq=0.0125, phase=0.53, offset=0, snr=16, stored_freq=0, stored_phase=0),
            dict(length=500, freq=0.008, phase=0.31, offset=-2, snr=16, stored_freq=0, stored_phase=0x4000),
            dict(length=300, freq=0.0005, phase=0.81, offset=2, snr=18, stored_freq=30, stored_phase=0x9000),
            dict(length=260, freq=0.001, phase=0.07, offset=1, snr=14, stored_freq=60, stored_phase=0),
            dict(length=200, freq=0.001, phase=0.66, offset=-1, snr=14, stored_freq=60, stored_phase=0, abort=120),
            dict(length=300, freq=0.0, phase=0.0, offset=0, snr=None, stored_freq=60, stored_phase=0),
        ],
    },
    "short_preamble": {
        "config": dict(preamble_length=8, freq_kp_shift=4, freq_ki_shift=10, llr_shift=2,
                       ref_level=90, error_limit=9000),
        "seed": 23,
        "bursts": [
            dict(length=400, freq=0.004, phase=0.9, offset=-2, snr=18, stored_freq=0, stored_phase=0),
            dict(length=200, freq=0.004, phase=0.2, offset=2, snr=18, stored_freq=260, stored_phase=0x1000),
            dict(length=120, freq=-0.006, phase=0.45, offset=0, snr=12, stored_freq=0, stored_phase=0, abort=4),
            dict(length=150, freq=-0.006, phase=0.72, offset=-1, snr=20, stored_freq=0xFE80, stored_phase=0),
        ],
    },
}

GRANT_TO_PRELOAD = 14     # preload edge to first tagged symbol at eq_out
GAP = 40


def symbol_bits(rng, pattern, position, preamble_length):
    if 0 <= position < preamble_length:
        return (pattern >> (2 * position)) & 1, (pattern >> (2 * position + 1)) & 1
    return rng.getrandbits(1), rng.getrandbits(1)


def build(name, scenario):
    rng = random.Random(scenario["seed"])
    config = dict(scenario["config"])
    preamble_length = config["preamble_length"]
    pattern_x = rng.getrandbits(2 * preamble_length)
    pattern_y = rng.getrandbits(2 * preamble_length)
    model = Carrier(preamble_x=pattern_x, preamble_y=pattern_y, **config)
    level = config["ref_level"]

    cycles = []
    for burst in scenario["bursts"]:
        start = len(cycles) + GAP
        while len(cycles) < start:
            cycles.append(dict(z=((0, 0), (0, 0)), tag=(0, 0, 0, 0), preload=None))
        cycles[start - GRANT_TO_PRELOAD]["preload"] = (burst["stored_freq"], burst["stored_phase"])
        length = burst["length"]
        abort = burst.get("abort")
        phase = burst["phase"] - burst["freq"] * 4
        sigma = None if burst["snr"] is None else level / (10 ** (burst["snr"] / 20))
        for index in range(-4, length + 8):
            position = index - burst["offset"]
            symbols = (symbol_bits(rng, pattern_x, position, preamble_length),
                       symbol_bits(rng, pattern_y, position, preamble_length))
            z = []
            for negative_i, negative_q in symbols:
                if sigma is None:
                    value_i, value_q = rng.gauss(0, level), rng.gauss(0, level)
                else:
                    a = level * (1 - 2 * negative_i)
                    b = level * (1 - 2 * negative_q)
                    angle = 2 * math.pi * phase
                    value_i = a * math.cos(angle) - b * math.sin(angle) + rng.gauss(0, sigma)
                    value_q = a * math.sin(angle) + b * math.cos(angle) + rng.gauss(0, sigma)
                z.append((max(-511, min(511, round(value_i))), max(-511, min(511, round(value_q)))))
            phase += burst["freq"]
            if abort is not None and index >= abort:
                tag = (0, 0, 0, int(index == abort))
            else:
                tag = (int(0 <= index < length), int(index == 0), int(index == length - 1), 0)
            cycle = start + index
            while len(cycles) <= cycle:
                cycles.append(dict(z=((0, 0), (0, 0)), tag=(0, 0, 0, 0), preload=None))
            cycles[cycle]["z"] = tuple(z)
            cycles[cycle]["tag"] = tag
    cycles.extend(dict(z=((0, 0), (0, 0)), tag=(0, 0, 0, 0), preload=None) for _ in range(GAP))

    # expected[c] is what the unit shows in cycle c, which the model forms in its step c - 1
    stimulus = [stimulus_word(cycle) for cycle in cycles]
    expected = [0]
    for cycle in cycles[:-1]:
        expected.append(visible_word(model, cycle))

    folder = OUTPUT / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stimulus.hex").write_text("".join(f"{word:020x}\n" for word in stimulus))
    (folder / "expected.hex").write_text("".join(f"{word:032x}\n" for word in expected))
    (folder / "config.hex").write_text(
        f"{preamble_length:x}\n{pattern_x:x}\n{pattern_y:x}\n{config['freq_kp_shift']:x}\n"
        f"{config['freq_ki_shift']:x}\n{config['llr_shift']:x}\n{config['ref_level']:x}\n"
        f"{config['error_limit']:x}\n{len(cycles):x}\n")
    payload = sum(1 for output in model.outputs if output["data"] is not None)
    print(f"{name}: {len(cycles)} cycles, {payload} payload symbols, offsets {model.offset_events}, "
          f"{len(model.captures)} captures")


def stimulus_word(cycle):
    word = 0
    for pol in range(2):
        for component in range(2):
            word |= (cycle["z"][pol][component] & 0x3FF) << (10 * (2 * pol + component))
    valid, first, last, abort = cycle["tag"]
    word |= (valid << 43) | (first << 42) | (last << 41) | (abort << 40)
    if cycle["preload"] is not None:
        freq, phase = cycle["preload"]
        word |= (1 << 44) | ((freq & 0xFFFF) << 45) | ((phase & 0xFFFF) << 61)
    return word


def visible_word(model, cycle):
    outputs_before = len(model.outputs)
    captures_before = len(model.captures)
    offsets_before = len(model.offset_events)
    lms_phase = model.step(cycle["z"], cycle["tag"])
    if cycle["preload"] is not None:
        model.preload(*cycle["preload"])
    word = lms_phase | (1 << 127)
    if len(model.outputs) > outputs_before:
        output = model.outputs[-1]
        tag = (int(output["data"] is not None) << 3) | (int(output["first"]) << 2) \
            | (int(output["last"]) << 1) | int(output["abort"])
        word |= tag << 36
        if output["data"] is not None:
            word |= (output["data"] << 16) | (1 << 126)
    if len(model.offset_events) > offsets_before:
        word |= ((model.offset_events[-1] & 7) << 40) | (1 << 43)
    if len(model.captures) > captures_before:
        capture = model.captures[-1]
        word |= (1 << 44) | (capture["freq"] << 45) | (capture["phase"] << 61) \
            | (capture["error"] << 77) | (capture["slips"] << 109) | (int(capture["converged"]) << 125)
    return word


OUTPUT = pathlib.Path("build/carrier/vectors")

if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=str(OUTPUT), help="folder for the vector sets")
    arguments = parser.parse_args()
    OUTPUT = pathlib.Path(arguments.output)
    for scenario_name, scenario in SCENARIOS.items():
        build(scenario_name, scenario)
