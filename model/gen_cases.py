import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import chest_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

INIT = 1
DROPPED = 2
RESET_VALUES = 4

CFG_WORDS = 16
MAX_BEATS = model.SYMBOLS * model.VECTORS * 8
COV_WORDS = model.VECTORS * 256


class Job:
    def __init__(self, flags, cfg, slot):
        self.flags = flags
        self.cfg = cfg
        self.slot = slot


def reset_config():
    return model.Config()


def bits(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value = bits(value, width)
    return value - (1 << width) if value >> (width - 1) else value


# packing

def cfg_words(job, jobs):
    cfg = job.cfg
    words = [job.flags, cfg.cell_en, cfg.noise_var, cfg.p0, cfg.kalman_cfg]
    words += cfg.code + cfg.q
    words += [cfg.tap_beats(), jobs, 0, 0, 0]
    return words


def sample_word(y):
    return sum(bits(y[i], 12) << (12 * i) for i in range(4))


def beat_word(hr, hi, k):
    return (bits(hr[2 * k], 16) | bits(hi[2 * k], 16) << 16
            | bits(hr[2 * k + 1], 16) << 32 | bits(hi[2 * k + 1], 16) << 48)


def midamble_words(midamble):
    return [beat_word(hr, hi, k) for hr, hi in midamble for k in range(8)]


def tap_words(updates):
    words = []
    for vectors in updates:
        beats = [beat_word(hr, hi, k) for v, (hr, hi) in vectors for k in range(8)]
        if beats:
            beats[-1] |= 1 << 64
        words += beats
    return words + [0] * (MAX_BEATS - len(words))


def cov_words(cov):
    return [bits(pr[i], 16) | bits(pi[i], 16) << 16 for pr, pi in cov for i in range(256)]


# unpacking

def unpack_sample(word):
    return tuple(signed(word >> (12 * i), 12) for i in range(4))


def unpack_midamble(words):
    midamble = []
    for v in range(model.VECTORS):
        hr = []
        hi = []
        for k in range(8):
            w = words[8 * v + k]
            hr += [signed(w, 16), signed(w >> 32, 16)]
            hi += [signed(w >> 16, 16), signed(w >> 48, 16)]
        midamble.append((hr, hi))
    return midamble


def unpack_config(words):
    return model.Config(words[1], words[2], words[3], words[4], list(words[5:8]), list(words[8:11]))


# files

FILES = (
    ("cfg.hex", 8, CFG_WORDS),
    ("samples.hex", 12, model.SLOT_CHIPS),
    ("mid.hex", 16, model.MIDAMBLE_BEATS),
    ("dec.hex", 24, model.SYMBOLS),
    ("taps.hex", 17, MAX_BEATS),
    ("cov.hex", 8, COV_WORDS),
)


def run_jobs(jobs):
    tracker = model.Tracker()
    out = {name: [] for name, _, _ in FILES}
    for job in jobs:
        cfg = job.cfg
        slot = job.slot
        if job.flags & INIT:
            tracker.init(cfg.p0)
        updates = tracker.run_slot(cfg, slot.samples, slot.midamble, slot.decisions,
                                   dropped=bool(job.flags & DROPPED))
        out["cfg.hex"] += cfg_words(job, len(jobs))
        out["samples.hex"] += [sample_word(y) for y in slot.samples]
        out["mid.hex"] += midamble_words(slot.midamble)
        out["dec.hex"] += slot.decisions
        out["taps.hex"] += tap_words(updates)
        out["cov.hex"] += cov_words(tracker.cov)
    return out


def write_case(folder, words):
    os.makedirs(folder, exist_ok=True)
    for name, digits, _ in FILES:
        with open(os.path.join(folder, name), "w") as f:
            f.write("".join("%0*x\n" % (digits, w) for w in words[name]))


def read_case(folder):
    words = {}
    for name, digits, per_job in FILES:
        with open(os.path.join(folder, name)) as f:
            lines = f.read().split("\n")
        if lines[-1] != "":
            raise ValueError("%s: no newline at the end" % name)
        lines = lines[:-1]
        for n, line in enumerate(lines):
            if len(line) != digits or line != line.lower():
                raise ValueError("%s line %d: %r is not %d lower-case hex digits" % (name, n + 1, line, digits))
        words[name] = [int(line, 16) for line in lines]
    count = len(words["cfg.hex"]) // CFG_WORDS
    for name, digits, per_job in FILES:
        if len(words[name]) != count * per_job:
            raise ValueError("%s: %d words for %d jobs" % (name, len(words[name]), count))

    jobs = []
    for j in range(count):
        cw = words["cfg.hex"][CFG_WORDS * j:CFG_WORDS * (j + 1)]
        if cw[12] != count:
            raise ValueError("cfg.hex job %d: job count %d, file holds %d" % (j, cw[12], count))
        samples = [unpack_sample(w) for w in words["samples.hex"][model.SLOT_CHIPS * j:model.SLOT_CHIPS * (j + 1)]]
        midamble = unpack_midamble(words["mid.hex"][model.MIDAMBLE_BEATS * j:model.MIDAMBLE_BEATS * (j + 1)])
        decisions = words["dec.hex"][model.SYMBOLS * j:model.SYMBOLS * (j + 1)]
        slot = channel.Slot(samples, midamble, decisions, None, 0)
        jobs.append(Job(cw[0], unpack_config(cw), slot))
    return jobs, words


# scenarios

def normal_jobs(air, cfg, count, flags=None):
    flags = flags or {}
    return [Job(flags.get(j, INIT if j == 0 else 0), cfg, air.slot(cfg)) for j in range(count)]


def reset_job(air, flags):
    cfg = reset_config()
    return Job(flags, cfg, air.slot(cfg))


def case_workload(seed, count):
    air = channel.Air(seed, shifts=(10, 11, 12))
    return normal_jobs(air, air.registers(), count)


def case_reset_core(seed):
    air = channel.Air(seed)
    jobs = normal_jobs(air, air.registers(), 2)
    return jobs + [reset_job(air, INIT | RESET_VALUES)]


def case_dropped(seed, count, dropped):
    air = channel.Air(seed, shifts=(11, 10, 12))
    return normal_jobs(air, air.registers(), count, {0: INIT, dropped: DROPPED})


def case_reset_all(seed):
    air = channel.Air(seed)
    return normal_jobs(air, air.registers(), 1) + [reset_job(air, INIT | RESET_VALUES)]


def case_cells(seed):
    air = channel.Air(seed, noise_var=700.0, powers_db=(0.0, -2.0, -5.0), shifts=(9, 11, 13))
    jobs = []
    for j, (cell_en, code_en) in enumerate([(0b101, (0x00FF, 0xFFFF, 0x0F0F)),
                                            (0b010, (0xFFFF, 0xF00F, 0xFFFF)),
                                            (0b111, (0x3C3C, 0x0000, 0xFFFF))]):
        cfg = air.registers(cell_en, code_en)
        jobs.append(Job(INIT if j == 0 else 0, cfg, air.slot(cfg)))
    return jobs


def case_regs(seed):
    air = channel.Air(seed, noise_var=1500.0)
    first = air.registers()
    jobs = [Job(INIT, first, air.slot(first))]

    # new noise, AR shifts and process noise, with P0 kept
    air.noise_var = 2600.0
    air.shifts = [9, 12, 10]
    second = air.registers()
    second.p0 = first.p0
    jobs.append(Job(INIT, second, air.slot(second)))
    return jobs


def case_saturate(seed):
    air = channel.Air(seed, shifts=(11, 11, 0))
    cfg = air.registers(code_en=(0xFFFF, 0xFFFF, 0x0000))
    cfg.q[2] = 0x4000
    return normal_jobs(air, cfg, 2)


def one_cell_air(seed):
    # a static channel whose tap 0 is 1500 tap LSB rms in every cell (sample_rms 85.5 over three equal cells),
    # noise of 5 ADC units rms and a midamble error of 300 tap LSB rms in each part
    return channel.Air(seed, noise_var=50.0, powers_db=(0.0, 0.0, 0.0), sample_rms=85.5, shifts=(0, 0, 0),
                       midamble_var=2 * (300 / 256) ** 2)


def one_cell_config(air, cell_en, noise_var, code_en=0xFFFF):
    code = [air.scramble[c] << 16 | code_en if cell_en >> c & 1 else model.RESET_CODE for c in range(model.CELLS)]
    return model.Config(cell_en=cell_en, noise_var=noise_var, code=code)


def case_one_cell(seed):
    # reset values but for one cell of 16 codes at NOISE_VAR 25, then the next cell alone at NOISE_VAR 100
    air = one_cell_air(seed)
    first = one_cell_config(air, 0b001, 25)
    second = one_cell_config(air, 0b010, 100)
    return [Job(INIT, first, air.slot(first)), Job(0, second, air.slot(second))]


def case_corners(seed):
    # variance below 32 with nonzero gains: one code, no noise term, unit prior
    air = channel.Air(seed, powers_db=(0.0, -3.0, -60.0))
    small = air.registers(cell_en=0b001, code_en=(0x0001, 0xFFFF, 0xFFFF))
    small.noise_var = 0
    small.p0 = 1
    small.kalman_cfg = 0
    small.q = [1, 1, 1]
    jobs = [Job(INIT, small, air.slot(small))]

    # overdriven input against wrong decisions, full-scale prior and process noise
    air = channel.Air(seed + 1, noise_var=30000.0, sample_rms=8000.0, decay=100.0, shifts=(0, 1, 15))
    large = air.registers()
    large.noise_var = 0xFFFF
    large.p0 = 0xFFFF
    large.q = [0xFFFF, 0x8000, 0x0001]
    jobs.append(Job(INIT, large, air.slot(large, wrong_decisions=True)))

    # no noise term on that covariance
    air = channel.Air(seed + 2, shifts=(0, 1, 15))
    exact = air.registers()
    exact.noise_var = 0
    exact.q = [0xFFFF, 0x8000, 0x0001]
    jobs.append(Job(0, exact, air.slot(exact)))

    # gains beyond 16 bits: decisions orthogonal to one spread symbol, with the diagonal held at
    # 0xffff, leave the covariance coherent along that symbol
    air = channel.Air(seed + 3, shifts=(0, 11, 11))
    coherent = air.registers(cell_en=0b001)
    coherent.noise_var = 0
    coherent.p0 = 0xFFFF
    coherent.kalman_cfg = 0
    coherent.q = [0xFFFF, 0xFFFF, 0xFFFF]
    words = coherent_decisions(3 * model.SYMBOLS)
    slots = []
    for n in range(3):
        slot = air.slot(coherent)
        slot.decisions = [d & ~0xFFFFFFFF | w for d, w in zip(slot.decisions, words[n * model.SYMBOLS:])]
        slots.append(slot)

    # the last word takes that covariance past 16 bits of g
    last = loudest_word(coherent, coherent_covariance(coherent, slots))
    slots[-1].decisions[-1] = slots[-1].decisions[-1] & ~0xFFFFFFFF | last
    return jobs + [Job(INIT if n == 0 else 0, coherent, slot) for n, slot in enumerate(slots)]


def coherent_decisions(count):
    # bent I and Q patterns spread over all 16 chips. Each word flips both on the 8 codes that one Walsh
    # code other than code 0 marks, taken in turn, which keeps the word orthogonal to the unflipped
    # pattern and its chips at equal magnitude.
    pattern_i = [(k & k >> 1 ^ k >> 2 & k >> 3) & 1 for k in range(16)]
    pattern_q = [pattern_i[k ^ 5] for k in range(16)]
    words = []
    for n in range(count):
        flips = [bin(k & (1 + n % 15)).count("1") & 1 for k in range(16)]
        words.append(sum((pattern_i[k] ^ flips[k]) << (2 * k) | (pattern_q[k] ^ flips[k]) << (2 * k + 1)
                         for k in range(16)))
    return words


def coherent_covariance(cfg, slots):
    # cell 0 ahead of the last update, the same for both antennas
    tracker = model.Tracker(cfg.p0)
    for slot in slots:
        taps = [(list(hr), list(hi)) for hr, hi in slot.midamble]
        for m in range(model.SYMBOLS - (slot is slots[-1])):
            tracker.update(cfg, taps, slot.samples[model.measurement_chip(m)], slot.decisions[m])
    return tracker.cov[model.vector(0, 0)]


def gain_parts(pr, pi, xr, xi):
    parts = []
    for i in range(model.TAPS):
        row = 16 * i
        parts.append(sum(pr[row + j] * xr[j] + pi[row + j] * xi[j] for j in range(model.TAPS)))
        parts.append(sum(pi[row + j] * xr[j] - pr[row + j] * xi[j] for j in range(model.TAPS)))
    return parts


def loudest_word(cfg, covariance):
    # G is linear in the codes, so the word that drives one part of G highest takes the best bits of
    # each code alone. Of the 32 such words the last word is the one that takes most parts of g past
    # 16 bits, real and imaginary, of both signs.
    pr, pi = covariance
    code_parts = {}
    for k in range(16):
        for bits in range(4):
            cr, ci = model.cell_chips(bits << (2 * k), 1 << k, cfg.scramble(0))
            code_parts[k, bits] = gain_parts(pr, pi, cr[::-1], ci[::-1])

    best = None
    for p in range(2 * model.TAPS):
        word = sum(max(range(4), key=lambda bits: code_parts[k, bits][p]) << (2 * k) for k in range(16))
        g = [z >> 6 for z in gain_parts(pr, pi, *model.remodulate(word, cfg)[0])]
        over = []
        for part in (g[0::2], g[1::2]):
            over += [sum(z > 32767 for z in part), sum(z < -32768 for z in part)]
        score = (sum(n > 0 for n in over), sum(over))
        if best is None or score > best[0]:
            best = (score, word, over)
    if best[0][0] < 4:
        raise AssertionError("corners: the last word takes g past 16 bits in only %s (real +, real -, imaginary +, "
                             "imaginary -)" % best[2])
    return best[1]


CASES = (
    ("workload", lambda: case_workload(101, 3)),
    ("latency", lambda: case_workload(102, 1)),
    ("reset_core", lambda: case_reset_core(103)),
    ("reset_fe", lambda: case_dropped(104, 3, 1)),
    ("reset_ahb", lambda: case_workload(105, 2)),
    ("reset_all", lambda: case_reset_all(106)),
    ("backpressure", lambda: case_workload(107, 3)),
    ("overrun", lambda: case_dropped(108, 4, 2)),
    ("cells", lambda: case_cells(109)),
    ("regs", lambda: case_regs(110)),
    ("saturate", lambda: case_saturate(111)),
    ("corners", lambda: case_corners(112)),
    ("one_cell", lambda: case_one_cell(113)),
)


def summary(name, jobs, words):
    flags = " ".join(str(job.flags) for job in jobs)
    beats = " ".join(str(job.cfg.tap_beats()) for job in jobs)
    clipped = sum(job.slot.clipped for job in jobs)
    peak = max(abs(signed(w >> (16 * i), 16)) for w in words["taps.hex"] for i in range(4))
    diagonal = max(w & 0xFFFF for n, w in enumerate(words["cov.hex"]) if n % 256 % 17 == 0)
    return ("%-12s jobs %d  flags %s  beats %s  clipped samples %d  peak tap %d  peak diagonal %d"
            % (name, len(jobs), flags, beats, clipped, peak, diagonal))


def main():
    for name, make in CASES:
        jobs = make()
        words = run_jobs(jobs)
        write_case(os.path.join(CASES_DIR, name), words)
        print(summary(name, jobs, words))


if __name__ == "__main__":
    main()
