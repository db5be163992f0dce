#!/usr/bin/env python3
"""Commands and expected dumps for the unit testbench of csi_mac_array at eight lanes, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

LANES = 8
ANTENNAS = 4
UNITS_MAX = 38
PORTS_MAX = 32
PART_BITS = 35

# One command a line, 1024 bits, 1023:1020 the command
#   JOB      607:96 weights, 80 half, 79:40 selected ports, 39:0 configuration
#   CHANNEL  139 half, 138:128 address, 127:0 word
#   COMBINE  starts the combine pass; the NORM lines that follow are its words in order
#   NORM     567:566 layer, 565:560 unit, 559:0 the eight {im, re} sums
#   PRODUCT  209 layer end, 208 last group, 207:202 index, 201:200 layer, 199 reproject,
#            198 last, 197 first, 196:192 shift, 191:160 DFT weight {Q, I}, 159:0 coefficients
#   PIECE    272 end, 271:264 ports, 263:262 layer, 261:256 delay, 255:0 slots {Q, I} of y16
#   WRITE    262 layer written, 261:256 address, 255:0 slots
#   DRAIN    waits until every expected piece and write has arrived
JOB = 1
CHANNEL = 2
COMBINE = 3
NORM = 4
PRODUCT = 5
PIECE = 6
WRITE = 7
DRAIN = 8


def line(command, payload=0):
    return (command << 1020) | payload


def sample(rng):
    """A 16-bit sample, with the range ends more often than chance."""
    pick = rng.random()
    if pick < 0.1:
        return -32768
    if pick < 0.2:
        return 32767
    return rng.randrange(-32768, 32768)


def config_word(P, N3, L, R, rng):
    """csi_config_t: P, N3, L, d, R, M, W, K0 from the top. The array reads only P, N3, L and R."""
    stride = rng.randrange(1, 5)
    delays = rng.randrange(1, 17)
    window = rng.randrange(1, 33)
    kept = rng.randrange(1, 256)
    word = P
    for value, bits in ((N3, 6), (L, 3), (stride, 3), (R, 3), (delays, 5), (window, 6), (kept, 8)):
        word = (word << bits) | value
    return word


def slots(values):
    """Eight lanes' (re, im) sums as the 256-bit piece: bits 31:16 of each."""
    word = 0
    for k, (re, im) in enumerate(values):
        word |= (((im >> 16) & 0xFFFF) << 16 | ((re >> 16) & 0xFFFF)) << (32 * k)
    return word


def combine_pass(rng, lines, model, P, N3, L, R, half, sel, weights):
    h = [[[(sample(rng), sample(rng)) for _ in range(N3)] for _ in range(ANTENNAS)] for _ in range(P)]
    for address, beat in enumerate(model.beats_from_channel(h, P, N3)):
        lines.append(line(CHANNEL, half << 139 | address << 128 | beat))

    # Lanes past 2L get cleared words and sum to zero
    lines.append(line(COMBINE))
    mask = (1 << PART_BITS) - 1
    for u in range(N3):
        for layer in range(R):
            word = 0
            for k in range(LANES):
                if k < 2 * L:
                    re, im = model.combine_one(weights[4 * layer:4 * layer + 4], h, sel[k], u)
                else:
                    re, im = 0, 0
                word |= ((im & mask) << PART_BITS | (re & mask)) << (70 * k)
            lines.append(line(NORM, layer << 566 | u << 560 | word))


def sweep(rng, lines, model, N3, layer, index, reproject, layer_end, ports_mask):
    """The N3 products of one delay, then the piece or write they make."""
    mantissas = [[(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(N3)] for _ in range(LANES)]
    table = [[(sample(rng), sample(rng))] for _ in range(N3)]
    emax = rng.randrange(26)
    exps = [rng.randrange(emax + 1) if rng.random() < 0.7 else emax for _ in range(N3)]
    for u in range(N3):
        coef = 0
        for k in range(LANES):
            mi, mq = mantissas[k][u]
            coef |= ((mq & 0x3FF) << 10 | (mi & 0x3FF)) << (20 * k)
        fields = (layer_end << 209 | 1 << 208 | index << 202 | layer << 200 | reproject << 199
                  | (u == N3 - 1) << 198 | (u == 0) << 197 | (emax - exps[u]) << 192
                  | model.weight_word(table[u][0]) << 160 | coef)
        lines.append(line(PRODUCT, fields))
    values = [model.project(mantissas[k], exps, emax, 0, N3, table) for k in range(LANES)]
    if reproject:
        lines.append(line(WRITE, layer_end << 262 | (layer << 4 | (index & 0xF)) << 256 | slots(values)))
    else:
        lines.append(line(PIECE, 1 << 272 | ports_mask << 264 | layer << 262 | index << 256 | slots(values)))


def job(rng, lines, model, P, N3, L, R, energy_delays):
    sel = rng.sample(range(P), 2 * L) + [rng.randrange(PORTS_MAX) for _ in range(LANES - 2 * L)]
    weights = [(sample(rng), sample(rng)) for _ in range(16)]
    half = rng.randrange(2)
    ports = 0
    for k, port in enumerate(sel):
        ports |= port << (5 * k)
    weight_bits = 0
    for i, weight in enumerate(weights):
        weight_bits |= model.weight_word(weight) << (32 * i)
    lines.append(line(JOB, weight_bits << 96 | half << 80 | ports << 40 | config_word(P, N3, L, R, rng)))

    combine_pass(rng, lines, model, P, N3, L, R, half, sel, weights)

    # Energy sweeps, then the reprojection once every piece has gone
    ports_mask = (1 << (2 * L)) - 1
    for layer in range(R):
        for index in range(energy_delays):
            sweep(rng, lines, model, N3, layer, index, 0, 0, ports_mask)
    lines.append(line(DRAIN))
    delays = rng.randrange(1, 5)
    for layer in range(R):
        for index in range(delays):
            sweep(rng, lines, model, N3, layer, index, 1, int(index == delays - 1), ports_mask)
    lines.append(line(DRAIN))


def vectors(rng, model):
    lines = []

    # The workload's shape, every delay of the energy pass
    job(rng, lines, model, PORTS_MAX, UNITS_MAX, 4, 4, UNITS_MAX)

    # A single unit, where the dumps of a sweep come every cycle
    job(rng, lines, model, 8, 1, 4, 4, 1)

    for _ in range(6):
        L = rng.randrange(1, 5)
        P = rng.randrange(2 * L, PORTS_MAX + 1)
        N3 = rng.choice([UNITS_MAX, rng.randrange(1, UNITS_MAX + 1)])
        R = rng.randrange(1, 5)
        job(rng, lines, model, P, N3, L, R, rng.randrange(1, min(N3, 6) + 1))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", type=Path, default=ROOT / "model", help="folder of csi_model.py")
    args = parser.parse_args()
    sys.path.insert(0, str(args.model.resolve()))
    import csi_model as model

    args.folder.mkdir(parents=True, exist_ok=True)
    lines = vectors(random.Random(args.seed), model)
    with open(args.folder / "mac_array.hex", "w") as out:
        out.write(f"{len(lines):0256x}\n")
        for value in lines:
            out.write(f"{value:0256x}\n")


if __name__ == "__main__":
    main()
