#!/usr/bin/env python3
"""Vectors for the quantizer and report sequencer unit bench."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import csi_model as model  # noqa: E402

# Every projection part is within this bound (Projection, in the specification)
PROJECTION_LIMIT = 19456

KINDS = ["random", "random", "small_k0", "full_k0", "long", "ties", "longest", "rank4"]
STYLES = ["random", "zero", "small", "sparse", "ties", "extreme", "scaled"]


def config_word(cfg):
    """csi_config_t as packed, P in the top bits."""
    word = 0
    for value, width in ((cfg.P, 6), (cfg.N3, 6), (cfg.L, 3), (cfg.d, 3), (cfg.R, 3),
                         (cfg.M, 5), (cfg.W, 6), (cfg.K0, 8)):
        word = word << width | value
    return word


def random_config(rng, kind):
    if kind == "rank4":
        return model.Config()
    if kind == "longest":
        return model.Config(R=2, M=16, W=32, K0=128)
    while True:
        P = rng.randrange(4, 33, 2)
        L = rng.randint(1, min(4, P // 2))
        R = rng.randint(1, 2) if kind == "long" else rng.randint(1, 4)
        N3 = rng.randint(16, 38) if kind == "long" else rng.randint(1, 38)
        delays_max = 16 if R <= 2 else 4
        M = 16 if kind == "long" else rng.randint(1, min(delays_max, N3))
        W = rng.randint(M, min(2 * M, N3))
        K0 = rng.randint(1, 2 * L * M)
        if kind == "small_k0":
            K0 = rng.choice([1, 2])
        if kind == "full_k0":
            K0 = 2 * L * M
        cfg = model.Config(P=P, N3=N3, L=L, d=rng.randint(1, L), R=R, M=M, W=W, K0=K0)
        if cfg.legal():
            return cfg


def random_part(rng, style):
    if style == "zero":
        return (0, 0)
    if style == "small":
        return (rng.randint(-3, 3), rng.randint(-3, 3))
    if style == "sparse":
        if rng.random() < 0.8:
            return (0, 0)
        return random_part(rng, "random")
    if style == "ties":
        # Equal powers, so equal keys, at several signs and angles
        yi, yq = rng.choice([(0, 0), (300, 400), (500, 0), (0, 500), (400, 300), (7, 1), (5, 5),
                             (1, 7), (5, 0)])
        return (yi * rng.choice([1, -1]), yq * rng.choice([1, -1]))
    if style == "extreme":
        values = [-PROJECTION_LIMIT, PROJECTION_LIMIT, 0, 1, -1]
        return (rng.choice(values), rng.choice(values))
    if style == "scaled":
        shift = rng.randint(0, 14)
        return (rng.randint(-PROJECTION_LIMIT, PROJECTION_LIMIT) >> shift,
                rng.randint(-PROJECTION_LIMIT, PROJECTION_LIMIT) >> shift)
    return (rng.randint(-PROJECTION_LIMIT, PROJECTION_LIMIT),
            rng.randint(-PROJECTION_LIMIT, PROJECTION_LIMIT))


def buffer_word(parts):
    word = 0
    for k, (yi, yq) in enumerate(parts):
        word |= ((yi & 0xFFFF) | (yq & 0xFFFF) << 16) << (32 * k)
    return word


def make_report(rng, kind, seq):
    """Lines of one report: context, 64 buffer words, expected words."""
    cfg = random_config(rng, kind)
    m = rng.randrange(model.offset_count(cfg.P, cfg.d))
    starts = [rng.randrange(cfg.N3) for _ in range(4)]
    offsets = [sorted(rng.sample(range(cfg.W), cfg.M)) for _ in range(4)]

    # Words the layer does not use, and ports past 2L, hold junk
    words = [rng.getrandbits(256) for _ in range(64)]
    quants = []
    for layer in range(cfg.R):
        style = "random" if kind in ("rank4", "longest") else rng.choice(STYLES)
        if kind == "ties":
            style = "ties"
        coefs = []
        for j in range(cfg.M):
            parts = [random_part(rng, style) for _ in range(2 * cfg.L)]
            coefs.extend(parts)
            junk = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                    for _ in range(8 - 2 * cfg.L)]
            words[16 * layer + j] = buffer_word(parts + junk)
        quants.append(model.quantize(coefs, cfg.L, cfg.K0))
    expected = model.pack_report(cfg, seq, m, starts[:cfg.R], offsets[:cfg.R], quants)

    lines = [config_word(cfg) | m << 40 | len(expected) << 48]
    lines.append(sum(start << (6 * layer) for layer, start in enumerate(starts)))
    packed = 0
    for layer in range(4):
        for j in range(16):
            value = offsets[layer][j] if j < cfg.M else rng.randrange(32)
            packed |= value << (5 * (16 * layer + j))
    lines.append(packed & ((1 << 256) - 1))
    lines.append(packed >> 256)
    lines.extend(words)
    for i, word in enumerate(expected):
        flags = (i == 0) | (i == len(expected) - 1) << 1
        lines.append(word | flags << 64)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--kind", default="mix", choices=["mix"] + sorted(set(KINDS)))
    parser.add_argument("--reports", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    for seq in range(args.reports):
        kind = rng.choice(KINDS) if args.kind == "mix" else args.kind
        lines.extend(make_report(rng, kind, seq % 256))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    text = [f"{args.reports:064x}"] + [f"{line:064x}" for line in lines]
    args.out.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
