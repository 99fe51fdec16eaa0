SLOT_CHIPS = 864
SYMBOLS = 44
TAPS = 16
CELLS = 3
ANTENNAS = 2
VECTORS = 6
MIDAMBLE_BEATS = 48

RESET_CELL_EN = 0x7
RESET_NOISE_VAR = 0x0400
RESET_P0 = 0x4000
RESET_KALMAN_CFG = 0x888
RESET_CODE = 0x0000FFFF
RESET_Q = 0x0010


def sat16(z):
    if z < -32768:
        return -32768
    if z > 32767:
        return 32767
    return z


def usat16(z):
    if z < 0:
        return 0
    if z > 65535:
        return 65535
    return z


def shift(p, n):
    return p >> n if n >= 0 else p << -n


def measurement_chip(m):
    return 16 * m + 15 if m < 22 else 16 * m + 159


def vector(c, a):
    return 2 * c + a


class Config:
    def __init__(self, cell_en=RESET_CELL_EN, noise_var=RESET_NOISE_VAR,
                 p0=RESET_P0, kalman_cfg=RESET_KALMAN_CFG, code=None, q=None):
        self.cell_en = cell_en & 0x7
        self.noise_var = noise_var & 0xFFFF
        self.p0 = p0 & 0xFFFF
        self.kalman_cfg = kalman_cfg & 0xFFF
        self.code = [w & 0xFFFFFFFF for w in (code or [RESET_CODE] * CELLS)]
        self.q = [w & 0xFFFF for w in (q or [RESET_Q] * CELLS)]

    def enabled(self, c):
        return self.cell_en >> c & 1

    def cells(self):
        return [c for c in range(CELLS) if self.enabled(c)]

    def active_vectors(self):
        return [v for v in range(VECTORS) if self.enabled(v >> 1)]

    def ar_shift(self, c):
        return self.kalman_cfg >> (4 * c) & 0xF

    def code_en(self, c):
        return self.code[c] & 0xFFFF

    def scramble(self, c):
        return self.code[c] >> 16 & 0xFFFF

    def tap_beats(self):
        return SYMBOLS * len(self.active_vectors()) * 8


def cell_chips(bits, code_en, scramble):
    cr = [0] * 16
    ci = [0] * 16
    for q in range(16):
        # spreading of the enabled codes
        ar = ai = 0
        for k in range(16):
            if code_en >> k & 1:
                w = -1 if bin(k & q).count("1") & 1 else 1
                ar += -w if bits >> (2 * k) & 1 else w
                ai += -w if bits >> (2 * k + 1) & 1 else w

        # scrambling and rotation by j^q
        if scramble >> q & 1:
            ar, ai = -ar, -ai
        r = q & 3
        if r == 0:
            cr[q], ci[q] = ar, ai
        elif r == 1:
            cr[q], ci[q] = -ai, ar
        elif r == 2:
            cr[q], ci[q] = -ar, -ai
        else:
            cr[q], ci[q] = ai, -ar
    return cr, ci


def remodulate(dec_word, cfg):
    chips = []
    for c in range(CELLS):
        cr, ci = cell_chips(dec_word >> (32 * c) & 0xFFFFFFFF, cfg.code_en(c), cfg.scramble(c))
        chips.append((cr[::-1], ci[::-1]))
    return chips


def innovation(yr, yi, chips, taps):
    accr = acci = 0
    for (xr, xi), (hr, hi) in zip(chips, taps):
        for k in range(TAPS):
            accr += xr[k] * hr[k] - xi[k] * hi[k]
            acci += xr[k] * hi[k] + xi[k] * hr[k]
    return sat16(((yr << 8) - accr) >> 6), sat16(((yi << 8) - acci) >> 6)


def gain_pass(pr, pi, xr, xi):
    gr = [0] * TAPS
    gi = [0] * TAPS
    t = 0
    for i in range(TAPS):
        row = 16 * i
        sr = si = 0
        for j in range(TAPS):
            a = pr[row + j]
            b = pi[row + j]
            sr += a * xr[j] + b * xi[j]
            si += b * xr[j] - a * xi[j]
        gr[i] = sat16(sr >> 6)
        gi[i] = sat16(si >> 6)
        t += xr[i] * gr[i] - xi[i] * gi[i]
    return gr, gi, t


def reciprocal(noise_var, ts):
    s = max(1, (noise_var << 5) + sum(ts))
    es = s.bit_length() - 16
    ms = shift(s, es)
    rm = min(65535, (1 << 31) // ms)
    return s, rm, es


def scale(zr, zi, rm, es):
    return sat16(shift(zr * rm, 10 + es)), sat16(shift(zi * rm, 10 + es))


def weight_exponent(gr, gi, rm, es):
    # raised from es until no part of w = scale(conj(g)) leaves 16 bits
    parts = gr + [-v for v in gi]
    peak = max(max(parts) * rm, -min(parts) * rm - 1)
    return max(es, peak.bit_length() - 25)


HALF_LSB = 1 << 14


def decay(t, sc):
    if sc == 0:
        return t
    return t - ((t + (1 << (sc - 1))) >> sc)


def tap_update(hr, hi, gr, gi, ur, ui, sc):
    nr = [0] * TAPS
    ni = [0] * TAPS
    for k in range(TAPS):
        tr = hr[k] + ((gr[k] * ur - gi[k] * ui + HALF_LSB) >> 15)
        ti = hi[k] + ((gr[k] * ui + gi[k] * ur + HALF_LSB) >> 15)
        tr = decay(tr, sc)
        ti = decay(ti, sc)
        nr[k] = sat16(tr)
        ni[k] = sat16(ti)
    return nr, ni


def covariance_pass(pr, pi, gr, gi, wr, wi, sc, q):
    nr = [0] * 256
    ni = [0] * 256
    for i in range(TAPS):
        row = 16 * i
        a = gr[i]
        b = gi[i]
        for j in range(TAPS):
            dr = pr[row + j] - ((a * wr[j] - b * wi[j] + HALF_LSB) >> 15)
            di = pi[row + j] - ((a * wi[j] + b * wr[j] + HALF_LSB) >> 15)
            dr = decay(decay(dr, sc), sc)
            di = decay(decay(di, sc), sc)
            if i == j:
                nr[row + j] = usat16(dr + q)
                ni[row + j] = 0
            else:
                nr[row + j] = sat16(dr)
                ni[row + j] = sat16(di)
    return nr, ni


def identity(p0):
    pr = [0] * 256
    for i in range(TAPS):
        pr[17 * i] = p0
    return pr, [0] * 256


class Tracker:
    # shared_variance False gives every vector its own variance (R << 5) + t_v,
    # a variant kept only to be compared with the hardware's shared one
    def __init__(self, p0=RESET_P0, shared_variance=True):
        self.shared_variance = shared_variance
        self.init(p0)

    def init(self, p0):
        self.cov = [identity(p0) for _ in range(VECTORS)]

    def update(self, cfg, taps, sample, dec_word):
        chips = remodulate(dec_word, cfg)
        cells = cfg.cells()

        # innovation of both antennas
        e = []
        for a in range(ANTENNAS):
            e.append(innovation(sample[2 * a], sample[2 * a + 1],
                                [chips[c] for c in cells],
                                [taps[vector(c, a)] for c in cells]))

        # gain passes
        gains = {}
        for c in cells:
            for a in range(ANTENNAS):
                v = vector(c, a)
                gains[v] = gain_pass(self.cov[v][0], self.cov[v][1], *chips[c])

        # reciprocals
        recip = {}
        for a in range(ANTENNAS):
            if self.shared_variance:
                r = reciprocal(cfg.noise_var, [gains[vector(c, a)][2] for c in cells])
                for c in cells:
                    recip[vector(c, a)] = r
            else:
                for c in cells:
                    v = vector(c, a)
                    recip[v] = reciprocal(cfg.noise_var, [gains[v][2]])

        # tap and covariance updates
        for c in cells:
            sc = cfg.ar_shift(c)
            for a in range(ANTENNAS):
                v = vector(c, a)
                gr, gi, _ = gains[v]
                _, rm, es = recip[v]
                ur, ui = scale(e[a][0], e[a][1], rm, es)
                taps[v] = tap_update(taps[v][0], taps[v][1], gr, gi, ur, ui, sc)
                es = weight_exponent(gr, gi, rm, es)
                w = [scale(gr[j], -gi[j], rm, es) for j in range(TAPS)]
                self.cov[v] = covariance_pass(self.cov[v][0], self.cov[v][1], gr, gi,
                                              [z[0] for z in w], [z[1] for z in w],
                                              sc, cfg.q[c])

    def run_slot(self, cfg, samples, midamble, decisions, dropped=False):
        taps = [(list(hr), list(hi)) for hr, hi in midamble]
        active = cfg.active_vectors()
        out = []
        for m in range(SYMBOLS):
            if not dropped:
                self.update(cfg, taps, samples[measurement_chip(m)], decisions[m])
            out.append([(v, taps[v]) for v in active])
        return out
