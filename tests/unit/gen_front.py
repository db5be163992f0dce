#!/usr/bin/env python3
"""Vectors for the front-end unit bench (capture, port selection, channel buffer, registers)."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import csi_model as model  # noqa: E402

OP_END = 0x00
OP_BEAT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_IDLE = 0x04
OP_SYNC = 0x05
OP_RESET = 0x06
OP_ALIGNED_WRITE = 0x07
OP_ALIGNED_READ = 0x08
OP_BUSY = 0x09

FULL = 0xFFFFFFFF


class Job:
    def __init__(self, cfg, weights, beats):
        h = model.channel_from_beats(beats, cfg.P, cfg.N3)
        self.sums = model.port_power(h, cfg.P, cfg.N3)
        self.m, self.sel, _ = model.select_ports(self.sums, cfg.P, cfg.L, cfg.d)
        self.cfg = cfg
        self.weights = weights

    def word(self):
        cfg = self.cfg
        half = cfg.P // 2
        value = 0
        for w in reversed(self.weights):
            value = value << 32 | model.weight_word(w)
        config = (cfg.P << 34 | cfg.N3 << 28 | cfg.L << 25 | cfg.d << 22 | cfg.R << 19
                  | cfg.M << 14 | cfg.W << 8 | cfg.K0)
        value |= config << 512
        ports = 0
        for k, port in enumerate(self.sel):
            ports |= port << (5 * k)
        value |= ports << 556
        value |= self.m << 596
        for j in range(16):
            pair = self.sums[j] + self.sums[half + j] if j < half else 0
            value |= pair << (600 + 40 * j)
        return value


# The model's framing and registers, with a job in place of the full report
model.report_from_beats = lambda beats, cfg, weights, seq=0: Job(cfg, weights, beats)


class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.block = model.Block()
        self.records = []
        self.jobs = []

    def record(self, op, arg=0, data=0):
        self.records.append(op << 152 | (arg & 0xFFFFFF) << 128 | data)

    def write(self, addr, data):
        self.block.write(addr, data)
        self.record(OP_WRITE, addr, data & FULL)

    def read(self, addr, mask=FULL):
        self.record(OP_READ, addr, mask << 32 | self.block.read(addr))

    def configure(self, cfg, weights=None):
        if weights is None:
            weights = [(self.rng.randrange(-32768, 32768), self.rng.randrange(-32768, 32768))
                       for _ in range(16)]
        self.write(model.ADDR_SHAPE, cfg.shape_word())
        self.write(model.ADDR_SELECT, cfg.select_word())
        for i, w in enumerate(weights):
            self.write(model.ADDR_WEIGHT + i, model.weight_word(w))
        self.write(model.ADDR_COMMIT, 1)

    def beat(self, data, last, gap=0, at_once=False):
        report = self.block.beat(data, last)
        good = report is not None
        if good:
            self.jobs.append(report)
        self.record(OP_BEAT, int(last) | int(good) << 1 | int(at_once) << 2 | (gap & 0xFF) << 8, data)

    def report(self, beats, gap=None, cut=None, last_at=None):
        """Sends beats; last_at moves est_last, cut stops early without est_last."""
        count = len(beats) if cut is None else cut
        last_index = count - 1 if last_at is None else last_at
        for b in range(count):
            g = 0 if gap is None else gap()
            self.beat(beats[b], b == last_index, g)
            if b == last_index:
                break

    def aligned_write(self, addr, data, delta, beat, last):
        """A write executed delta edges after the edge that accepts the next beat."""
        first = not self.block.capturing
        # At the beat's own edge a commit follows a first beat, so that report takes the old set,
        # and a status clear precedes the beat's events, so an error of that edge stays set
        if delta == 0:
            commit_first = addr != model.ADDR_COMMIT or not first
        else:
            commit_first = delta < 0
        if commit_first:
            self.block.write(addr, data)
        report = self.block.beat(beat, last)
        if not commit_first:
            self.block.write(addr, data)
        if report is not None:
            self.jobs.append(report)
        self.record(OP_ALIGNED_WRITE, addr | (delta & 0xFF) << 16, data & FULL)
        self.record(OP_BEAT, int(last) | int(report is not None) << 1, beat)

    def aligned_read(self, addr, delta, beat, last, mask=FULL):
        """A read executed delta edges after the edge that accepts the next beat."""
        if delta <= 0:
            value = self.block.read(addr)
        report = self.block.beat(beat, last)
        if delta > 0:
            value = self.block.read(addr)
        if report is not None:
            self.jobs.append(report)
        self.record(OP_ALIGNED_READ, addr | (delta & 0xFF) << 16, mask << 32 | value)
        self.record(OP_BEAT, int(last) | int(report is not None) << 1, beat)

    def idle(self, cycles):
        self.record(OP_IDLE, 0, cycles)

    def sync(self):
        self.record(OP_SYNC, 0, len(self.jobs))

    def reset(self, cycles=16):
        self.block.reset()
        self.record(OP_RESET, 0, cycles)

    def busy(self, cycles):
        self.record(OP_BUSY, 0, cycles)

    def status(self):
        self.read(model.ADDR_STATUS)
        self.read(model.ADDR_COUNT)

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.record(OP_END)
        lines = [f"{len(self.records):040x}"] + [f"{r:040x}" for r in self.records]
        (folder / "stim.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{len(self.jobs):0310x}"] + [f"{j.word():0310x}" for j in self.jobs]
        (folder / "jobs.hex").write_text("\n".join(lines) + "\n")


# Beats

def random_sample(rng, scale=32768):
    return (rng.randrange(-scale, scale), rng.randrange(-scale, scale))


def random_beats(rng, cfg, scale=32768):
    extreme = [(-32768, -32768), (32767, -32768)]
    beats = []
    for _ in range(cfg.beats()):
        samples = []
        for _ in range(4):
            if rng.random() < 0.05:
                samples.append(rng.choice(extreme))
            else:
                samples.append(random_sample(rng, scale))
        beats.append(model.beat_word(samples))
    return beats


def power_beats(cfg, power):
    """Beats whose port p carries power[p] in every unit, spread as squares over the parts."""
    beats = []
    for _ in range(cfg.N3):
        for p in range(cfg.P):
            remaining = power[p]
            parts = []
            for _ in range(8):
                value = min(32767, int(remaining ** 0.5))
                while value * value > remaining:
                    value -= 1
                parts.append(value)
                remaining -= value * value
            assert remaining == 0, power[p]
            beats.append(model.beat_word(list(zip(parts[0::2], parts[1::2]))))
    return beats


def random_config(rng):
    while True:
        P = rng.choice(range(4, 33, 2))
        N3 = rng.randint(1, 38)
        L = rng.randint(1, min(4, P // 2))
        d = rng.randint(1, L)
        R = rng.randint(1, 4)
        M = rng.randint(1, 16 if R <= 2 else 4)
        if M > N3:
            continue
        W = rng.randint(M, min(2 * M, N3))
        K0 = rng.randint(1, 2 * L * M)
        cfg = model.Config(P, N3, L, d, R, M, W, K0)
        if cfg.legal():
            return cfg


def small_config(rng):
    """Random legal set with few beats, to keep the run short."""
    while True:
        cfg = random_config(rng)
        if cfg.beats() <= 200:
            return cfg


# Cases

def case_select(seed):
    """Selection: the wrapping window, ties, the design review's DR-2 case, and random sets."""
    case = Case(seed)
    rng = case.rng

    # P = 8, L = 2, d = 1: offset 3 selects ports 3, 0, 7 and 4
    cfg = model.Config(P=8, N3=2, L=2, d=1, R=1, M=1, W=1, K0=1)
    case.configure(cfg)
    case.report(power_beats(cfg, [9, 1, 1, 4, 16, 1, 1, 25]))
    assert case.jobs[-1].m == 3 and case.jobs[-1].sel[:4] == [3, 0, 7, 4]

    # Equal scores keep the lowest offset
    cfg = model.Config(P=16, N3=1, L=2, d=2, R=1, M=1, W=1, K0=1)
    case.configure(cfg)
    case.report(power_beats(cfg, [5] * 16))
    assert case.jobs[-1].m == 0

    # Powers of 10 on ports 0, 1, 16, 17 and 3 on 14, 15, 30, 31 pick m = 14; the next
    # report follows back to back with its power on ports 2 and 3 of unit 0
    cfg = model.Config(P=32, N3=2, L=4, d=1, R=4, M=1, W=1, K0=1)
    case.configure(cfg)
    power = [0] * 32
    for p in (0, 1, 16, 17):
        power[p] = 10
    for p in (14, 15, 30, 31):
        power[p] = 3
    case.busy(300)
    case.report(power_beats(cfg, power))
    assert case.jobs[-1].m == 14
    power = [0] * 32
    power[2] = power[3] = 4000
    case.report(power_beats(cfg, power))
    case.sync()

    # Every stride and window length, with trickling and back-to-back beats
    case.busy(40)
    for n in range(24):
        cfg = small_config(rng)
        case.configure(cfg)
        for _ in range(2):
            gap = (lambda: 0) if n % 2 else (lambda: rng.choice([0, 0, 0, 1, 3]))
            case.report(random_beats(rng, cfg, rng.choice([32768, 300, 4])), gap=gap)
    case.sync()
    case.status()
    return case


def case_full(seed):
    """Full-size reports at full scale: exact 40-bit pair sums, hold before the final beat."""
    case = Case(seed)
    rng = case.rng
    cfg = model.Config()
    case.configure(cfg)
    case.busy(2000)
    for _ in range(3):
        beats = [model.beat_word([(-32768, -32768)] * 4)] * cfg.beats()
        if rng.random() < 0.5:
            beats = random_beats(rng, cfg)
        case.report(beats)
    case.sync()
    case.status()
    return case


def case_framing(seed):
    """Unconfigured reports, est_last early, late and missing, and a core reset mid-report."""
    case = Case(seed)
    rng = case.rng

    # Not configured: discarded whatever its length
    cfg = model.Config(P=4, N3=3, L=2, d=1, R=1, M=1, W=1, K0=1)
    case.report(random_beats(rng, model.Config(P=4, N3=3)))
    case.beat(1, True)
    case.status()

    case.configure(cfg)
    beats = random_beats(rng, cfg)
    case.report(beats)
    case.report(beats, last_at=len(beats) - 2)
    case.report(beats)
    case.report(beats + beats[:1])
    case.report(beats)
    # est_last missing: two reports run together and are dropped as one
    case.report(beats + beats, last_at=2 * len(beats) - 1)
    case.beat(beats[0], True)
    case.report(beats)
    case.sync()
    case.status()

    # A commit while a report is in flight leaves the report's set alone
    other = model.Config(P=6, N3=2, L=3, d=3, R=2, M=2, W=2, K0=3)
    for b in range(len(beats)):
        case.beat(beats[b], b == len(beats) - 1)
        if b == 3:
            case.configure(other)
    case.report(random_beats(rng, other))
    case.sync()

    # A beat in the first cycle after a core reset is taken, and the report is unconfigured
    case.reset(16)
    case.beat(beats[0], False, at_once=True)
    case.beat(beats[1], True)
    case.status()

    # Core reset at beat 500 of a full report; the estimator resumes where it was
    cfg = model.Config()
    case.configure(cfg)
    beats = random_beats(rng, cfg, 1000)
    for b in range(500):
        case.beat(beats[b], False)
    case.reset(16)
    case.configure(cfg)
    for b in range(500, len(beats)):
        case.beat(beats[b], b == len(beats) - 1)
    case.report(beats)
    case.sync()
    case.status()
    return case


def case_commit(seed):
    """Range checks of the commit, and requests that meet a beat at one edge."""
    case = Case(seed)
    rng = case.rng
    base = model.Config(P=8, N3=4, L=2, d=2, R=3, M=2, W=3, K0=8)
    case.configure(base)
    case.read(model.ADDR_ID)
    case.read(model.ADDR_ACTIVE_SHAPE)
    case.read(model.ADDR_ACTIVE_SELECT)

    # One field out of range at a time, with the legal neighbours around each limit
    fields = {
        "P": [2, 3, 4, 5, 6, 30, 31, 32, 33, 34, 63],
        "N3": [0, 1, 38, 39, 63],
        "L": [0, 1, 4, 5, 7],
        "d": [0, 1, 2, 3, 5],
        "R": [0, 1, 2, 3, 4, 5],
        "M": [0, 1, 2, 4, 5, 16, 17],
        "W": [0, 1, 2, 3, 4, 5, 8],
        "K0": [0, 1, 8, 9, 255],
    }
    starts = [model.Config(P=8, N3=4, L=2, d=2, R=3, M=2, W=3, K0=8),
              model.Config(P=4, N3=38, L=2, d=2, R=2, M=16, W=32, K0=64),
              model.Config(P=32, N3=20, L=4, d=4, R=1, M=10, W=20, K0=80)]
    for start in starts:
        for name, values in fields.items():
            for value in values:
                cfg = model.Config(**{**start.__dict__, name: value})
                case.write(model.ADDR_SHAPE, cfg.shape_word())
                case.write(model.ADDR_SELECT, cfg.select_word())
                case.write(model.ADDR_COMMIT, 1)
                case.read(model.ADDR_STATUS)
                case.read(model.ADDR_ACTIVE_SHAPE)
                case.read(model.ADDR_ACTIVE_SELECT)
                case.write(model.ADDR_STATUS, 1)
    # Random sets against the model's check
    for _ in range(300):
        cfg = model.Config(P=rng.randint(0, 34), N3=rng.randint(0, 40), L=rng.randint(0, 5),
                           d=rng.randint(0, 5), R=rng.randint(0, 5), M=rng.randint(0, 18),
                           W=rng.randint(0, 34), K0=rng.randint(0, 130))
        case.write(model.ADDR_SHAPE, cfg.shape_word())
        case.write(model.ADDR_SELECT, cfg.select_word())
        case.write(model.ADDR_COMMIT, rng.choice([1, 1, 3, 2]))
        case.read(model.ADDR_STATUS)
        case.read(model.ADDR_ACTIVE_SELECT)
        case.write(model.ADDR_STATUS, rng.choice([0, 1, 7]))
    # Unused addresses and bits
    for addr in (0x01, 0x08, 0x0F, 0x20, 0x80, 0xFF):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    case.write(model.ADDR_SHAPE, 0xFFFFFFFF)
    case.read(model.ADDR_SHAPE)
    case.write(model.ADDR_SELECT, 0xFFFFFFFF)
    case.read(model.ADDR_SELECT)
    for i in range(16):
        case.read(model.ADDR_WEIGHT + i)

    # A commit at the edge of a first beat gives the report the old set
    case.configure(base)
    small = model.Config(P=4, N3=2, L=1, d=1, R=1, M=1, W=1, K0=1)
    for delta in (-2, -1, 0, 1, 2):
        for cfg in (small, base):
            case.write(model.ADDR_SHAPE, cfg.shape_word())
            case.write(model.ADDR_SELECT, cfg.select_word())
            for i in range(16):
                case.write(model.ADDR_WEIGHT + i, rng.randrange(1 << 32))
            case.idle(4)
            beats = random_beats(rng, case.block.active_config())
            both = beats + random_beats(rng, cfg)
            case.aligned_write(model.ADDR_COMMIT, 1, delta, both[0], False)
            ctx = case.block.context[0]
            rest = both[1:ctx.beats()] if ctx.beats() <= len(both) else both[1:]
            for b, beat in enumerate(rest):
                case.beat(beat, b == len(rest) - 1)
            case.sync()
    # The first commit after a reset at the edge of a first beat: that report is unconfigured
    for delta in (-1, 0, 1):
        case.reset(16)
        case.write(model.ADDR_SHAPE, small.shape_word())
        case.write(model.ADDR_SELECT, small.select_word())
        case.idle(2)
        beats = random_beats(rng, small)
        case.aligned_write(model.ADDR_COMMIT, 1, delta, beats[0], False)
        for b in range(1, len(beats)):
            case.beat(beats[b], b == len(beats) - 1)
        case.sync()
        case.status()

    # STATUS clear, STATUS read and COUNT read at the edges around a frame error, and then
    # around a discarded report after a core reset
    case.configure(small)
    short_report_requests(case, small)
    case.sync()
    case.reset(16)
    short_report_requests(case, small)
    case.sync()
    return case


def short_report_requests(case, cfg):
    """Requests executed 0 to 3 edges after the est_last of a report one beat short."""
    rng = case.rng
    # Capture holds the report until that edge, so a STATUS read before it sees busy
    no_busy = FULL & ~model.STATUS_BUSY
    for delta in (0, 1, 2, 3):
        for request in ("clear", "status", "count"):
            case.write(model.ADDR_STATUS, 7)
            beats = random_beats(rng, cfg)
            for b in range(len(beats) - 2):
                case.beat(beats[b], False)
            case.idle(3)
            if request == "clear":
                case.aligned_write(model.ADDR_STATUS, 7, delta, beats[-2], True)
            elif request == "status":
                case.aligned_read(model.ADDR_STATUS, delta, beats[-2], True, no_busy)
            else:
                case.aligned_read(model.ADDR_COUNT, delta, beats[-2], True)
            case.idle(4)
            case.status()


CASES = {
    "select": case_select,
    "full": case_full,
    "framing": case_framing,
    "commit": case_commit,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for name, build in CASES.items():
        build(args.seed).save(args.out / name)


if __name__ == "__main__":
    main()
