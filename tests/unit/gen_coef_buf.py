#!/usr/bin/env python3
"""Commands and expected reads for the unit testbench of csi_coef_buf, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import csi_model as model  # noqa: E402

LAYERS = 4
UNITS = 38
PORTS = 8
PART_BITS = 35
EXPONENT_MAX = 25

# One command a line, 576 bits: 575:572 command, 571:570 layer, 569:564 unit, 563 set,
# 562 data checked, 559:0 the combine word (write) or 164:5 word and 4:0 shift (read)
JOB = 1
WRITE = 2
READ = 3
IDLE = 4


def line(command, layer=0, unit=0, set_index=0, checked=0, payload=0):
    return ((command << 572) | (layer << 570) | (unit << 564) | (set_index << 563)
            | (checked << 562) | payload)


def parts_for(rng, exponent):
    """Sixteen parts whose longest magnitude gives exactly this block exponent."""
    length = exponent + 9
    limit = 1 << (length - 1) if exponent > 0 else 512
    parts = [rng.randrange(-limit, limit) for _ in range(2 * PORTS)]
    if exponent > 0:
        index = rng.randrange(len(parts))
        magnitude = rng.choice([1 << (length - 1), (1 << length) - 1, rng.randrange(1 << (length - 1), 1 << length)])
        parts[index] = magnitude if rng.random() < 0.5 else -magnitude - 1
    assert model.word_exponent(parts) == exponent
    return parts


def combine_word(parts):
    word = 0
    for k in range(PORTS):
        re = parts[2 * k] & ((1 << PART_BITS) - 1)
        im = parts[2 * k + 1] & ((1 << PART_BITS) - 1)
        word |= ((im << PART_BITS) | re) << (70 * k)
    return word


def mantissa_word(parts, exponent):
    word = 0
    for k in range(PORTS):
        mi = model.mantissa(parts[2 * k], exponent) & 0x3FF
        mq = model.mantissa(parts[2 * k + 1], exponent) & 0x3FF
        word |= ((mq << 10) | mi) << (20 * k)
    return word


def job(rng, lines, set_index, exponents, shuffled):
    """Writes every layer and unit once, then reads them all back in random order.

    The array writes unit by unit, layers in order. A shuffled job writes in random order
    instead, so that an exponent written into another layer's entry is seen.
    """
    lines.append(line(JOB, set_index=set_index))
    stored = {}
    writes = [(layer, unit) for unit in range(UNITS) for layer in range(LAYERS)]
    if shuffled:
        rng.shuffle(writes)
    for layer, unit in writes:
        exponent = exponents[layer][unit]
        parts = parts_for(rng, exponent)
        stored[layer, unit] = mantissa_word(parts, exponent)
        lines.append(line(WRITE, layer, unit, set_index, payload=combine_word(parts)))
        if rng.random() < 0.2:
            lines.append(line(IDLE, payload=rng.randrange(1, 4)))
    lines.append(line(IDLE, payload=3))
    layer_max = [max(exponents[layer]) for layer in range(LAYERS)]
    entries = list(stored)
    rng.shuffle(entries)
    for layer, unit in entries:
        shift = layer_max[layer] - exponents[layer][unit]
        lines.append(line(READ, layer, unit, set_index, 1, (stored[layer, unit] << 5) | shift))
    lines.append(line(IDLE, payload=2))


def vectors(rng):
    lines = []

    # Reads straight after reset see every exponent and maximum at zero
    for _ in range(8):
        lines.append(line(READ, rng.randrange(LAYERS), rng.randrange(UNITS)))
    lines.append(line(IDLE, payload=2))

    # Exponents 25, 6 and 0 in turn at every entry, so each bit is seen set and clear
    pattern = [EXPONENT_MAX, 6, 0]
    for turn in range(3):
        exponents = [[pattern[(layer + unit + turn) % 3] for unit in range(UNITS)] for layer in range(LAYERS)]
        job(rng, lines, turn % 2, exponents, False)

    # Random exponents, with a lower maximum in some layers, half of the jobs in random order
    for turn in range(3, 7):
        exponents = []
        for layer in range(LAYERS):
            top = rng.randrange(EXPONENT_MAX + 1)
            exponents.append([rng.randrange(top + 1) for _ in range(UNITS)])
        job(rng, lines, turn % 2, exponents, turn % 2 == 0)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    lines = vectors(random.Random(args.seed))
    with open(args.folder / "coef.hex", "w") as out:
        out.write(f"{len(lines):0144x}\n")
        for value in lines:
            out.write(f"{value:0144x}\n")


if __name__ == "__main__":
    main()
