#!/usr/bin/env python3
"""Bit-exact reference model of the CSI report engine."""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Register map
ADDR_ID = 0x00
ADDR_COMMIT = 0x01
ADDR_STATUS = 0x02
ADDR_COUNT = 0x03
ADDR_SHAPE = 0x04
ADDR_SELECT = 0x05
ADDR_ACTIVE_SHAPE = 0x06
ADDR_ACTIVE_SELECT = 0x07
ADDR_WEIGHT = 0x10
SHADOW_ADDRS = frozenset([ADDR_SHAPE, ADDR_SELECT]
                         + [ADDR_WEIGHT + index for index in range(16)])

ID_VALUE = 0x43534901
SHAPE_MASK = 0x07773F3F
SELECT_MASK = 0x00FF3F1F

STATUS_COMMIT_ERROR = 1 << 0
STATUS_FRAME_ERROR = 1 << 1
STATUS_UNCONFIGURED = 1 << 2
STATUS_CONFIGURED = 1 << 8
STATUS_BUSY = 1 << 9

# Stimulus record opcodes
OP_END = 0x00
OP_BEAT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_IDLE = 0x04
OP_SYNC = 0x05
OP_RESET = 0x06

OP_NAMES = {
    OP_END: "end",
    OP_BEAT: "beat",
    OP_WRITE: "write",
    OP_READ: "read",
    OP_IDLE: "idle",
    OP_SYNC: "sync",
    OP_RESET: "reset",
}

# 16-PSK sector bounds, tan(pi/16) and tan(3 pi/16) times 65536
SECTOR_BOUND_1 = 13036
SECTOR_BOUND_2 = 43790


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat10(x):
    return max(-512, min(511, x))


def nb(x):
    """Bits of the shortest two's complement form of x."""
    if x < 0:
        x = -x - 1
    return x.bit_length() + 1


# Configuration

@dataclass(frozen=True)
class Config:
    P: int = 32
    N3: int = 38
    L: int = 4
    d: int = 1
    R: int = 4
    M: int = 4
    W: int = 8
    K0: int = 32

    @classmethod
    def from_registers(cls, shape, select):
        return cls(
            P=shape & 0x3F,
            N3=(shape >> 8) & 0x3F,
            L=(shape >> 16) & 0x7,
            d=(shape >> 20) & 0x7,
            R=(shape >> 24) & 0x7,
            M=select & 0x1F,
            W=(select >> 8) & 0x3F,
            K0=(select >> 16) & 0xFF,
        )

    def shape_word(self):
        return (self.P | self.N3 << 8 | self.L << 16 | self.d << 20
                | self.R << 24)

    def select_word(self):
        return self.M | self.W << 8 | self.K0 << 16

    def beats(self):
        return self.P * self.N3

    def legal(self):
        P, N3, L, d, R, M, W, K0 = (self.P, self.N3, self.L, self.d,
                                    self.R, self.M, self.W, self.K0)
        if not (4 <= P <= 32 and P % 2 == 0):
            return False
        if not 1 <= N3 <= 38:
            return False
        if not (1 <= L <= 4 and L <= P // 2):
            return False
        if not (1 <= d <= 4 and d <= L):
            return False
        if not 1 <= R <= 4:
            return False
        delays_max = 16 if R <= 2 else 4
        if not 1 <= M <= delays_max:
            return False
        if not M <= W <= min(2 * M, N3):
            return False
        if not 1 <= K0 <= 2 * L * M:
            return False
        return True

    def __str__(self):
        return (f"P={self.P} N3={self.N3} L={self.L} d={self.d} R={self.R} "
                f"M={self.M} W={self.W} K0={self.K0}")


RESET_CONFIG = Config()


def weight_word(weight):
    wi, wq = weight
    return (wi & 0xFFFF) | (wq & 0xFFFF) << 16


def weight_from_word(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


# Estimate beats

def beat_samples(data):
    """The four (I, Q) antenna samples of one est_data beat."""
    return [(to_signed(data >> (32 * a), 16),
             to_signed(data >> (32 * a + 16), 16)) for a in range(4)]


def beat_word(samples):
    data = 0
    for a, (i, q) in enumerate(samples):
        data |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * a)
    return data


def channel_from_beats(beats, P, N3):
    """h[p][a][u] as (I, Q) from beats in unit-major order."""
    h = [[[None] * N3 for _ in range(4)] for _ in range(P)]
    for b in range(P * N3):
        u, p = divmod(b, P)
        for a, sample in enumerate(beat_samples(beats[b])):
            h[p][a][u] = sample
    return h


def beats_from_channel(h, P, N3):
    beats = []
    for u in range(N3):
        for p in range(P):
            beats.append(beat_word([h[p][a][u] for a in range(4)]))
    return beats


# Port power and selection

def port_power(h, P, N3):
    sums = []
    for p in range(P):
        total = 0
        for a in range(4):
            for u in range(N3):
                i, q = h[p][a][u]
                total += i * i + q * q
        sums.append(total)
    return sums


def offset_count(P, d):
    half = P // 2
    return (half + d - 1) // d


def offset_scores(S, P, L, d):
    half = P // 2
    scores = []
    for m in range(offset_count(P, d)):
        score = 0
        for i in range(L):
            port = (m * d + i) % half
            score += S[port] + S[half + port]
        scores.append(score)
    return scores


def selected_ports(m, P, L, d):
    half = P // 2
    sel = []
    for k in range(2 * L):
        if k < L:
            sel.append((m * d + k) % half)
        else:
            sel.append(half + (m * d + k - L) % half)
    return sel


def select_ports(S, P, L, d):
    """Returns the offset m, sel[k] and the score of every offset."""
    scores = offset_scores(S, P, L, d)
    best = 0
    for m, score in enumerate(scores):
        if score > scores[best]:
            best = m
    return best, selected_ports(best, P, L, d), scores


# Combine

def combine_one(weights_l, h, port, u):
    re = 0
    im = 0
    for a in range(4):
        wi, wq = weights_l[a]
        hi, hq = h[port][a][u]
        re += wi * hi + wq * hq
        im += wi * hq - wq * hi
    return re, im


def combine(h, weights, sel, R, N3):
    """c[l][k][u] = sum over a of conj(w[l][a]) h[sel[k]][a][u]."""
    c = []
    for l in range(R):
        weights_l = weights[4 * l:4 * l + 4]
        c.append([[combine_one(weights_l, h, port, u) for u in range(N3)]
                  for port in sel])
    return c


# Coefficient normalization

def word_exponent(parts):
    return max(0, max(nb(x) for x in parts) - 10)


def mantissa(x, e):
    if e == 0:
        return x
    return sat10((x + (1 << (e - 1))) >> e)


def normalize(c, R, N3):
    """Returns mant[l][k][u] as (I, Q), e[l][u] and emax[l]."""
    mant = []
    exps = []
    emax = []
    for l in range(R):
        ports = len(c[l])
        mant_l = [[None] * N3 for _ in range(ports)]
        exps_l = []
        for u in range(N3):
            parts = []
            for k in range(ports):
                parts.extend(c[l][k][u])
            e = word_exponent(parts)
            exps_l.append(e)
            for k in range(ports):
                re, im = c[l][k][u]
                mant_l[k][u] = (mantissa(re, e), mantissa(im, e))
        mant.append(mant_l)
        exps.append(exps_l)
        emax.append(max(exps_l))
    return mant, exps, emax


# DFT weights

def _quarter_wave():
    table = []
    for i in range(257):
        x = 32767 * math.sin(math.pi * i / 512)
        rounded = math.floor(x + 0.5)
        # No entry is near a rounding tie, so any libm gives this table
        assert abs(x - rounded) < 0.4999
        table.append(rounded)
    assert table[256] == 32767
    return table


QUARTER_WAVE = _quarter_wave()


def phase_step(N3):
    """Q = round(2^24 / N3)."""
    return ((1 << 25) + N3) // (2 * N3)


def phase_index(u, t, N3):
    return (u * t) % N3


def angle(u, t, N3):
    """A in 1/1024 turns."""
    phi = phase_index(u, t, N3)
    return ((phi * phase_step(N3) + (1 << 13)) >> 14) % 1024


def cos_sin(A):
    T = QUARTER_WAVE
    q = A >> 8
    r = A % 256
    if q == 0:
        return T[256 - r], T[r]
    if q == 1:
        return -T[r], T[256 - r]
    if q == 2:
        return -T[256 - r], -T[r]
    return T[r], -T[256 - r]


def dft_weight(u, t, N3):
    """D(u, t) as (DI, DQ)."""
    cosine, sine = cos_sin(angle(u, t, N3))
    return cosine, -sine


def dft_table(N3):
    return [[dft_weight(u, t, N3) for t in range(N3)] for u in range(N3)]


# Projection

def project(mant_lk, exps_l, emax_l, t, N3, table=None):
    """y for one layer, selected port and delay, before the 16-bit shift."""
    yr = 0
    yi = 0
    for u in range(N3):
        if table is None:
            di, dq = dft_weight(u, t, N3)
        else:
            di, dq = table[u][t]
        mi, mq = mant_lk[u]
        shift = emax_l - exps_l[u]
        yr += (mi * di - mq * dq) >> shift
        yi += (mi * dq + mq * di) >> shift
    return yr, yi


def y16_of(y):
    return y[0] >> 16, y[1] >> 16


def project_all(mant, exps, emax, R, N3):
    """y[l][k][t] and y16[l][k][t] for every delay."""
    table = dft_table(N3)
    y = []
    y16 = []
    for l in range(R):
        y_l = []
        y16_l = []
        for k in range(len(mant[l])):
            row = [project(mant[l][k], exps[l], emax[l], t, N3, table)
                   for t in range(N3)]
            y_l.append(row)
            y16_l.append([y16_of(v) for v in row])
        y.append(y_l)
        y16.append(y16_l)
    return y, y16


# Delay selection

def energy(y16_l, N3):
    """E[t] summed over the selected ports of one layer."""
    return [sum(v[t][0] ** 2 + v[t][1] ** 2 for v in y16_l)
            for t in range(N3)]


def window_energy(E, N3, W):
    return [sum(E[(s + i) % N3] for i in range(W)) for s in range(N3)]


def select_delays(E, N3, W, M):
    """Returns s, the ascending offsets o[j] and WE(s) of every start."""
    sums = window_energy(E, N3, W)
    start = 0
    for s, value in enumerate(sums):
        if value > sums[start]:
            start = s
    window = [(start + i) % N3 for i in range(W)]
    # Highest energy first, then the lower delay index t
    ranked = sorted(window, key=lambda t: (-E[t], t))
    offsets = sorted((t - start) % N3 for t in ranked[:M])
    return start, offsets, sums


# Quantization

def key_of(p):
    """Power in quarter octaves."""
    if p == 0:
        return 0
    e = p.bit_length() - 1
    f = ((p << 2) >> e) & 3
    return 4 * e + f + 1


def sector(yi, yq):
    ax = abs(yi)
    ay = abs(yq)
    if ay <= ax:
        if 65536 * ay < SECTOR_BOUND_1 * ax:
            s = 0
        elif 65536 * ay < SECTOR_BOUND_2 * ax:
            s = 1
        else:
            s = 2
    else:
        if 65536 * ax < SECTOR_BOUND_1 * ay:
            s = 4
        elif 65536 * ax < SECTOR_BOUND_2 * ay:
            s = 3
        else:
            s = 2
    if yi >= 0 and yq >= 0:
        return s
    if yi < 0 and yq >= 0:
        return 8 - s
    if yi < 0:
        return 8 + s
    return (16 - s) % 16


@dataclass
class LayerQuant:
    coefs: list
    keys: list
    nstar: int
    kmax: list
    threshold: int
    kept: list
    knz: int
    amp: dict
    ref: int
    sectors: list
    phase: dict

    def bitmap(self):
        value = 0
        for n, kept in enumerate(self.kept):
            if kept:
                value |= 1 << n
        return value


def threshold_of(keys, K0):
    for t in range(127, 0, -1):
        if sum(1 for k in keys if k >= t) >= K0:
            return t
    return 0


def quantize(coefs, L, K0):
    """coefs[n] = (yI, yQ) with n = 2L j + k."""
    count = len(coefs)
    pol = [0 if n % (2 * L) < L else 1 for n in range(count)]
    keys = [key_of(yi * yi + yq * yq) for yi, yq in coefs]

    nstar = 0
    for n in range(count):
        if keys[n] > keys[nstar]:
            nstar = n
    kmax = [0, 0]
    for n in range(count):
        kmax[pol[n]] = max(kmax[pol[n]], keys[n])

    threshold = threshold_of(keys, K0)
    above = sum(1 for k in keys if k > threshold)
    room = K0 - above
    kept = []
    at_threshold = 0
    for n in range(count):
        if keys[n] > 0 and keys[n] > threshold:
            kept.append(True)
        elif keys[n] > 0 and keys[n] == threshold:
            kept.append(at_threshold < room)
        else:
            kept.append(False)
        if keys[n] == threshold:
            at_threshold += 1
    knz = sum(kept)

    amp = {}
    for n in range(count):
        if kept[n] and n != nstar:
            amp[n] = min(7, (kmax[pol[n]] - keys[n] + 2) >> 2)
    other = kmax[1 - pol[nstar]]
    if other == 0:
        ref = 15
    else:
        ref = min(15, (keys[nstar] - other + 1) >> 1)

    sectors = [sector(yi, yq) for yi, yq in coefs]
    phase = {n: (sectors[n] - sectors[nstar]) % 16 for n in amp}
    return LayerQuant(coefs, keys, nstar, kmax, threshold, kept, knz, amp,
                      ref, sectors, phase)


def layer_coefficients(y16_l, start, offsets, L, N3):
    coefs = []
    for o in offsets:
        t = (start + o) % N3
        for k in range(2 * L):
            coefs.append(y16_l[k][t])
    return coefs


# Report packing

class BitPacker:
    def __init__(self):
        self.words = []
        self.current = 0
        self.used = 0

    def add(self, value, width):
        assert 0 <= value < (1 << width), (value, width)
        while width > 0:
            take = min(width, 64 - self.used)
            self.current |= (value & ((1 << take) - 1)) << self.used
            self.used += take
            value >>= take
            width -= take
            if self.used == 64:
                self.flush()

    def flush(self):
        self.words.append(self.current)
        self.current = 0
        self.used = 0

    def align(self):
        if self.used:
            self.flush()


def header_word(cfg, seq, m):
    return (seq % 256 | cfg.P << 8 | cfg.N3 << 14 | cfg.L << 20
            | cfg.d << 23 | cfg.R << 26 | cfg.M << 29 | cfg.W << 34
            | cfg.K0 << 40 | m << 48)


def layer_fields(cfg, start, offsets, quant):
    fields = [("start", start, 6)]
    for j, o in enumerate(offsets):
        fields.append((f"offset{j}", o, 5))
    fields.append(("strongest", quant.nstar, 7))
    fields.append(("kept", quant.knz, 8))
    fields.append(("reference", quant.ref, 4))
    fields.append(("bitmap", quant.bitmap(), 2 * cfg.L * cfg.M))
    for n in sorted(quant.amp):
        fields.append((f"amp{n}", quant.amp[n], 3))
        fields.append((f"phase{n}", quant.phase[n], 4))
    return fields


def pack_report(cfg, seq, m, starts, offsets, quants):
    packer = BitPacker()
    packer.add(header_word(cfg, seq, m), 64)
    for l in range(cfg.R):
        for _, value, width in layer_fields(cfg, starts[l], offsets[l],
                                            quants[l]):
            packer.add(value, width)
        packer.align()
    return packer.words


# Whole report

@dataclass
class Report:
    cfg: Config
    weights: list
    seq: int
    h: list = None
    S: list = None
    scores: list = None
    m: int = 0
    sel: list = None
    c: list = None
    mant: list = None
    e: list = None
    emax: list = None
    y: list = None
    y16: list = None
    E: list = None
    WE: list = None
    s: list = field(default_factory=list)
    o: list = field(default_factory=list)
    quant: list = field(default_factory=list)
    words: list = None

    def stream(self):
        """(data, first, last) for each report word."""
        count = len(self.words)
        return [(w, i == 0, i == count - 1) for i, w in enumerate(self.words)]


def compute_report(h, cfg, weights, seq=0):
    report = Report(cfg=cfg, weights=list(weights), seq=seq % 256, h=h)
    P, N3, L, R = cfg.P, cfg.N3, cfg.L, cfg.R

    report.S = port_power(h, P, N3)
    report.m, report.sel, report.scores = select_ports(report.S, P, L, cfg.d)
    report.c = combine(h, weights, report.sel, R, N3)
    report.mant, report.e, report.emax = normalize(report.c, R, N3)
    report.y, report.y16 = project_all(report.mant, report.e, report.emax,
                                       R, N3)
    report.E = [energy(report.y16[l], N3) for l in range(R)]
    report.WE = []
    for l in range(R):
        start, offsets, sums = select_delays(report.E[l], N3, cfg.W, cfg.M)
        report.s.append(start)
        report.o.append(offsets)
        report.WE.append(sums)
        coefs = layer_coefficients(report.y16[l], start, offsets, L, N3)
        report.quant.append(quantize(coefs, L, cfg.K0))
    report.words = pack_report(cfg, report.seq, report.m, report.s, report.o,
                               report.quant)
    return report


def report_from_beats(beats, cfg, weights, seq=0):
    return compute_report(channel_from_beats(beats, cfg.P, cfg.N3), cfg,
                          weights, seq)


# Registers and framing

class Block:
    """Registers, contexts and framing, one event at a time.

    Events are applied in the order of the edges that execute them. A
    commit executed at the edge that accepts a report's first beat is
    applied after that beat, so the report gets the old set. A read
    executed at the edge of a beat or a last word is applied before them,
    so it returns the state before that edge.

    With busy_bit the block models an ECO 2 build, in which STATUS bit 9
    (busy) is 1 while a report is in the block. Other builds read 0 there,
    and the cases are written without it, because every build plays them.
    """

    def __init__(self, busy_bit=False):
        self.busy_bit = busy_bit
        self.reports = []
        self.dropped = []
        self.reset()

    def reset(self):
        self.shadow_shape = RESET_CONFIG.shape_word()
        self.shadow_select = RESET_CONFIG.select_word()
        self.shadow_weights = [0] * 16
        self.active_shape = self.shadow_shape
        self.active_select = self.shadow_select
        self.active_weights = [0] * 16
        self.written = set()
        self.configured = False
        self.status = 0
        self.sent = 0
        self.drop_count = 0
        self.capturing = False
        self.context = None
        self.beat_count = 0
        self.captured = []
        self.pending = 0

    @property
    def busy(self):
        """A report is in capture, or kept and not yet sent to its last word."""
        return self.capturing or self.pending > 0

    # register port

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr in SHADOW_ADDRS:
            self.written.add(addr)
        if addr == ADDR_COMMIT:
            if data & 1:
                self.commit()
        elif addr == ADDR_STATUS:
            self.status &= ~(data & 0x7)
        elif addr == ADDR_SHAPE:
            self.shadow_shape = data & SHAPE_MASK
        elif addr == ADDR_SELECT:
            self.shadow_select = data & SELECT_MASK
        elif ADDR_WEIGHT <= addr < ADDR_WEIGHT + 16:
            self.shadow_weights[addr - ADDR_WEIGHT] = data

    def commit(self):
        # Every shadow register must have been written since the core
        # reset, so reset values never become active
        cfg = Config.from_registers(self.shadow_shape, self.shadow_select)
        if cfg.legal() and self.written == SHADOW_ADDRS:
            self.active_shape = self.shadow_shape
            self.active_select = self.shadow_select
            self.active_weights = list(self.shadow_weights)
            self.configured = True
        else:
            self.status |= STATUS_COMMIT_ERROR

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            busy = STATUS_BUSY if self.busy_bit and self.busy else 0
            return (self.status | busy
                    | (STATUS_CONFIGURED if self.configured else 0))
        if addr == ADDR_COUNT:
            return (self.sent & 0xFFFF) | (self.drop_count & 0xFFFF) << 16
        if addr == ADDR_SHAPE:
            return self.shadow_shape
        if addr == ADDR_SELECT:
            return self.shadow_select
        if addr == ADDR_ACTIVE_SHAPE:
            return self.active_shape
        if addr == ADDR_ACTIVE_SELECT:
            return self.active_select
        if ADDR_WEIGHT <= addr < ADDR_WEIGHT + 16:
            return self.shadow_weights[addr - ADDR_WEIGHT]
        return 0

    def active_config(self):
        return Config.from_registers(self.active_shape, self.active_select)

    # estimate stream

    def beat(self, data, last):
        """One accepted beat; returns the report it completes, if any."""
        if not self.capturing:
            self.capturing = True
            self.context = (self.active_config(),
                            [weight_from_word(w) for w in self.active_weights],
                            self.configured)
            self.beat_count = 0
            self.captured = []
        cfg, weights, configured = self.context
        if self.beat_count < cfg.beats():
            self.captured.append(data)
        self.beat_count += 1
        if not last:
            return None

        self.capturing = False
        if not configured:
            self.status |= STATUS_UNCONFIGURED
            self.drop_count += 1
            self.dropped.append(("unconfigured", self.beat_count))
            return None
        if self.beat_count != cfg.beats():
            self.status |= STATUS_FRAME_ERROR
            self.drop_count += 1
            self.dropped.append(("frame_error", self.beat_count))
            return None
        report = report_from_beats(self.captured, cfg, weights, self.sent)
        self.reports.append(report)
        # Counted as sent at once; a case waits for the words before it
        # reads COUNT
        self.sent += 1
        self.pending += 1
        return report

    # report stream

    def last_word(self):
        """The last word of the oldest kept report is accepted."""
        assert self.pending > 0, "last word with no kept report in the block"
        self.pending -= 1


# Case files

def parse_hex_file(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def decode_record(record):
    op = record >> 152
    arg = (record >> 128) & 0xFFFFFF
    data = record & ((1 << 128) - 1)
    return op, arg, data


def run_case(case_dir):
    """Runs stim.hex through the model; returns the block and read results."""
    records = parse_hex_file(Path(case_dir) / "stim.hex")
    block = Block()
    reads = []
    end = None
    for index, record in enumerate(records):
        op, arg, data = decode_record(record)
        if op == OP_BEAT:
            block.beat(data, bool(arg & 1))
        elif op == OP_WRITE:
            block.write(arg & 0xFF, data & 0xFFFFFFFF)
        elif op == OP_READ:
            value = block.read(arg & 0xFF)
            expected = data & 0xFFFFFFFF
            mask = (data >> 32) & 0xFFFFFFFF
            reads.append((index, arg & 0xFF, value, expected, mask))
        elif op == OP_RESET:
            block.reset()
        elif op == OP_END:
            end = (arg, data & 0xFFFFFFFF)
            break
    return block, reads, end


def check_case(case_dir):
    """Compares the model with expect.hex and the reads in stim.hex."""
    block, reads, end = run_case(case_dir)
    errors = []
    for index, addr, value, expected, mask in reads:
        if (value ^ expected) & mask:
            errors.append(f"record {index}: read 0x{addr:02x} gives "
                          f"0x{value:08x}, file expects 0x{expected:08x} "
                          f"under mask 0x{mask:08x}")
    words = []
    for report in block.reports:
        for data, first, last in report.stream():
            words.append(data | int(first) << 65 | int(last) << 64)
    expected_words = parse_hex_file(Path(case_dir) / "expect.hex")
    if words != expected_words:
        errors.append(f"report words differ: model {len(words)}, file "
                      f"{len(expected_words)}")
        for i, (a, b) in enumerate(zip(words, expected_words)):
            if a != b:
                errors.append(f"first difference at word {i}: model "
                              f"{a:017x}, file {b:017x}")
                break
    if end is None:
        errors.append("no end record")
    elif end != (len(block.reports), len(words)):
        errors.append(f"end record {end} but model gives "
                      f"{(len(block.reports), len(words))}")
    return errors


# Dump

def format_complex(v):
    return f"{v[0]}{v[1]:+d}j"


def dump_report(report, index, out):
    cfg = report.cfg
    N3 = cfg.N3
    w = out.write
    w(f"=== report {index}: seq {report.seq}, {cfg}\n")
    w("weights w[l][a] (I, Q):\n")
    for l in range(4):
        w(f"  l{l}: " + " ".join(f"({i},{q})" for i, q in
                                 report.weights[4 * l:4 * l + 4]) + "\n")
    w("port sums S[p]:\n")
    for p in range(cfg.P):
        w(f"  S[{p}] = {report.S[p]}\n")
    w("offset scores: " + " ".join(str(s) for s in report.scores) + "\n")
    w(f"offset m = {report.m}\n")
    w("sel[k] = " + " ".join(str(p) for p in report.sel) + "\n")

    for l in range(cfg.R):
        w(f"--- layer {l}\n")
        w(f"emax = {report.emax[l]}\n")
        w("combine c[l][k][u], exponent e[l][u] and mantissas per unit:\n")
        for u in range(N3):
            cs = " ".join(format_complex(report.c[l][k][u])
                          for k in range(2 * cfg.L))
            ms = " ".join(format_complex(report.mant[l][k][u])
                          for k in range(2 * cfg.L))
            w(f"  u{u}: e={report.e[l][u]} c: {cs}\n")
            w(f"       mant: {ms}\n")
        w("projection y[l][k][t] and y16 per delay, energy E:\n")
        for t in range(N3):
            ys = " ".join(format_complex(report.y[l][k][t])
                          for k in range(2 * cfg.L))
            y16s = " ".join(format_complex(report.y16[l][k][t])
                            for k in range(2 * cfg.L))
            w(f"  t{t}: E={report.E[l][t]} WE={report.WE[l][t]}\n")
            w(f"       y: {ys}\n")
            w(f"       y16: {y16s}\n")
        w(f"window start s = {report.s[l]}\n")
        w("offsets o[j] = " + " ".join(str(o) for o in report.o[l]) + "\n")
        delays = [(report.s[l] + o) % N3 for o in report.o[l]]
        w("delays t[j] = " + " ".join(str(t) for t in delays) + "\n")
        w(f"D(u, t) for the chosen delays (Q = {phase_step(N3)}):\n")
        for t in delays:
            row = " ".join(
                f"{angle(u, t, N3)}:{format_complex(dft_weight(u, t, N3))}"
                for u in range(N3))
            w(f"  t{t}: {row}\n")
        quant = report.quant[l]
        w("coefficients n: y16, key, sector, kept, amp, phase:\n")
        for n, coef in enumerate(quant.coefs):
            extra = ""
            if n in quant.amp:
                extra = f" amp={quant.amp[n]} phase={quant.phase[n]}"
            mark = " strongest" if n == quant.nstar else ""
            w(f"  n{n}: {format_complex(coef)} key={quant.keys[n]} "
              f"q={quant.sectors[n]} kept={int(quant.kept[n])}{extra}{mark}\n")
        w(f"n* = {quant.nstar}, kmax = {quant.kmax}, T = {quant.threshold}, "
          f"KNZ = {quant.knz}, ref = {quant.ref}\n")
        w(f"bitmap = 0x{quant.bitmap():x}\n")
    w("report words:\n")
    for i, (data, first, last) in enumerate(report.stream()):
        flags = ("first " if first else "") + ("last" if last else "")
        w(f"  {i:2d}: {data:016x} {flags}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", help="case folder with stim.hex")
    parser.add_argument("--dump", action="store_true",
                        help="print the intermediates of every report")
    parser.add_argument("--check", action="store_true",
                        help="compare the model with the case's files")
    parser.add_argument("--dft", type=int, metavar="N3",
                        help="print the DFT weight table for N3")
    args = parser.parse_args(argv)

    if args.dft:
        for u in range(args.dft):
            row = " ".join(format_complex(dft_weight(u, t, args.dft))
                           for t in range(args.dft))
            print(f"u{u}: {row}")
        return 0
    if not args.case:
        parser.error("--case is needed")

    status = 0
    if args.dump:
        block, reads, _ = run_case(args.case)
        for index, report in enumerate(block.reports):
            dump_report(report, index, sys.stdout)
        for kind, beats in block.dropped:
            print(f"dropped report: {kind}, {beats} beats")
    if args.check or not args.dump:
        errors = check_case(args.case)
        for line in errors:
            print(line)
        print(f"{args.case}: " + ("FAIL" if errors else "PASS"))
        status = 1 if errors else 0
    return status


if __name__ == "__main__":
    sys.exit(main())
