#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import csi_model as model  # noqa: E402
from csi_model import (ADDR_ACTIVE_SELECT, ADDR_ACTIVE_SHAPE,  # noqa: E402
                       ADDR_COMMIT, ADDR_COUNT, ADDR_ID, ADDR_SELECT,
                       ADDR_SHAPE, ADDR_STATUS, ADDR_WEIGHT, Config)

ROOT = Path(__file__).resolve().parent.parent
FULL = 0xFFFFFFFF

# Idle cycles before a register read that follows a dropped report
SETTLE = 64

# Port gains in 1/1024, 0 to -20 dB in 2 dB steps
PORT_GAINS = [1024, 813, 646, 513, 408, 324, 257, 204, 162, 129, 102]


# Synthetic channels

def tone(angle):
    """(cos, sin) of 2 pi angle / 1024 from the quarter-wave table."""
    return model.cos_sin(angle % 1024)


def clip16(x):
    return max(-32768, min(32767, x))


def noise(rng, spread):
    return sum(rng.randint(-spread, spread) for _ in range(4)) // 2


def make_channel(rng, P, N3, taps=None, port_gains=None, peak=16384,
                 spread=24, shared_gain=False):
    """h[p][a][u] from delay taps with random complex gains.

    A tap is (delay in 1/64 units, amplitude in 1/1024). With shared_gain
    each port and antenna has one gain for all taps, so every tap gets the
    same energy in every layer. The strongest sample is scaled to peak.
    """
    if taps is None:
        taps = [(rng.randrange(64 * N3), rng.choice([1024, 724, 512, 362]))
                for _ in range(rng.randint(2, 4))]
    if port_gains is None:
        port_gains = [rng.choice(PORT_GAINS) for _ in range(P)]
    raw = [[[[0, 0] for _ in range(N3)] for _ in range(4)] for _ in range(P)]
    for p in range(P):
        for a in range(4):
            shared = (rng.randrange(1024), rng.randint(512, 1024))
            for delay, amplitude in taps:
                if shared_gain:
                    start, gain = shared
                    start += delay * 7  # common phase step between taps
                else:
                    start, gain = rng.randrange(1024), rng.randint(256, 1024)
                scale = amplitude * gain * port_gains[p]
                for u in range(N3):
                    turn = (1024 * u * delay + 32 * N3) // (64 * N3)
                    cosine, sine = tone(start + turn)
                    raw[p][a][u][0] += scale * cosine
                    raw[p][a][u][1] += scale * sine
    largest = max(max(abs(v[0]), abs(v[1])) for port in raw for ant in port
                  for v in ant) or 1
    h = [[[None] * N3 for _ in range(4)] for _ in range(P)]
    for p in range(P):
        for a in range(4):
            for u in range(N3):
                i, q = raw[p][a][u]
                i = (2 * i * peak + largest) // (2 * largest)
                q = (2 * q * peak + largest) // (2 * largest)
                if spread:
                    i += noise(rng, spread)
                    q += noise(rng, spread)
                h[p][a][u] = (clip16(i), clip16(q))
    return h


def zero_channel(P, N3):
    return [[[(0, 0)] * N3 for _ in range(4)] for _ in range(P)]


def scale_channel(h, shift):
    return [[[((i + (1 << (shift - 1))) >> shift,
               (q + (1 << (shift - 1))) >> shift) for i, q in ant]
             for ant in port] for port in h]


def random_weights(rng, low=4096):
    weights = []
    for _ in range(16):
        weights.append(tuple(rng.choice([-1, 1]) * rng.randint(low, 32767)
                             for _ in range(2)))
    return weights


# Case builder

class Case:
    """Records the stimulus and runs the model alongside it."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.records = []
        self.block = model.Block()
        self.synced = 0
        self.words = []
        self.beats = 0
        self.report_lengths = []
        self.array_cycles = 0
        self.notes = []

    def record(self, op, arg, data, comment=None):
        line = f"{op:02x}{arg & 0xFFFFFF:06x}{data:032x}"
        if comment:
            line += f" // {comment}"
        self.records.append(line)

    def comment(self, text):
        self.records.append(f"// {text}")

    # register port

    def write(self, addr, value, comment=None):
        self.record(model.OP_WRITE, addr, value & FULL,
                    comment or f"write 0x{addr:02x}")
        self.block.write(addr, value)

    def read(self, addr, mask=FULL, comment=None):
        if addr == ADDR_COUNT:
            assert self.synced == len(self.block.reports), \
                f"{self.name}: COUNT read without waiting for the reports"
        value = self.block.read(addr) & mask
        self.record(model.OP_READ, addr, mask << 32 | value,
                    comment or f"read 0x{addr:02x}")
        return value

    def write_config(self, cfg, weights=None, order=("shape", "select",
                                                     "weights")):
        for item in order:
            if item == "shape":
                self.write(ADDR_SHAPE, cfg.shape_word(), f"SHAPE {cfg}")
            elif item == "select":
                self.write(ADDR_SELECT, cfg.select_word(), "SELECT")
            elif item == "weights" and weights is not None:
                self.write_weights(weights)

    def write_weights(self, weights):
        for index, weight in enumerate(weights):
            self.write(ADDR_WEIGHT + index, model.weight_word(weight),
                       f"WEIGHT{index}")

    def commit(self):
        self.write(ADDR_COMMIT, 1, "COMMIT")

    def configure(self, cfg, weights):
        self.write_config(cfg, weights)
        self.commit()

    # estimate stream

    def beat(self, data, last, gap=0, comment=None):
        self.record(model.OP_BEAT, gap << 8 | int(last), data, comment)
        self.beats += 1
        report = self.block.beat(data, last)
        if report is not None:
            self.words.extend(report.stream())
            self.report_lengths.append(len(report.words))
            self.array_cycles += array_cycles(report.cfg)
        return report

    def send(self, beats, last_at=None, gaps=None, label="report"):
        """Sends beats with est_last on beat last_at (default the last)."""
        if last_at is None:
            last_at = len(beats) - 1
        report = None
        for index, data in enumerate(beats):
            gap = gaps(index) if gaps else 0
            comment = f"{label} beat {index}" if index == 0 else None
            result = self.beat(data, index == last_at, gap, comment)
            if result is not None:
                report = result
        return report

    def report(self, h, cfg, label="report", gaps=None):
        report = self.send(model.beats_from_channel(h, cfg.P, cfg.N3),
                           gaps=gaps, label=label)
        assert report is not None and report.cfg == cfg, label
        return report

    # bench control

    def idle(self, cycles, comment=None):
        self.record(model.OP_IDLE, cycles, 0, comment or f"idle {cycles}")

    def sync(self):
        self.synced = len(self.block.reports)
        self.record(model.OP_SYNC, self.synced, 0,
                    f"wait for {self.synced} reports")

    def core_reset(self, cycles=20):
        assert self.synced == len(self.block.reports)
        self.record(model.OP_RESET, cycles, 0, f"core reset {cycles}")
        self.block.reset()

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        reports = len(self.block.reports)
        words = len(self.words)
        self.record(model.OP_END, reports, words,
                    f"{reports} reports, {words} words")
        lines = [f"// {self.name}: {self.title}"] + self.records
        (folder / "stim.hex").write_text("\n".join(lines) + "\n")
        out = [f"// {self.name}: {reports} reports, {words} words"]
        for data, first, last in self.words:
            out.append(f"{int(first) << 1 | int(last):01x}{data:016x}")
        (folder / "expect.hex").write_text("\n".join(out) + "\n")

    def summary(self):
        records = sum(1 for line in self.records
                      if not line.startswith("//"))
        return (self.name, self.beats, len(self.block.reports),
                len(self.words), max(self.report_lengths, default=0), records,
                self.array_cycles)


def array_cycles(cfg):
    """Combine, energy and reprojection passes at 8 lanes."""
    return cfg.R * cfg.N3 * (4 + cfg.N3 + cfg.M)


def register_reads(case):
    for addr in (ADDR_ID, ADDR_STATUS, ADDR_SHAPE, ADDR_SELECT,
                 ADDR_ACTIVE_SHAPE, ADDR_ACTIVE_SELECT):
        case.read(addr)
    for index in range(16):
        case.read(ADDR_WEIGHT + index)


# Cases

WORKLOAD = Config(P=32, N3=38, L=4, d=1, R=4, M=4, W=8, K0=32)


def case_workload():
    rng = random.Random(101)
    case = Case("workload", "rank 4, P 32, N3 38, five reports back to back")
    weights = random_weights(rng)
    case.configure(WORKLOAD, weights)
    register_reads(case)
    for index in range(5):
        h = make_channel(rng, WORKLOAD.P, WORKLOAD.N3)
        case.report(h, WORKLOAD, label=f"report {index}")
    case.sync()
    case.read(ADDR_COUNT)
    case.read(ADDR_STATUS)
    return case


def case_configs():
    rng = random.Random(202)
    case = Case("configs", "small legal configurations at the range edges")
    configs = [
        # P 4, N3 1, K0 1, one offset
        Config(P=4, N3=1, L=2, d=2, R=1, M=1, W=1, K0=1),
        # N3 7, R 3, K0 = 2LM, four offsets
        Config(P=8, N3=7, L=2, d=1, R=3, M=4, W=7, K0=16),
        # R 2, M 16, W 32, three offsets
        Config(P=12, N3=33, L=3, d=2, R=2, M=16, W=32, K0=50),
        # R 1, L 1, W = M, five offsets
        Config(P=10, N3=16, L=1, d=1, R=1, M=8, W=8, K0=5),
        # d 3, three offsets that wrap
        Config(P=14, N3=20, L=3, d=3, R=2, M=6, W=11, K0=12),
        # d 4, four offsets, K0 = 2LM
        Config(P=32, N3=9, L=4, d=4, R=4, M=3, W=5, K0=24),
        # R 3, d 3, K0 1
        Config(P=18, N3=24, L=4, d=3, R=3, M=4, W=8, K0=1),
        # R 4, d 2, five offsets
        Config(P=20, N3=13, L=2, d=2, R=4, M=2, W=3, K0=8),
    ]
    for index, cfg in enumerate(configs):
        assert cfg.legal(), cfg
        weights = random_weights(rng, low=1)
        case.comment(f"config {index}: {cfg}")
        case.configure(cfg, weights)
        h = make_channel(rng, cfg.P, cfg.N3)
        case.report(h, cfg, label=f"config {index}")

    # all-zero channel
    cfg = Config(P=16, N3=10, L=2, d=2, R=2, M=5, W=10, K0=7)
    case.comment(f"all-zero channel: {cfg}")
    case.configure(cfg, random_weights(rng))
    zero = case.report(zero_channel(cfg.P, cfg.N3), cfg, label="zero")
    assert zero.quant[0].knz == 0

    # largest combine magnitude, 2^33, at the largest exponent
    cfg = Config(P=6, N3=5, L=3, d=2, R=1, M=2, W=4, K0=3)
    case.comment(f"full-scale extremes: {cfg}")
    weights = [(-32768, -32768)] * 4 + random_weights(rng)[4:]
    case.configure(cfg, weights)
    h = make_channel(rng, cfg.P, cfg.N3, peak=32767)
    for a in range(4):
        h[0][a][0] = (-32768, -32768)
        h[3][a][0] = (-32768, -32768)
    extreme = case.report(h, cfg, label="extremes")
    case.notes.append(f"extremes: largest exponent {max(extreme.emax)}")

    # longest report, K0 = 2LM = 128
    cfg = Config(P=8, N3=16, L=4, d=2, R=2, M=16, W=16, K0=128)
    case.comment(f"longest report: {cfg}")
    case.configure(cfg, random_weights(rng))
    longest = case.report(make_channel(rng, cfg.P, cfg.N3), cfg,
                          label="longest")
    assert len(longest.words) == 37

    # Exact ties in port scores, keys and delay energy. Units 0, 2 and 4
    # give E[t] = E[t + 4] exactly, the best window (start 3) wraps, and
    # delays 4 and 0 tie for the last place
    cfg = Config(P=4, N3=8, L=1, d=1, R=1, M=3, W=6, K0=3)
    case.comment(f"exact ties: {cfg}")
    weights = [(16384, 0)] + [(0, 0)] * 15
    case.configure(cfg, weights)
    h = zero_channel(cfg.P, cfg.N3)
    for p in range(cfg.P):
        h[p][0] = [(0, 0)] * cfg.N3
        h[p][0][0] = (16384, 0)
        h[p][0][2] = (0, -16384)
        h[p][0][4] = (0, -8192)
    tie = case.report(h, cfg, label="ties")
    assert tie.m == 0 and tie.s == [3] and tie.o == [[0, 4, 5]], \
        (tie.m, tie.s, tie.o)
    case.sync()
    case.read(ADDR_COUNT)
    return case


FRAMING = Config(P=8, N3=6, L=2, d=1, R=2, M=3, W=5, K0=6)


def case_framing():
    rng = random.Random(303)
    case = Case("framing", "est_last errors, unconfigured reports, status, "
                "count and a core reset in mid-report")
    cfg = FRAMING
    count = cfg.beats()

    def channel():
        return model.beats_from_channel(make_channel(rng, cfg.P, cfg.N3),
                                        cfg.P, cfg.N3)

    def trickle(index):
        return rng.choice([0, 0, 0, 1, 2, 5])

    # reset values
    register_reads(case)
    case.read(ADDR_COUNT)

    # unconfigured reports
    case.comment("report before any commit, reset shape")
    reset_beats = [rng.getrandbits(128) for _ in range(model.RESET_CONFIG
                                                       .beats())]
    case.send(reset_beats, label="unconfigured")
    case.idle(SETTLE)
    case.read(ADDR_STATUS)
    case.read(ADDR_COUNT)
    case.write(ADDR_STATUS, 0x4, "clear unconfigured")
    case.read(ADDR_STATUS)
    case.comment("short report before any commit")
    case.send(channel()[:7], label="short unconfigured")
    case.idle(SETTLE)
    # Whether a short unconfigured report also sets frame_error is open
    case.read(ADDR_STATUS, mask=FULL & ~0x2)
    case.write(ADDR_STATUS, 0x7, "clear all")

    weights = random_weights(rng)
    case.configure(cfg, weights)
    case.read(ADDR_STATUS)
    case.read(ADDR_ACTIVE_SHAPE)
    case.read(ADDR_ACTIVE_SELECT)

    def good(label, gaps=None):
        assert case.send(channel(), label=label, gaps=gaps) is not None

    def bad(beats, label):
        assert case.send(beats, label=label) is None

    good("good 0", gaps=trickle)
    bad(channel()[:count - cfg.P], "last one unit early")
    good("good 1")
    bad(channel() + channel()[:cfg.P], "last one unit late")
    good("good 2", gaps=trickle)
    bad(channel() + channel(), "last missing, two merged")
    good("good 3")
    bad(channel() + channel()[:3], "three extra beats")
    bad(channel()[:2], "two stray beats")
    good("good 4")
    bad(channel()[:1], "single stray beat")
    good("good 5")
    case.sync()
    case.idle(SETTLE)
    case.read(ADDR_STATUS)
    case.read(ADDR_COUNT)
    case.write(ADDR_STATUS, 0x2, "clear frame_error")
    case.read(ADDR_STATUS)
    case.write(ADDR_STATUS, 0x0, "write zero changes nothing")
    case.read(ADDR_STATUS)

    # Core reset at beat 20, then the estimator resumes the same report
    case.comment("core reset in mid-report, estimator resumes")
    cut = channel()
    case.send(cut[:20], last_at=-1, label="cut by reset")
    case.core_reset(20)
    register_reads(case)
    case.read(ADDR_COUNT)
    case.send(cut[20:], label="resumed after reset")
    case.idle(SETTLE)
    case.read(ADDR_STATUS)
    case.read(ADDR_COUNT)
    case.configure(cfg, weights)
    good("good after reset")
    case.sync()
    case.read(ADDR_COUNT)
    case.read(ADDR_STATUS)
    return case


RANK2 = Config(P=8, N3=32, L=2, d=1, R=2, M=16, W=32, K0=40)
RANK4 = Config(P=8, N3=32, L=2, d=1, R=4, M=4, W=8, K0=16)


def case_reconfig():
    rng = random.Random(404)
    case = Case("reconfig", "rank 2, M 16, W 32 to rank 4, M 4, W 8 in "
                "several write orders while beats stream")
    weights2 = random_weights(rng)
    weights4 = random_weights(rng)
    weights4b = random_weights(rng)

    def beats():
        h = make_channel(rng, RANK2.P, RANK2.N3)
        return model.beats_from_channel(h, RANK2.P, RANK2.N3)

    case.configure(RANK2, weights2)
    case.read(ADDR_ACTIVE_SHAPE)
    case.read(ADDR_ACTIVE_SELECT)

    # First order: SHAPE, first beat, SELECT, weights, commit after the report
    case.comment("order 1: SHAPE, first beat, SELECT, weights, commit")
    data = beats()
    case.write(ADDR_SHAPE, RANK4.shape_word(), "SHAPE rank 4")
    case.beat(data[0], False, comment="report 0 beat 0")
    case.write(ADDR_SELECT, RANK4.select_word(), "SELECT M 4 W 8")
    case.write_weights(weights4)
    report = case.send(data[1:], label="report 0 rest")
    assert report.cfg == RANK2
    case.read(ADDR_ACTIVE_SHAPE)
    case.commit()
    case.read(ADDR_ACTIVE_SHAPE)
    case.read(ADDR_ACTIVE_SELECT)
    report = case.send(beats(), label="report 1")
    assert report.cfg == RANK4

    # Back to rank 2: SELECT first leaves an illegal shadow set until SHAPE
    case.comment("back to rank 2: SELECT, SHAPE, weights, commit")
    case.write(ADDR_SELECT, RANK2.select_word())
    case.write(ADDR_SHAPE, RANK2.shape_word())
    case.write_weights(weights2)
    case.commit()
    case.read(ADDR_STATUS)

    # Second order: SELECT, first beat, weights, SHAPE, commit in mid-report
    case.comment("order 2: SELECT, first beat, weights, SHAPE, commit "
                 "during the report")
    data = beats()
    case.write(ADDR_SELECT, RANK4.select_word(), "SELECT M 4 W 8")
    case.beat(data[0], False, comment="report 2 beat 0")
    case.write_weights(weights4b)
    case.send(data[1:100], last_at=-1, label="report 2 part")
    case.write(ADDR_SHAPE, RANK4.shape_word(), "SHAPE rank 4")
    case.commit()
    report = case.send(data[100:], label="report 2 rest")
    assert report.cfg == RANK2 and report.weights == weights2
    case.read(ADDR_STATUS)

    # Illegal commit: M 16 with rank 4
    case.comment("illegal commit: rank 4 with M 16")
    case.write(ADDR_SELECT, RANK2.select_word(), "SELECT M 16 W 32")
    case.write_weights(weights2)
    case.commit()
    case.idle(SETTLE)
    case.read(ADDR_STATUS)
    case.read(ADDR_ACTIVE_SHAPE)
    case.read(ADDR_ACTIVE_SELECT)
    case.read(ADDR_SHAPE)
    case.read(ADDR_SELECT)
    case.read(ADDR_WEIGHT + 5)
    report = case.send(beats(), label="report 3, set kept")
    assert report.cfg == RANK4 and report.weights == weights4b
    case.write(ADDR_STATUS, 0x1, "clear commit_error")
    case.read(ADDR_STATUS)

    # Third order: weights, SELECT, first beat, SHAPE, a commit with bit 0
    # clear that does nothing, then the commit
    case.comment("order 3: weights, SELECT, first beat, SHAPE, commit")
    case.write_weights(weights2)
    case.write(ADDR_SELECT, 0xFF00C000 | RANK2.select_word(),
               "SELECT with unused bits set")
    case.read(ADDR_SELECT)
    data = beats()
    case.beat(data[0], False, comment="report 4 beat 0")
    case.write(ADDR_SHAPE, 0xF8880000 | RANK2.shape_word(),
               "SHAPE with unused bits set")
    case.read(ADDR_SHAPE)
    case.write(ADDR_COMMIT, 0xFFFFFFFE, "COMMIT with bit 0 clear")
    case.read(ADDR_ACTIVE_SHAPE)
    report = case.send(data[1:], label="report 4 rest")
    assert report.cfg == RANK4
    case.commit()
    report = case.send(beats(), label="report 5")
    assert report.cfg == RANK2
    case.sync()
    case.read(ADDR_COUNT)
    case.read(ADDR_STATUS)
    case.read(ADDR_COMMIT)
    case.read(0x08)
    case.read(0xFF)
    return case


SCALE = Config(P=16, N3=20, L=3, d=2, R=2, M=5, W=8, K0=12)
WEAK = Config(P=8, N3=16, L=2, d=1, R=4, M=4, W=6, K0=10)
WRAP = Config(P=8, N3=38, L=2, d=1, R=1, M=4, W=8, K0=10)


def weak_weights(rng):
    weights = random_weights(rng, low=16384)
    for a in range(4):
        wi, wq = weights[a]
        weights[12 + a] = ((wi + 8) >> 4, (wq + 8) >> 4)
    return weights


def wrap_channel(rng, cfg):
    # Equal taps at 36, 37, 0 and 1, and a weak one at 32 that makes 32 the
    # only best start
    taps = [(64 * t, 1024) for t in (36, 37, 0, 1)] + [(64 * 32, 256)]
    return make_channel(rng, cfg.P, cfg.N3, taps=taps, shared_gain=True,
                        spread=4)


def case_scale():
    rng = random.Random(505)
    case = Case("scale", "full scale and 2^-8, a weak layer, a wrapping "
                "delay window")
    weights = random_weights(rng, low=8192)
    case.configure(SCALE, weights)
    full = make_channel(rng, SCALE.P, SCALE.N3, peak=34000, spread=8)
    case.report(full, SCALE, label="full scale")
    case.report(scale_channel(full, 8), SCALE, label="scaled by 2^-8")

    case.configure(WEAK, weak_weights(rng))
    weak = case.report(make_channel(rng, WEAK.P, WEAK.N3), WEAK,
                       label="weak layer 3")
    case.notes.append(f"weak: emax {weak.emax}")

    case.configure(WRAP, random_weights(rng))
    wrap = case.report(wrap_channel(rng, WRAP), WRAP, label="wrap")
    assert wrap.s == [32] and wrap.o == [[4, 5, 6, 7]], (wrap.s, wrap.o)
    case.sync()
    case.read(ADDR_COUNT)
    return case


PORTSUM = Config(P=32, N3=12, L=4, d=1, R=2, M=4, W=8, K0=16)


def portsum_gains(strong, weak):
    gains = [40] * 32
    for p in strong:
        gains[p] = 1024
    for p in weak:
        gains[p] = 561  # power 3 against 10
    return gains


def case_portsum():
    rng = random.Random(606)
    case = Case("portsum", "a wrapping best window with the next report's "
                "beats at once")
    case.configure(PORTSUM, random_weights(rng))
    gains = [
        portsum_gains([0, 1, 16, 17], [14, 15, 30, 31]),
        portsum_gains([6, 7, 22, 23], [8, 9, 24, 25]),
        portsum_gains([0, 1, 16, 17], [14, 15, 30, 31]),
        portsum_gains([12, 13, 28, 29], [10, 11, 26, 27]),
    ]
    expected_m = [14, 6, 14, 10]
    for index, port_gains in enumerate(gains):
        h = make_channel(rng, PORTSUM.P, PORTSUM.N3, port_gains=port_gains,
                         spread=2)
        report = case.report(h, PORTSUM, label=f"portsum {index}")
        assert report.m == expected_m[index], (index, report.m,
                                               report.scores)
    case.sync()
    case.read(ADDR_COUNT)
    return case


THRESHOLD = Config(P=4, N3=1, L=2, d=2, R=2, M=1, W=1, K0=2)


def case_threshold():
    case = Case("threshold", "thresholds at the top of an octave with more "
                "ties than room")
    cfg = THRESHOLD

    # Layer l combines antenna l alone. Each word's largest part is near
    # full scale, so its exponent is 20 and h = 64 m gives the mantissa m.
    # With N3 = 1, y16 = m * 32767 >> 16, so m = 2 v + 1 (2 v below zero)
    # gives y16 = v.
    targets = [
        [(255, 170), (230, 0), (160, 165), (0, -230)],
        [(-40, 40), (0, 56), (200, 0), (40, -40)],
    ]
    h = zero_channel(cfg.P, cfg.N3)
    for p in range(cfg.P):
        for l, layer in enumerate(targets):
            yi, yq = layer[p]
            h[p][l][0] = tuple(64 * (2 * v + 1 if v >= 0 else 2 * v)
                               for v in (yi, yq))
    weights = [(0, 0)] * 16
    weights[0] = (16384, 0)
    weights[5] = (16384, 0)
    case.comment(f"octave-top thresholds: {cfg}")
    case.configure(cfg, weights)
    report = case.report(h, cfg, label="octave top")

    # T = 63 and 47 are both 8 t + 7, where the fine pass finds no step and
    # count(key > T) is the coarse pass's count. With one key above T and
    # three ties for one place, a wrong count keeps a second tie.
    for quant, threshold in zip(report.quant, (63, 47)):
        above = sum(1 for k in quant.keys if k > threshold)
        ties = sum(1 for k in quant.keys if k == threshold)
        assert quant.threshold == threshold and above == 1 and ties == 3, \
            (quant.keys, quant.threshold)
    case.sync()
    case.read(ADDR_COUNT)
    return case


CASES = {
    "workload": case_workload,
    "configs": case_configs,
    "framing": case_framing,
    "reconfig": case_reconfig,
    "scale": case_scale,
    "portsum": case_portsum,
    "threshold": case_threshold,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", help="default: all")
    args = parser.parse_args(argv)
    names = args.cases or list(CASES)
    totals = [0] * 6
    print(f"{'case':10s} {'beats':>6s} {'reports':>7s} {'words':>6s} "
          f"{'longest':>7s} {'records':>7s} {'array':>7s}")
    for name in names:
        case = CASES[name]()
        case.write_files(Path(args.out) / name)
        row = case.summary()
        totals = [a + b for a, b in zip(totals, row[1:])]
        print(f"{row[0]:10s} " + " ".join(f"{v:{w}d}" for v, w in
                                          zip(row[1:], (6, 7, 6, 7, 7, 7))))
        for note in case.notes:
            print(f"  {note}")
    print(f"{'total':10s} {totals[0]:6d} {totals[1]:7d} {totals[2]:6d} "
          f"{'':7s} {totals[4]:7d} {totals[5]:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
