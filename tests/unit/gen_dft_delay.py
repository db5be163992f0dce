#!/usr/bin/env python3
"""Vectors for the unit testbenches of csi_dft_weight and csi_delay_sel, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import csi_model as model  # noqa: E402

Y16_LIMIT = 19456


def write_hex(path, width_bits, entries):
    digits = (width_bits + 3) // 4
    with open(path, "w") as out:
        out.write(f"{len(entries):0{digits}x}\n")
        for value in entries:
            out.write(f"{value:0{digits}x}\n")


# DFT weights
#
# One line a cycle: 143 request, 142 first, 141:136 N3, 135:130 t, 129:128 unused,
# 31:16 expected DQ, 15:0 expected DI (only where request is set).

def dft_line(request, first, units, delay, weight=(0, 0)):
    di, dq = weight
    return ((request << 143) | (first << 142) | (units << 136) | (delay << 130)
            | ((dq & 0xFFFF) << 16) | (di & 0xFFFF))


def dft_vectors(rng):
    lines = []

    def sequence(units, delay, count, gap_chance):
        for u in range(count):
            while rng.random() < gap_chance:
                lines.append(dft_line(0, rng.randrange(2), units, rng.randrange(64)))
            lines.append(dft_line(1, int(u == 0), units, delay, model.dft_weight(u, delay, units)))

    # Every N3 and t, back to back, one unit sequence each
    for units in range(1, 39):
        for delay in range(units):
            sequence(units, delay, units, 0.0)

    # Sequences that run past N3 or restart early, with idle cycles and N3 changes between them
    for _ in range(400):
        units = rng.randrange(1, 39)
        delay = rng.randrange(units)
        count = rng.choice([1, 2, units, units + 1, 2 * units + 3, rng.randrange(1, 80)])
        sequence(units, delay, count, rng.choice([0.0, 0.0, 0.3]))

    for _ in range(4):
        lines.append(dft_line(0, 0, 38, 0))
    return lines


# Delay selection
#
# pieces.hex, one piece a line, in order of offer:
#   319:304 idle cycles before the offer, 293 last piece of the case, 292:290 L, 289:285 M,
#   284:279 W, 278:273 N3, 272:271 layer, 270:265 t, 264:257 slot mask, 256 end of delay,
#   255:0 data
#
# expect.hex, one selection a line, in order of select_done:
#   87:86 layer, 85:80 s, 79:0 offsets (5 bits each, zero past M)

def piece_line(idle, last, cfg, layer, delay, ports, end, slots):
    L, M, W, N3 = cfg
    data = 0
    for k, (yi, yq) in enumerate(slots):
        data |= ((yq & 0xFFFF) << (32 * k + 16)) | ((yi & 0xFFFF) << (32 * k))
    return ((idle << 304) | (last << 293) | (L << 290) | (M << 285) | (W << 279) | (N3 << 273)
            | (layer << 271) | (delay << 265) | (ports << 257) | (end << 256) | data)


def expect_line(layer, start, offsets):
    packed = 0
    for j, o in enumerate(offsets):
        packed |= o << (5 * j)
    return (layer << 86) | (start << 80) | packed


def random_slot_values(rng, style):
    if style == "full":
        return rng.randrange(-Y16_LIMIT, Y16_LIMIT + 1)
    if style == "small":
        return rng.randrange(-3, 4)
    if style == "extreme":
        return rng.choice([-Y16_LIMIT, Y16_LIMIT, -Y16_LIMIT + 1, 0])
    return rng.randrange(-2000, 2001)


def layer_energies(rng, N3, L, style):
    """y16[k][t] for the 2L selected ports; all eight slots are filled, the unused with noise."""
    y16 = [[(0, 0)] * N3 for _ in range(8)]
    if style == "ties":
        # A few distinct delay patterns, repeated, so energies tie exactly
        patterns = [[(random_slot_values(rng, "mid"), random_slot_values(rng, "mid")) for _ in range(8)]
                    for _ in range(rng.randrange(1, 4))]
        patterns.append([(0, 0)] * 8)
        for t in range(N3):
            pattern = rng.choice(patterns)
            for k in range(8):
                y16[k][t] = pattern[k]
    elif style == "sparse":
        for t in range(N3):
            if rng.random() < 0.2:
                for k in range(8):
                    y16[k][t] = (random_slot_values(rng, "mid"), random_slot_values(rng, "mid"))
    else:
        for t in range(N3):
            for k in range(8):
                y16[k][t] = (random_slot_values(rng, style), random_slot_values(rng, style))
    return y16


def wrap_example_energies(N3):
    # Equal energy at delays 36, 37, 0 and 1 only
    y16 = [[(0, 0)] * N3 for _ in range(8)]
    for t in (36, 37, 0, 1):
        y16[0][t] = (100, -100)
    return y16


class DelayCase:
    def __init__(self):
        self.pieces = []
        self.expect = []

    def add_layer(self, rng, cfg, layer, y16, lanes, pace):
        L, M, W, N3 = cfg
        E = model.energy([y16[k] for k in range(2 * L)], N3)
        start, offsets, _ = model.select_delays(E, N3, W, M)
        for t in range(N3):
            if lanes == 8:
                groups = [0xFF]
            elif lanes == 4:
                groups = [0x0F, 0xF0]
            else:
                groups = [0x01, 0xFE]
            for index, ports in enumerate(groups):
                if pace == "array":
                    idle = N3 - 1 if (t > 0 or layer > 0 or index > 0) else 0
                elif pace == "random":
                    idle = rng.choice([0, 0, 1, 3, 9, 40])
                else:
                    idle = 0
                slots = [y16[k][t] for k in range(8)]
                self.pieces.append([idle, 0, cfg, layer, t, ports, int(index == len(groups) - 1), slots])
        self.expect.append(expect_line(layer, start, offsets))
        return start, offsets

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.pieces[-1][1] = 1
        write_hex(folder / "pieces.hex", 320, [piece_line(*p) for p in self.pieces])
        write_hex(folder / "expect.hex", 88, self.expect)


def legal_config(rng, N3, rank_high):
    L = rng.randrange(1, 5)
    M = rng.randrange(1, min(4 if rank_high else 16, N3) + 1)
    W = rng.randrange(M, min(2 * M, N3) + 1)
    return (L, M, W, N3)


def delay_cases(folder, rng):
    cases = {}

    # The wrapping example, then the default configuration at the array's pace
    case = DelayCase()
    start, offsets = case.add_layer(rng, (4, 4, 8, 38), 0, wrap_example_energies(38), 8, "array")
    assert start == 32 and offsets == [4, 5, 6, 7]
    for layer in range(1, 4):
        case.add_layer(rng, (4, 4, 8, 38), layer, layer_energies(rng, 38, 4, "full"), 8, "array")
    cases["default"] = case

    # Largest window, rank 2, at the array's pace
    case = DelayCase()
    for layer in range(2):
        case.add_layer(rng, (4, 16, 32, 38), layer, layer_energies(rng, 38, 4, "full"), 8, "array")
    for layer in range(2):
        case.add_layer(rng, (2, 16, 32, 38), layer, layer_energies(rng, 38, 2, "ties"), 4, "array")
    cases["wide"] = case

    # Edges: N3 = 1, W = N3, M = W, L = 1, extreme values
    case = DelayCase()
    edges = [(1, 1, 1, 1), (4, 1, 1, 1), (1, 1, 2, 2), (2, 2, 2, 2), (4, 4, 4, 4), (3, 8, 8, 8),
             (4, 16, 32, 32), (4, 16, 16, 16), (1, 16, 32, 38), (4, 16, 16, 38), (4, 1, 1, 38),
             (4, 1, 2, 38), (4, 4, 8, 8), (2, 3, 5, 5), (4, 16, 31, 37)]
    for cfg in edges:
        for layer in range(2):
            style = rng.choice(["full", "extreme", "ties", "small"])
            case.add_layer(rng, cfg, layer, layer_energies(rng, cfg[3], cfg[0], style), 8, "burst")
    cases["edges"] = case

    # Random configurations, styles, lane splits and pacing, layers back to back
    case = DelayCase()
    for _ in range(60):
        N3 = rng.choice([rng.randrange(1, 39), 38, 38, rng.randrange(30, 39)])
        rank = rng.randrange(1, 5)
        cfg = legal_config(rng, N3, rank >= 3)
        lanes = rng.choice([8, 8, 4, 1])
        pace = rng.choice(["array", "burst", "random"])
        for layer in range(rank):
            style = rng.choice(["full", "ties", "sparse", "small", "extreme"])
            case.add_layer(rng, cfg, layer, layer_energies(rng, N3, cfg[0], style), lanes, pace)
    cases["random"] = case

    for name, case in cases.items():
        case.write(folder / name)
    return sorted(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=["dft", "delay"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.unit == "dft":
        args.folder.mkdir(parents=True, exist_ok=True)
        write_hex(args.folder / "dft.hex", 144, dft_vectors(rng))
    else:
        print(" ".join(delay_cases(args.folder, rng)))


if __name__ == "__main__":
    main()
