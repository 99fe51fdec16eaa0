import argparse
import os
import random

TAPS = 16
CELLS = 3


def sat16(z):
    return min(32767, max(-32768, z))


def usat16(z):
    return min(65535, max(0, z))


def shift(p, n):
    return p >> n if n >= 0 else p << -n


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def entry(word, diagonal):
    re = word & 0xFFFF if diagonal else signed(word, 16)
    return re, signed(word >> 16, 16)


def pack(re, im, bits=16):
    mask = (1 << bits) - 1
    return (im & mask) << bits | (re & mask)


def scale(re, im, rm, es):
    return sat16(shift(re * rm, 10 + es)), sat16(shift(im * rm, 10 + es))


# w takes the smallest exponent from es up at which none of its parts saturates
def weight_exponent(gains, rm, es):
    parts = [p for g_re, g_im in gains for p in (g_re, -g_im)]
    peak = max(max(parts) * rm, -min(parts) * rm - 1)
    return max(es, peak.bit_length() - 25)


def gain_pass(matrix, chips):
    gains = []
    t = 0
    for i in range(TAPS):
        acc_re = acc_im = 0
        for j in range(TAPS):
            p_re, p_im = entry(matrix[16 * i + j], i == j)
            x_re, x_im = chips[j]
            acc_re += p_re * x_re + p_im * x_im
            acc_im += p_im * x_re - p_re * x_im
        g = (sat16(acc_re >> 6), sat16(acc_im >> 6))
        gains.append(g)
        t += chips[i][0] * g[0] - chips[i][1] * g[1]
    return gains, t


def round15(p):
    return (p + (1 << 14)) >> 15


def decay(t, n):
    return t - ((t + (1 << (n - 1))) >> n) if n else t


def covariance_pass(matrix, gains, rm, es, sc, q):
    es = weight_exponent(gains, rm, es)
    w = [scale(g_re, -g_im, rm, es) for g_re, g_im in gains]
    result = []
    for i in range(TAPS):
        a_re, a_im = gains[i]
        for j in range(TAPS):
            p_re, p_im = entry(matrix[16 * i + j], i == j)
            d_re = p_re - round15(a_re * w[j][0] - a_im * w[j][1])
            d_im = p_im - round15(a_re * w[j][1] + a_im * w[j][0])
            f_re = decay(decay(d_re, sc), sc)
            f_im = decay(decay(d_im, sc), sc)
            if i == j:
                result.append(pack(usat16(f_re + q), 0))
            else:
                result.append(pack(sat16(f_re), sat16(f_im)))
    return result


def reciprocal(noise_var, ts):
    s = max(1, (noise_var << 5) + sum(ts))
    es = s.bit_length() - 16
    ms = shift(s, es)
    rm = min(65535, (1 << 31) // ms)
    return s, rm, es


def tap_update(taps, gains, u, sc):
    result = []
    for (h_re, h_im), (g_re, g_im) in zip(taps, gains):
        t_re = h_re + round15(g_re * u[0] - g_im * u[1])
        t_im = h_im + round15(g_re * u[1] + g_im * u[0])
        result.append((sat16(decay(t_re, sc)), sat16(decay(t_im, sc))))
    return result


def random_chip(rng, mode):
    if mode == "zero":
        return 0, 0
    if mode == "edge":
        return rng.choice((-16, 16)), rng.choice((-16, 16))
    return rng.randint(-16, 16), rng.randint(-16, 16)


def random_matrix(rng, mode):
    matrix = []
    for i in range(TAPS):
        for j in range(TAPS):
            if mode == "random":
                word = rng.getrandbits(32)
            elif mode == "edge":
                re = rng.choice((0xFFFF, 0xFFFE, 0x0000, 0x0001)) if i == j else rng.choice((-32768, 32767))
                word = pack(re, rng.choice((-32768, 32767)))
            elif mode == "floor":
                re = rng.randint(0, 40) if i == j else rng.randint(-3000, 3000)
                word = pack(re, rng.randint(-3000, 3000) if i != j else 0)
            else:
                if i == j:
                    re = rng.choice((rng.randint(0, 65535), rng.randint(65400, 65535), rng.randint(0, 100), 0x4000))
                    im = 0
                else:
                    re = rng.randint(-2000, 2000)
                    im = rng.randint(-2000, 2000)
                word = pack(re, im)
            matrix.append(word & 0xFFFFFFFF)
    return matrix


def lane_cases(rng, count, slots):
    modes = ("tracking", "random", "edge", "floor")
    cases = []
    for k in range(count):
        chip_mode = ("random", "edge", "zero", "random")[k % 4] if k else "random"
        chips = [[random_chip(rng, chip_mode) for _ in range(TAPS)] for _ in range(CELLS)]
        cell = rng.randrange(CELLS)
        matrix = random_matrix(rng, modes[k % len(modes)])
        rm = rng.choice((32768, 65535, rng.randint(32768, 65535), rng.randint(32768, 65535)))
        es = (-15, 12, rng.randint(-15, 12), rng.randint(-15, 12))[k % 4] if k >= 4 else (-15, 12, 0, -5)[k]
        sc = (0, 15, 1, rng.randint(0, 15))[k % 4]
        q = rng.choice((0, 0xFFFF, 0x10, rng.getrandbits(16)))

        # x_k = c[15 - k]
        x = chips[cell][::-1]
        gains, t = gain_pass(matrix, x)
        result = covariance_pass(matrix, gains, rm, es, sc, q)
        cases.append(dict(slot=k % slots, cell=cell, macro=k % 6, rm=rm, es=es, sc=sc, q=q,
                          chips=chips, matrix=matrix, gains=gains, t=t, result=result))
    return cases


def chip_words(chips):
    bits = 0
    for c in range(CELLS):
        for qi in range(TAPS):
            re, im = chips[c][qi]
            bits |= pack(re, im, 6) << (12 * (16 * c + qi))
    return [bits >> (32 * n) & 0xFFFFFFFF for n in range(18)]


def gain_cases(rng, count):
    cases = []
    for k in range(count):
        antenna = k % 2
        noise_var = rng.choice((0, 1, 0x0400, 0xFFFF, rng.getrandbits(16)))
        tvalid = rng.choice((7, 7, 1, 2, 4, 3, 5, 6, 0))
        kind = k % 6
        if kind == 0:
            ts = [rng.randint(-(1 << 24), 1 << 24) for _ in range(3)]
        elif kind == 1:
            ts = [rng.randint(0, 1 << 16) for _ in range(3)]
        elif kind == 2:
            ts = [-(1 << 24)] * 3
        elif kind == 3:
            ts = [rng.randint(0, 1 << 25) for _ in range(3)]
        elif kind == 4:
            ts = [rng.randint(-2000, 2000) for _ in range(3)]
        else:
            ts = [0, 0, 0]

        # variances on powers of two, 2^15 among them, and one near 2^28
        if k in (5, 11, 17):
            noise_var = 0
            tvalid = 1
            ts = [1 << (15, 20, 0)[k // 6], 0, 0]
        if k == 23:
            noise_var = 0
            tvalid = 7
            ts = [(1 << 26) - 1, (1 << 26) - 1, (1 << 26) - 1]
        valid_ts = [ts[c] for c in range(CELLS) if tvalid >> c & 1]
        e = rng.choice(((-32768, 32767), (32767, -32768), (rng.randint(-32768, 32767), rng.randint(-32768, 32767)),
                        (rng.randint(-300, 300), rng.randint(-300, 300))))
        s, rm, es = reciprocal(noise_var, valid_ts)
        u = scale(e[0], e[1], rm, es)

        vector = 2 * rng.randrange(CELLS) + antenna
        sc = (0, 15, 1, rng.randint(0, 15))[k % 4]
        slot = rng.randrange(3)
        if k % 3 == 0:
            taps = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(TAPS)]
            gains = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(TAPS)]
        else:
            taps = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(TAPS)]
            gains = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(TAPS)]
        result = tap_update(taps, gains, u, sc)
        cases.append(dict(antenna=antenna, noise_var=noise_var, tvalid=tvalid, ts=ts, e=e, s=s, rm=rm, es=es,
                          u=u, vector=vector, sc=sc, slot=slot, taps=taps, gains=gains, result=result))
    return cases


def tap_words(taps):
    words = []
    for k in range(8):
        words.append(pack(*taps[2 * k]))
        words.append(pack(*taps[2 * k + 1]))
    return words


def write_lane(path, cases):
    words = [len(cases)]
    for c in cases:
        words += [c["slot"], c["cell"], c["macro"], c["rm"], c["es"] & 0xFFFFFFFF, c["sc"], c["q"], 0]
        words += chip_words(c["chips"])
        words += c["matrix"]
        words += [pack(*g) for g in c["gains"]]
        words.append(c["t"] & 0xFFFFFFFF)
        words += c["result"]
    write_words(path, words)


def write_gain(path, cases):
    words = [len(cases)]
    for c in cases:
        words += [c["antenna"], c["noise_var"], c["tvalid"]] + [t & 0xFFFFFFFF for t in c["ts"]] + [pack(*c["e"])]
        words += [c["s"], c["rm"], c["es"] & 0xFFFFFFFF, pack(*c["u"])]
        words += [c["vector"], c["sc"], c["slot"]]
        words += tap_words(c["taps"])
        words += [pack(*g) for g in c["gains"]]
        words += tap_words(c["result"])
    write_words(path, words)


def lane_coverage(cases):
    seen = dict.fromkeys(("g saturated", "t negative", "w raised", "diagonal at 0", "diagonal at 65535",
                          "off-diagonal saturated", "imaginary saturated", "es -15", "es 12", "shift 0", "shift 15"), 0)
    for c in cases:
        seen["g saturated"] += sum(abs(g) >= 32767 or g == -32768 for pair in c["gains"] for g in pair)
        seen["t negative"] += c["t"] < 0
        for g_re, g_im in c["gains"]:
            seen["w raised"] += sum(abs(w) >= 32767 or w == -32768 for w in scale(g_re, -g_im, c["rm"], c["es"]))
        for n, word in enumerate(c["result"]):
            re, im = word & 0xFFFF, word >> 16
            if n % 17 == 0:
                seen["diagonal at 0"] += re == 0
                seen["diagonal at 65535"] += re == 0xFFFF
            else:
                seen["off-diagonal saturated"] += re in (0x7FFF, 0x8000)
            seen["imaginary saturated"] += im in (0x7FFF, 0x8000)
        seen["es -15"] += c["es"] == -15
        seen["es 12"] += c["es"] == 12
        seen["shift 0"] += c["sc"] == 0
        seen["shift 15"] += c["sc"] == 15
    return seen


def gain_coverage(cases):
    seen = dict.fromkeys(("s 1", "rm 65535", "es -15", "es 12", "u saturated", "tap saturated", "shift 0",
                          "shift 15"), 0)
    for c in cases:
        seen["s 1"] += c["s"] == 1
        seen["rm 65535"] += c["rm"] == 65535
        seen["es -15"] += c["es"] == -15
        seen["es 12"] += c["es"] == 12
        seen["u saturated"] += sum(u in (32767, -32768) for u in c["u"])
        seen["tap saturated"] += sum(h in (32767, -32768) for pair in c["result"] for h in pair)
        seen["shift 0"] += c["sc"] == 0
        seen["shift 15"] += c["sc"] == 15
    return seen


def check_model(path, rng, count):
    import importlib.util
    spec = importlib.util.spec_from_file_location("chest_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)

    differences = []
    for k in range(count):
        noise_var = rng.getrandbits(16)
        ts = [rng.randint(-(1 << 24), 1 << 24) for _ in range(rng.randint(0, 3))]
        if reciprocal(noise_var, ts) != model.reciprocal(noise_var, ts):
            differences.append(("reciprocal", noise_var, ts))
        _, rm, es = reciprocal(noise_var, ts)
        z = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        rm = rng.choice((rm, rng.randint(32768, 65535)))
        es = rng.choice((es, rng.randint(-15, 12)))
        if scale(z[0], z[1], rm, es) != tuple(model.scale(z[0], z[1], rm, es)):
            differences.append(("scale", z, rm, es))

        matrix = random_matrix(rng, ("tracking", "random", "edge", "floor")[k % 4])
        x = [random_chip(rng, "random") for _ in range(TAPS)]
        gains, t = gain_pass(matrix, x)
        pr = [entry(matrix[n], n % 17 == 0)[0] for n in range(256)]
        pi = [entry(matrix[n], n % 17 == 0)[1] for n in range(256)]
        model_gr, model_gi, model_t = model.gain_pass(pr, pi, [c[0] for c in x], [c[1] for c in x])
        if gains != list(zip(model_gr, model_gi)) or t != model_t:
            differences.append(("gain_pass", k))

        sc = rng.randint(0, 15)
        q = rng.getrandbits(16)
        w = [scale(g_re, -g_im, rm, weight_exponent(gains, rm, es)) for g_re, g_im in gains]
        if weight_exponent(gains, rm, es) != model.weight_exponent(model_gr, model_gi, rm, es):
            differences.append(("weight_exponent", k))
        model_nr, model_ni = model.covariance_pass(pr, pi, model_gr, model_gi, [c[0] for c in w], [c[1] for c in w],
                                                   sc, q)
        if covariance_pass(matrix, gains, rm, es, sc, q) != [pack(a, b) for a, b in zip(model_nr, model_ni)]:
            differences.append(("covariance_pass", k))

        taps = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(TAPS)]
        u = scale(rng.randint(-32768, 32767), rng.randint(-32768, 32767), rm, es)
        model_hr, model_hi = model.tap_update([h[0] for h in taps], [h[1] for h in taps], model_gr, model_gi,
                                              u[0], u[1], sc)
        if tap_update(taps, gains, u, sc) != list(zip(model_hr, model_hi)):
            differences.append(("tap_update", k))
    return differences


def write_words(path, words):
    with open(path, "w") as out:
        for w in words:
            out.write("%08x\n" % (w & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/arith")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lane-cases", type=int, default=24)
    parser.add_argument("--gain-cases", type=int, default=36)
    parser.add_argument("--slots", type=int, default=3)
    parser.add_argument("--check-model", metavar="PATH", help="compare these formulas with the model's functions")
    args = parser.parse_args()

    if args.check_model:
        differences = check_model(args.check_model, random.Random(args.seed), 200)
        for d in differences[:10]:
            print("difference:", d)
        print("model check: 200 cases, %d differences" % len(differences))
        raise SystemExit(1 if differences else 0)

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    lanes = lane_cases(rng, args.lane_cases, args.slots)
    gains = gain_cases(rng, args.gain_cases)
    write_lane(os.path.join(args.out, "lane_cases.hex"), lanes)
    write_gain(os.path.join(args.out, "gain_cases.hex"), gains)

    # corner cases in the vectors; a zero means the seed misses that corner
    for name, seen in (("lane", lane_coverage(lanes)), ("gain", gain_coverage(gains))):
        print(name + ": " + ", ".join("%s %d" % item for item in seen.items()))


if __name__ == "__main__":
    main()
