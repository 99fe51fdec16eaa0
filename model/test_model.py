import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import chest_model as model
import gen_cases
from chest_model import (covariance_pass, gain_pass, identity, innovation, reciprocal,
                         remodulate, sat16, scale, shift, tap_update, usat16)

ZERO = [0] * 16


def diagonal(pr):
    return [pr[17 * i] for i in range(16)]


# formulas at the format limits

def test_saturation():
    assert [sat16(z) for z in (-40000, -32768, 0, 32767, 40000)] == [-32768, -32768, 0, 32767, 32767]
    assert [usat16(z) for z in (-1, 0, 65535, 65536)] == [0, 0, 65535, 65535]


def test_shift():
    assert shift(-5, 1) == -3
    assert shift(-1, 15) == -1
    assert shift(3, -2) == 12
    assert shift(-3, -15) == -3 << 15
    assert shift(7, 0) == 7


def test_innovation():
    x = ([1] + [0] * 15, ZERO)
    assert innovation(0, 0, [x], [([1] + [0] * 15, ZERO)]) == (-1, 0)
    assert innovation(2047, -2048, [x], [([-32768] + [0] * 15, ZERO)]) == (8700, -8192)
    big = ([16] * 16, [16] * 16)
    taps = ([32767] * 16, [-32768] * 16)
    assert innovation(-2048, 0, [big, big, big], [taps] * 3) == (-32768, 12)


def test_remodulate():
    cfg = model.Config(code=[0x0001, 0x0000, 0xFFFF], q=[0, 0, 0])
    chips = remodulate(0, cfg)
    rotation = [(1, 1), (-1, 1), (-1, -1), (1, -1)]
    assert [(chips[0][0][k], chips[0][1][k]) for k in range(16)] == [rotation[(15 - k) % 4] for k in range(16)]
    assert chips[1] == (ZERO, ZERO)
    assert max(max(abs(v) for v in part) for part in chips[2]) == 16

    rng = random.Random(1)
    for n in range(20):
        cfg = model.Config(code=[rng.getrandbits(32) for c in range(3)])
        word = rng.getrandbits(96)
        chips = remodulate(word, cfg)
        for c in range(3):
            air = channel.air_chips(word >> (32 * c) & 0xFFFFFFFF, cfg.code_en(c), cfg.scramble(c))
            assert [complex(chips[c][0][15 - q], chips[c][1][15 - q]) for q in range(16)] == air


def test_gain_unsigned_diagonal():
    pr, pi = identity(0xFFFF)
    gr, gi, t = gain_pass(pr, pi, [16] * 16, ZERO)
    assert gr == [16383] * 16 and gi == ZERO and t == 16 * 16 * 16383

    pr = [32767] * 256
    gr, gi, t = gain_pass(pr, [-32768] * 256, [16] * 16, ZERO)
    assert gr == [32767] * 16 and gi == [-32768] * 16


def test_reciprocal():
    assert reciprocal(0, [-100]) == (1, 65535, -15)
    assert reciprocal(0, [32768]) == (32768, 65535, 0)
    assert reciprocal(0, [65535]) == (65535, 32768, 0)
    assert reciprocal(0x400, [0]) == (0x8000, 65535, 0)
    assert reciprocal(0xFFFF, [2 ** 27 - 1 - (0xFFFF << 5)]) == (2 ** 27 - 1, 32768, 11)
    s, rm, es = reciprocal(0, [3 * 2 ** 20])
    assert (es, rm) == (6, 43690)


def test_scale():
    assert scale(100, -100, 65535, -15) == (32767, -32768)
    assert scale(1, -1, 40000, -5) == (1250, -1250)
    assert scale(100, -100, 40000, 6) == (61, -62)
    assert scale(32767, -32768, 32768, 11) == (511, -512)


def test_tap_update():
    h = ([3, -3, 32767, -32768] + [0] * 12, ZERO)
    assert tap_update(*h, ZERO, ZERO, 0, 0, 1)[0][:4] == [1, -2, 16383, -16384]
    assert tap_update(*h, ZERO, ZERO, 0, 0, 0)[0][:4] == [3, -3, 32767, -32768]
    g = [32767] * 16
    nr, ni = tap_update(*h, g, g, 32767, 32767, 0)
    assert nr[2] == 32767 and ni == [32767] * 16
    nr, ni = tap_update(*h, g, ZERO, -32768, 0, 0)
    assert nr[3] == -32768 and nr[0] == 3 - 32767


def test_covariance_limits():
    # diagonal at full scale and with every floor value
    pr, pi = identity(0xFFFF)
    assert diagonal(covariance_pass(pr, pi, ZERO, ZERO, ZERO, ZERO, 0, 100)[0]) == [0xFFFF] * 16
    for k in range(16):
        pr, pi = identity(0x8000 >> k)
        nr, ni = covariance_pass(pr, pi, ZERO, ZERO, ZERO, ZERO, 0, 0)
        assert diagonal(nr) == [0x8000 >> k] * 16 and ni == [0] * 256

    # negative diagonal and off-diagonal limits
    g = [32767] * 16
    nr, ni = covariance_pass(*identity(10), g, ZERO, g, ZERO, 0, 5)
    assert diagonal(nr) == [0] * 16
    assert nr[1] == -32766 and ni[1] == 0
    nr, ni = covariance_pass([-32768] * 256, [-32768] * 256, g, g, g, g, 0, 0)
    assert nr[1] == -32768 and nr[0] == 0 and ni[1] == -32768
    nr, ni = covariance_pass([32767] * 256, [0] * 256, g, ZERO, [-32768] * 16, ZERO, 0, 0)
    assert nr[1] == 32767 and diagonal(nr) == [65534] * 16


def test_covariance_ar():
    pr = [100] * 256
    pi = [-100] * 256
    nr, ni = covariance_pass(pr, pi, ZERO, ZERO, ZERO, ZERO, 1, 7)
    assert nr[0] == 25 + 7 and nr[1] == 25 and ni[0] == 0 and ni[1] == -25
    nr, ni = covariance_pass(pr, pi, ZERO, ZERO, ZERO, ZERO, 0, 7)
    assert nr[0] == 107 and nr[1] == 100 and ni[1] == -100


# tracking

def tracking_errors(shared_variance, slots=5, seed=7):
    air = channel.Air(seed)
    cfg = air.registers()
    tracker = model.Tracker(cfg.p0, shared_variance)
    errors = []
    for n in range(slots):
        slot = air.slot(cfg)
        updates = tracker.run_slot(cfg, slot.samples, slot.midamble, slot.decisions)
        start = channel.error_db(*channel.tap_error(list(enumerate(slot.midamble)), slot.truth[0]))
        end = channel.error_db(*channel.tap_error(updates[-1], slot.truth[-1]))
        errors.append((start, end))
    return errors


def test_convergence():
    errors = tracking_errors(True)
    print("    shared variance, tap error at slot start and end (dB):",
          " ".join("%.1f/%.1f" % e for e in errors))
    assert all(end < start - 1 for start, end in errors)
    assert max(end for start, end in errors) < errors[0][0]


def test_variance_per_vector():
    shared = tracking_errors(True)
    single = tracking_errors(False)
    print("    per-vector variance, tap error at slot start and end (dB):",
          " ".join("%.1f/%.1f" % e for e in single))
    assert sum(e for s, e in single) > sum(e for s, e in shared) + 3 * len(shared)


def test_idle_cell():
    air = channel.Air(3, shifts=(11, 11, 0))
    cfg = air.registers(code_en=(0xFFFF, 0xFFFF, 0x0000))
    cfg.q[2] = 0x4000
    tracker = model.Tracker(cfg.p0)
    slot = air.slot(cfg)
    seen = []
    for m in range(model.SYMBOLS):
        taps = [(list(hr), list(hi)) for hr, hi in slot.midamble]
        tracker.update(cfg, taps, slot.samples[model.measurement_chip(m)], slot.decisions[m])
        seen.append(diagonal(tracker.cov[4][0]) + diagonal(tracker.cov[5][0]))
    assert seen[1] == [0xC000] * 32
    assert all(d == [0xFFFF] * 32 for d in seen[2:])


def test_dropped_slot():
    air = channel.Air(4)
    cfg = air.registers(cell_en=0b110)
    tracker = model.Tracker(cfg.p0)
    tracker.run_slot(cfg, *prepared(air, cfg))
    before = [(list(pr), list(pi)) for pr, pi in tracker.cov]
    samples, midamble, decisions = prepared(air, cfg)
    updates = tracker.run_slot(cfg, samples, midamble, decisions, dropped=True)
    assert tracker.cov == before
    assert len(updates) == 44
    assert all(u == [(v, midamble[v]) for v in (2, 3, 4, 5)] for u in updates)


def prepared(air, cfg):
    slot = air.slot(cfg)
    return slot.samples, slot.midamble, slot.decisions


def test_antennas_share_covariance():
    air = channel.Air(5, shifts=(9, 11, 13))
    cfg = air.registers(code_en=(0xFFFF, 0x0F0F, 0x0000))
    tracker = model.Tracker(cfg.p0)
    for n in range(2):
        tracker.run_slot(cfg, *prepared(air, cfg))
        assert all(tracker.cov[2 * c] == tracker.cov[2 * c + 1] for c in range(3))


# one active cell

def one_cell_run(seed, cell_en, noise_var, code_en):
    air = gen_cases.one_cell_air(seed)
    cfg = gen_cases.one_cell_config(air, cell_en, noise_var, code_en)
    tracker = model.Tracker(cfg.p0)
    slot = air.slot(cfg)
    updates = tracker.run_slot(cfg, slot.samples, slot.midamble, slot.decisions)
    active = cfg.active_vectors()
    start = channel.error_db(*channel.tap_error([(v, slot.midamble[v]) for v in active], slot.truth[0]))
    end = channel.error_db(*channel.tap_error(updates[-1], slot.truth[-1]))
    asymmetry = max(max(abs(pr[16 * i + j] - pr[16 * j + i]), abs(pi[16 * i + j] + pi[16 * j + i]))
                    for pr, pi in (tracker.cov[v] for v in active) for i in range(16) for j in range(16))
    return start, end, asymmetry


def one_cell_checked(runs):
    results = []
    for seed, cell_en, noise_var, code_en in runs:
        start, end, asymmetry = one_cell_run(seed, cell_en, noise_var, code_en)
        print("    seed %d, CELL_EN %d, NOISE_VAR %d, codes %04x: tap error %.1f dB from the midamble, %.1f dB after "
              "44 updates, covariance %d LSB from Hermitian" % (seed, cell_en, noise_var, code_en, start, end, asymmetry))
        results.append((start, end, asymmetry))
    assert all(asymmetry <= 8 for start, end, asymmetry in results)
    return results


def test_one_cell_converges():
    runs = [(1, 0b001, 25, 0xFFFF), (2, 0b001, 25, 0xFFFF), (3, 0b001, 25, 0xFFFF),
            (4, 0b010, 25, 0xFFFF), (5, 0b100, 100, 0xFFFF), (6, 0b001, 50, 0xFFFF)]
    assert all(end < start - 3 for start, end, asymmetry in one_cell_checked(runs))


def test_one_cell_two_codes():
    # two codes carry little power, so the taps need only end closer than the midamble estimate
    runs = [(1, 0b001, 25, 0x0003), (2, 0b001, 25, 0x0101)]
    assert all(end < start for start, end, asymmetry in one_cell_checked(runs))


def test_weights_fit_16_bits():
    # the tracker's gains and reciprocal are replaced, so that random gains meet every es and mantissa
    rng = random.Random(33)
    cfg = model.Config(cell_en=0b001)
    taps = [(list(ZERO), list(ZERO)) for v in range(model.VECTORS)]
    passes = []
    gains = []
    recip = []

    def gain_pass(pr, pi, xr, xi):
        return gains.pop()

    def reciprocal(noise_var, ts):
        return recip[0]

    def covariance_pass(pr, pi, gr, gi, wr, wi, *settings):
        passes.append((gr, gi, wr, wi))
        return pr, pi

    saved = model.gain_pass, model.reciprocal, model.covariance_pass
    model.gain_pass, model.reciprocal, model.covariance_pass = gain_pass, reciprocal, covariance_pass
    try:
        checked = 0
        for es in range(-15, 12):
            for trial in range(12):
                rm = rng.choice([32768, 65535, rng.randrange(32768, 65536)])
                recip[:] = [(1, rm, es)]
                for v in range(2):
                    top = 1 << rng.randrange(1, 16)
                    gr = [rng.choice([-32768, 32767, rng.randrange(-top, top)]) for j in range(16)]
                    gi = [rng.choice([-32768, 32767, rng.randrange(-top, top)]) for j in range(16)]
                    gains.append((gr, gi, 0))
                passes.clear()
                tracker = model.Tracker()
                tracker.update(cfg, taps, (0, 0, 0, 0), rng.getrandbits(96))
                assert len(passes) == 2
                for gr, gi, wr, wi in passes:
                    n = 10 + es
                    while True:
                        wanted_r = [shift(g * rm, n) for g in gr]
                        wanted_i = [shift(-g * rm, n) for g in gi]
                        if all(-32768 <= z <= 32767 for z in wanted_r + wanted_i):
                            break
                        n += 1
                    assert all(-32768 <= z <= 32767 for z in wr + wi), "es %d rm %d: w leaves 16 bits" % (es, rm)
                    assert (wr, wi) == (wanted_r, wanted_i), "es %d rm %d: w is not conj(g) rm >> %d" % (es, rm, n)
                    checked += 1
    finally:
        model.gain_pass, model.reciprocal, model.covariance_pass = saved
    print("    %d weight vectors over es -15 to 11" % checked)


# generated cases

def replay(folder):
    jobs, words = gen_cases.read_case(folder)
    out = gen_cases.run_jobs(jobs)
    for name, digits, per_job in gen_cases.FILES:
        for n, (a, b) in enumerate(zip(words[name], out[name])):
            if a != b:
                raise AssertionError("%s line %d: file %x, model %x" % (name, n + 1, a, b))
    return jobs


def test_cases_replay():
    names = [name for name, make in gen_cases.CASES]
    for name in names:
        jobs = replay(os.path.join(gen_cases.CASES_DIR, name))
        for job in jobs:
            cfg = job.cfg
            if job.flags & gen_cases.RESET_VALUES:
                assert vars(cfg) == vars(gen_cases.reset_config())


def test_replay_detects_change():
    folder = "/tmp/model_replay_%d" % os.getpid()
    jobs, words = gen_cases.read_case(os.path.join(gen_cases.CASES_DIR, "latency"))
    words["taps.hex"][100] ^= 1 << 20
    gen_cases.write_case(folder, words)
    try:
        replay(folder)
    except AssertionError as error:
        assert "taps.hex line 101" in str(error)
    else:
        raise AssertionError("a changed tap word passed")
    finally:
        for name, digits, per_job in gen_cases.FILES:
            os.remove(os.path.join(folder, name))
        os.rmdir(folder)


def main():
    tests = [(name, f) for name, f in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
