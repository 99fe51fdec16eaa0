import math
import random

import chest_model as model

PERIODS = model.SLOT_CHIPS // 16
MIDAMBLE_START = 352
MIDAMBLE_CHIPS = 144
MIDAMBLE_AMPLITUDE = 4
MIDAMBLE_PERIOD = 27
SUBFRAME_PERIODS = 400


def symbol_period(m):
    return m if m < 22 else m + 9


def complex_gauss(rng, variance):
    sigma = math.sqrt(variance / 2)
    return complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))


def round_clip(value, low, high):
    return max(low, min(high, math.floor(value + 0.5)))


def air_chips(bits, code_en, scramble):
    chips = []
    for q in range(16):
        a = 0j
        for k in range(16):
            if code_en >> k & 1:
                d = complex(1 - 2 * (bits >> (2 * k) & 1), 1 - 2 * (bits >> (2 * k + 1) & 1))
                a += d * (1 - 2 * (bin(k & q).count("1") & 1))
        chips.append(a * (1 - 2 * (scramble >> q & 1)) * 1j ** (q % 4))
    return chips


class Slot:
    def __init__(self, samples, midamble, decisions, truth, clipped):
        self.samples = samples
        self.midamble = midamble
        self.decisions = decisions
        self.truth = truth
        self.clipped = clipped


class Air:
    def __init__(self, seed, noise_var=1024.0, powers_db=(0.0, -3.0, -6.0),
                 sample_rms=400.0, decay=4.0, shifts=(11, 11, 11), midamble_var=None):
        self.rng = random.Random(seed)
        self.noise_var = noise_var
        self.midamble_var = midamble_var
        self.shifts = list(shifts)

        # power profile, 32 chip units of power per cell with 16 codes
        linear = [10 ** (db / 10) for db in powers_db]
        energy = 2 * sample_rms ** 2 / 32
        shape = [math.exp(-k / decay) for k in range(model.TAPS)]
        self.profile = [[energy * linear[c] / sum(linear) * p / sum(shape) for p in shape]
                        for c in range(model.CELLS)]

        self.taps = [[complex_gauss(self.rng, self.profile[v >> 1][k]) for k in range(model.TAPS)]
                     for v in range(model.VECTORS)]
        self.midamble_code = [[self.rng.getrandbits(1) for n in range(MIDAMBLE_CHIPS)]
                              for c in range(model.CELLS)]
        self.scramble = [self.rng.getrandbits(16) for c in range(model.CELLS)]

    # fading per 16 chips with the coefficient the tracker assumes for the cell
    def coefficient(self, c):
        return 1.0 - 2.0 ** -self.shifts[c] if self.shifts[c] else 1.0

    def step(self):
        for v in range(model.VECTORS):
            c = v >> 1
            a = self.coefficient(c)
            spread = math.sqrt(1 - a * a)
            self.taps[v] = [a * h + spread * complex_gauss(self.rng, self.profile[c][k])
                            for k, h in enumerate(self.taps[v])]

    def noise_var_register(self):
        # two quantization errors of 1/12 each
        return min(65535, round(self.noise_var + 1 / 6))

    def p0_register(self):
        # the midamble error R/128 in steps of 2^-11 adc units squared (2^-15 of
        # the covariance unit of 16 adc units squared) is 16 R
        return min(65535, 16 * self.noise_var_register())

    def q_register(self, c):
        # growth of the mean tap variance in one update, same steps
        a = self.coefficient(c)
        mean = sum(self.profile[c]) / model.TAPS
        return min(65535, round((1 - a * a) * mean * 2 ** 11))

    def registers(self, cell_en=0x7, code_en=(0xFFFF,) * 3, scramble=None):
        scramble = scramble or self.scramble
        kalman_cfg = sum(self.shifts[c] << (4 * c) for c in range(model.CELLS))
        return model.Config(cell_en, self.noise_var_register(), self.p0_register(), kalman_cfg,
                            [code_en[c] | scramble[c] << 16 for c in range(model.CELLS)],
                            [self.q_register(c) for c in range(model.CELLS)])

    def skip(self, periods):
        for p in range(periods):
            self.step()

    def slot(self, cfg, wrong_decisions=False):
        cells = cfg.cells()
        decisions = [self.rng.getrandbits(96) for m in range(model.SYMBOLS)]
        sent = [self.rng.getrandbits(96) for m in range(model.SYMBOLS)] if wrong_decisions else decisions

        # transmitted chips
        streams = [[0j] * model.SLOT_CHIPS for c in range(model.CELLS)]
        for c in cells:
            for m in range(model.SYMBOLS):
                start = 16 * symbol_period(m)
                streams[c][start:start + 16] = air_chips(sent[m] >> (32 * c) & 0xFFFFFFFF,
                                                         cfg.code_en(c), cfg.scramble(c))
            for n, bit in enumerate(self.midamble_code[c]):
                streams[c][MIDAMBLE_START + n] = MIDAMBLE_AMPLITUDE * (1 - 2 * bit) * 1j ** (n % 4)

        # channel of every period
        history = []
        for p in range(PERIODS):
            history.append([list(h) for h in self.taps])
            self.step()
        self.skip(SUBFRAME_PERIODS - PERIODS)

        # received samples
        samples = []
        clipped = 0
        for n in range(model.SLOT_CHIPS):
            taps = history[n // 16]
            word = []
            for a in range(model.ANTENNAS):
                y = complex_gauss(self.rng, self.noise_var)
                for c in cells:
                    h = taps[model.vector(c, a)]
                    stream = streams[c]
                    for k in range(min(model.TAPS, n + 1)):
                        y += h[k] * stream[n - k]
                if max(abs(y.real), abs(y.imag)) > 2047.5:
                    clipped += 1
                word += [round_clip(y.real, -2048, 2047), round_clip(y.imag, -2048, 2047)]
            samples.append(tuple(word))

        # midamble estimates
        midamble = []
        midamble_var = self.noise_var / 128 if self.midamble_var is None else self.midamble_var
        for v in range(model.VECTORS):
            hr = []
            hi = []
            for h in history[MIDAMBLE_PERIOD][v]:
                z = (h + complex_gauss(self.rng, midamble_var)) * 256
                hr.append(round_clip(z.real, -32768, 32767))
                hi.append(round_clip(z.imag, -32768, 32767))
            midamble.append((hr, hi))

        truth = [history[symbol_period(m)] for m in range(model.SYMBOLS)]
        return Slot(samples, midamble, decisions, truth, clipped)


def tap_error(vectors, truth):
    error = 0.0
    power = 0.0
    for v, (hr, hi) in vectors:
        for k in range(model.TAPS):
            h = truth[v][k]
            error += abs(complex(hr[k], hi[k]) / 256 - h) ** 2
            power += abs(h) ** 2
    return error, power


def error_db(error, power):
    return 10 * math.log10(error / power) if error > 0 else -math.inf
