#!/usr/bin/env python3
"""Self-test of the reference model against the specification's examples."""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import csi_model as model  # noqa: E402
import gen_cases  # noqa: E402
from csi_model import Config  # noqa: E402


def test_port_selection_example():
    # P 8, L 2, d 1: offset 3 wraps within each polarization
    S = [1, 1, 1, 5, 1, 1, 1, 5]
    S[0] = 4
    S[4] = 4
    m, sel, scores = model.select_ports(S, 8, 2, 1)
    assert len(scores) == 4
    assert m == 3
    assert sel == [3, 0, 7, 4]


def test_port_selection_ties_and_offsets():
    assert model.select_ports([7] * 8, 8, 2, 1)[0] == 0
    assert model.offset_count(14, 3) == 3
    assert model.selected_ports(2, 14, 3, 3) == [6, 0, 1, 13, 7, 8]


def test_wrap_window_example():
    E = [0] * 38
    for t in (36, 37, 0, 1):
        E[t] = 1000
    start, offsets, sums = model.select_delays(E, 38, 8, 4)
    assert [s for s in range(38) if sums[s] == 4000] == [32, 33, 34, 35, 36]
    assert start == 32
    assert offsets == [4, 5, 6, 7]


def test_delay_ties_take_the_lower_index():
    # Window 3 to 0 wraps; delays 4 and 0 tie for the last place
    E = [5, 1, 2, 9, 5, 1, 2, 9]
    start, offsets, _ = model.select_delays(E, 8, 6, 3)
    assert start == 3
    assert offsets == [0, 4, 5]


def test_dft_periodic():
    for N3 in range(1, 39):
        for u in range(N3):
            for t in range(N3):
                d = model.dft_weight(u, t, N3)
                assert d == model.dft_weight(u + N3, t, N3)
                assert d == model.dft_weight(u, t + N3, N3)
                assert d == model.dft_weight(t, u, N3)
        assert model.dft_weight(0, 5, N3) == (32767, 0)


def test_dft_accuracy():
    # One table step of angle is 1/1024 turn, so the error stays below 120
    for N3 in (1, 7, 13, 38):
        for u in range(N3):
            for t in range(N3):
                di, dq = model.dft_weight(u, t, N3)
                theta = -2 * math.pi * u * t / N3
                assert abs(di - 32767 * math.cos(theta)) < 120
                assert abs(dq - 32767 * math.sin(theta)) < 120


def test_phase_step_is_rounded_quotient():
    for N3 in range(1, 39):
        assert model.phase_step(N3) == round((1 << 24) / N3)


def test_quarter_wave_table():
    T = model.QUARTER_WAVE
    assert len(T) == 257 and T[0] == 0 and T[256] == 32767
    assert T[128] == round(32767 * math.sqrt(0.5))
    assert all(T[i] < T[i + 1] for i in range(256))


def test_nb_examples():
    assert model.nb(0) == 1 and model.nb(-1) == 1
    assert model.nb(511) == 10 and model.nb(-512) == 10
    assert model.nb(512) == 11


def test_normalization_range():
    rng = random.Random(7)
    edges = [0, -1, 511, -512, 512, -513, 1 << 33, -(1 << 33),
             (1 << 33) - 1, 511 * 2 + 1, 1023, -1025]
    for _ in range(2000):
        bits = rng.randint(1, 34)
        edges.append(rng.randint(-(1 << bits), (1 << bits) - 1))
    for x in edges:
        for other in (0, x, 1 << 33, 700):
            e = model.word_exponent([x, other])
            assert 0 <= e <= 25
            mant = model.mantissa(x, e)
            assert -512 <= mant <= 511
    # Rounding up at the top saturates
    assert model.word_exponent([1023]) == 1
    assert model.mantissa(1023, 1) == 511


def test_largest_combine_gives_exponent_25():
    h = [[[(-32768, -32768)] for _ in range(4)] for _ in range(2)]
    weights = [(-32768, -32768)] * 16
    c = model.combine(h, weights, [0, 1], 1, 1)
    assert c[0][0][0] == (1 << 33, 0)
    mant, exps, emax = model.normalize(c, 1, 1)
    assert exps == [[25]] and mant[0][0][0] == (256, 0)


def test_y16_bound():
    N3 = 38
    mant = [(-512, 511)] * N3
    worst = 0
    for t in range(N3):
        y = model.project(mant, [0] * N3, 0, t, N3)
        yi, yq = model.y16_of(y)
        worst = max(worst, abs(yi), abs(yq))
    assert worst <= 19456


def test_key_and_sector():
    assert model.key_of(0) == 0
    assert model.key_of(1) == 1
    assert model.key_of(4) == 9
    assert model.key_of(7) == 4 * 2 + 3 + 1
    assert model.key_of(2 * 19456 ** 2) <= 120
    assert model.SECTOR_BOUND_1 == round(65536 * math.tan(math.pi / 16))
    assert model.SECTOR_BOUND_2 == round(65536 * math.tan(3 * math.pi / 16))
    for step in range(64):
        theta = 2 * math.pi * (step + 0.5) / 64
        yi = round(10000 * math.cos(theta))
        yq = round(10000 * math.sin(theta))
        assert model.sector(yi, yq) == ((step + 2) // 4) % 16


def test_quantize_threshold():
    # Keys 9, 9, 5, 5, 1: K0 3 keeps both 9s and the first 5
    coefs = [(2, 0), (0, 2), (1, 1), (-1, 1), (1, 0), (0, 0)]
    quant = model.quantize(coefs, 3, 3)
    assert quant.keys == [9, 9, 5, 5, 1, 0]
    assert quant.threshold == 5
    assert quant.kept == [True, True, True, False, False, False]
    assert quant.nstar == 0 and quant.knz == 3


def test_report_lengths():
    rng = random.Random(11)
    cfg = Config(P=32, N3=38, L=4, d=1, R=4, M=4, W=8, K0=32)
    h = gen_cases.make_channel(rng, cfg.P, cfg.N3)
    report = model.compute_report(h, cfg, gen_cases.random_weights(rng))
    assert len(report.words) == 21
    cfg = Config(P=8, N3=32, L=4, d=1, R=2, M=16, W=32, K0=128)
    h = gen_cases.make_channel(rng, cfg.P, cfg.N3)
    report = model.compute_report(h, cfg, gen_cases.random_weights(rng))
    assert len(report.words) == 37


def write_shadow_set(block, shape=0x01120408, select=0x00040202,
                     weight=0x10002000):
    block.write(model.ADDR_SHAPE, shape)
    block.write(model.ADDR_SELECT, select)
    for index in range(16):
        block.write(model.ADDR_WEIGHT + index, weight)


def test_register_commit():
    block = model.Block()
    assert block.read(model.ADDR_SHAPE) == 0x04142620
    assert block.read(model.ADDR_SELECT) == 0x00200804
    write_shadow_set(block, select=16 | 32 << 8 | 40 << 16)
    block.write(model.ADDR_COMMIT, 1)
    assert block.read(model.ADDR_STATUS) == model.STATUS_COMMIT_ERROR
    assert block.read(model.ADDR_ACTIVE_SELECT) == 0x00200804
    block.write(model.ADDR_STATUS, 1)
    block.write(model.ADDR_SELECT, 0x00040202)
    block.write(model.ADDR_COMMIT, 1)
    assert block.read(model.ADDR_STATUS) == model.STATUS_CONFIGURED
    assert block.read(model.ADDR_ACTIVE_SHAPE) == 0x01120408
    # The flags stay set, so one field and a commit change the active set
    block.write(model.ADDR_SELECT, 0x00080402)
    block.write(model.ADDR_COMMIT, 1)
    assert block.read(model.ADDR_ACTIVE_SELECT) == 0x00080402


def test_commit_needs_every_shadow_register_written():
    # A commit that a core reset caught runs again on the reset state, where
    # the reset shadow set is legal but written by nobody
    block = model.Block()
    write_shadow_set(block)
    block.write(model.ADDR_COMMIT, 1)
    assert block.read(model.ADDR_STATUS) == model.STATUS_CONFIGURED
    block.reset()
    assert model.Config.from_registers(block.shadow_shape,
                                       block.shadow_select).legal()
    block.write(model.ADDR_COMMIT, 1)
    assert block.read(model.ADDR_STATUS) == model.STATUS_COMMIT_ERROR
    assert block.read(model.ADDR_ACTIVE_SHAPE) == 0x04142620
    beats = [0] * model.RESET_CONFIG.beats()
    for index, data in enumerate(beats):
        block.beat(data, index == len(beats) - 1)
    assert block.reports == []
    assert block.read(model.ADDR_STATUS) == (model.STATUS_COMMIT_ERROR
                                             | model.STATUS_UNCONFIGURED)
    assert block.read(model.ADDR_COUNT) == 1 << 16

    # SHAPE and SELECT written before a core reset, the weights after it
    block = model.Block()
    block.write(model.ADDR_SHAPE, 0x01120408)
    block.write(model.ADDR_SELECT, 0x00040202)
    block.reset()
    for index in range(16):
        block.write(model.ADDR_WEIGHT + index, 0x10002000)
    block.write(model.ADDR_COMMIT, 1)
    assert block.read(model.ADDR_STATUS) == model.STATUS_COMMIT_ERROR

    # Each of the 18 shadow registers left out once after a core reset
    for left_out in sorted(model.SHADOW_ADDRS):
        block = model.Block()
        write_shadow_set(block)
        block.write(model.ADDR_COMMIT, 1)
        block.reset()
        for addr in model.SHADOW_ADDRS - {left_out}:
            block.write(addr, block.read(addr))
        block.write(model.ADDR_COMMIT, 1)
        assert block.read(model.ADDR_STATUS) == model.STATUS_COMMIT_ERROR
        block.write(left_out, block.read(left_out))
        block.write(model.ADDR_COMMIT, 1)
        assert block.read(model.ADDR_STATUS) == (model.STATUS_COMMIT_ERROR
                                                 | model.STATUS_CONFIGURED)


BUSY_CONFIG = Config(P=4, N3=1, L=2, d=2, R=2, M=1, W=1, K0=2)


def busy_of(block):
    return block.read(model.ADDR_STATUS) & model.STATUS_BUSY


def send_beats(block, count, last=True):
    for index in range(count):
        block.beat(index, last and index == count - 1)


def configured_block():
    block = model.Block(busy_bit=True)
    write_shadow_set(block, shape=BUSY_CONFIG.shape_word(),
                     select=BUSY_CONFIG.select_word())
    block.write(model.ADDR_COMMIT, 1)
    assert block.read(model.ADDR_STATUS) == model.STATUS_CONFIGURED
    return block


def test_busy_through_a_report():
    block = configured_block()
    block.beat(0, False)
    assert busy_of(block)
    send_beats(block, 3)
    assert len(block.reports) == 1 and busy_of(block)
    block.last_word()
    assert not busy_of(block)
    assert block.read(model.ADDR_STATUS) == model.STATUS_CONFIGURED


def test_busy_leaves_with_a_dropped_or_discarded_report():
    block = model.Block(busy_bit=True)
    block.beat(0, False)
    assert busy_of(block)
    block.beat(0, True)
    assert not busy_of(block)
    assert block.read(model.ADDR_STATUS) == model.STATUS_UNCONFIGURED

    block = configured_block()
    send_beats(block, 2, last=False)
    assert busy_of(block)
    block.beat(0, True)
    assert not busy_of(block) and block.reports == []

    # One beat enters and leaves at once
    block.beat(0, True)
    assert not busy_of(block)
    assert block.read(model.ADDR_COUNT) == 2 << 16


def test_busy_with_three_reports_inside():
    block = configured_block()
    send_beats(block, 4)
    send_beats(block, 4)
    send_beats(block, 2, last=False)
    assert block.pending == 2 and busy_of(block)
    block.last_word()
    assert busy_of(block)
    block.last_word()
    assert busy_of(block)
    send_beats(block, 2)
    assert busy_of(block)
    block.last_word()
    assert not busy_of(block)

    # A last word and a first beat at one edge keep the block busy
    send_beats(block, 4)
    block.last_word()
    block.beat(0, False)
    assert busy_of(block)


def test_busy_cleared_by_core_reset_only():
    block = configured_block()
    send_beats(block, 4)
    send_beats(block, 2, last=False)
    assert busy_of(block)
    block.reset()
    assert block.read(model.ADDR_STATUS) == 0

    # Builds without the bit read 0 there in any state
    block = model.Block()
    block.beat(0, False)
    assert block.busy and not busy_of(block)


def within_one_step(a, b):
    assert a.m == b.m and a.s == b.s and a.o == b.o
    for qa, qb in zip(a.quant, b.quant):
        assert qa.nstar == qb.nstar and qa.kept == qb.kept
        assert abs(qa.ref - qb.ref) <= 1
        for n in qa.amp:
            assert abs(qa.amp[n] - qb.amp[n]) <= 1
            assert (qa.phase[n] - qb.phase[n]) % 16 in (0, 1, 15)


def test_scaled_channel_within_one_step():
    # Three delays 6 dB apart, so no choice sits on a boundary
    rng = random.Random(21)
    cfg = Config(P=16, N3=20, L=3, d=2, R=2, M=3, W=6, K0=18)
    taps = [(64 * 3, 1024), (64 * 4 + 20, 512), (64 * 11, 256)]
    full = gen_cases.make_channel(rng, cfg.P, cfg.N3, taps=taps, peak=32000,
                                  spread=0)
    weights = gen_cases.random_weights(rng, low=8192)
    reference = model.compute_report(full, cfg, weights)
    scaled = model.compute_report(gen_cases.scale_channel(full, 8), cfg,
                                  weights)
    within_one_step(reference, scaled)


def test_weak_layer_keeps_precision():
    rng = random.Random(31)
    cfg = Config(P=8, N3=16, L=2, d=1, R=4, M=4, W=6, K0=16)
    weights = gen_cases.weak_weights(rng)
    h = gen_cases.make_channel(rng, cfg.P, cfg.N3, spread=0)
    report = model.compute_report(h, cfg, weights)
    assert report.emax[3] == report.emax[0] - 4
    assert report.s[3] == report.s[0] and report.o[3] == report.o[0]
    a, b = report.quant[0], report.quant[3]
    assert a.nstar == b.nstar and a.kept == b.kept


def run_all():
    tests = [(name, fn) for name, fn in sorted(globals().items())
             if name.startswith("test_") and callable(fn)]
    failed = 0
    for name, fn in tests:
        try:
            fn()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
