import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import chest_model as model

REMOD_CASES = 300
INNOV_CASES = 200


def bits(value, width):
    return value & ((1 << width) - 1)


def sat16(z):
    return max(-32768, min(32767, z))


# chips straight from the complex formula, c[q] for q = 0..15
def chips_of_cell(decisions, code_en, scramble):
    chips = []
    for q in range(16):
        a = 0
        for k in range(16):
            if code_en >> k & 1:
                d = complex(1 - 2 * (decisions >> (2 * k) & 1), 1 - 2 * (decisions >> (2 * k + 1) & 1))
                a += d * (-1) ** bin(k & q).count("1")
        c = a * (-1) ** (scramble >> q & 1) * 1j ** (q % 4)
        chips.append((int(c.real), int(c.imag)))
    return chips


def chips_word(cells):
    word = 0
    for c, chips in enumerate(cells):
        for q, (re, im) in enumerate(chips):
            word |= (bits(re, 6) | bits(im, 6) << 6) << (12 * (16 * c + q))
    return word


def innovation(sample, cells, taps, cell_en):
    errors = []
    for a in range(2):
        y = complex(sample[2 * a], sample[2 * a + 1])
        acc = 0
        for c in range(3):
            if not cell_en >> c & 1:
                continue
            for k in range(16):
                xr, xi = cells[c][15 - k]
                acc += complex(xr, xi) * complex(*taps[2 * c + a][k])
        z = y * 256 - acc
        errors.append((sat16(int(z.real) >> 6), sat16(int(z.imag) >> 6)))
    return errors


def remod_cases(rng):
    cases = []
    specials = [
        (0, [0xFFFF, 0xFFFF, 0xFFFF], [0, 0, 0]),
        ((1 << 96) - 1, [0xFFFF, 0xFFFF, 0xFFFF], [0xFFFF, 0, 0xA5A5]),
        (rng.getrandbits(96), [0x0000, 0xFFFF, 0x0001], [0x1234, 0xFFFF, 0]),
        (rng.getrandbits(96), [0x8000, 0x0000, 0x00FF], [0, 0x5555, 0xFFFF]),
        (0, [0x0001, 0x0003, 0x0000], [0, 0, 0]),
    ]
    cases.extend(specials)
    while len(cases) < REMOD_CASES:
        code = []
        for c in range(3):
            kind = rng.randrange(5)
            if kind == 0:
                code.append(0)
            elif kind == 1:
                code.append(0xFFFF)
            else:
                code.append(rng.getrandbits(16) & rng.getrandbits(16) if kind == 2 else rng.getrandbits(16))
        cases.append((rng.getrandbits(96), code, [rng.getrandbits(16) for c in range(3)]))
    lines = []
    for decisions, code, scramble in cases:
        cells = [chips_of_cell(decisions >> (32 * c), code[c], scramble[c]) for c in range(3)]

        cfg = model.Config(code=[code[c] | scramble[c] << 16 for c in range(3)])
        reference = model.remodulate(decisions, cfg)
        for c in range(3):
            xr, xi = reference[c]
            assert [(xr[15 - q], xi[15 - q]) for q in range(16)] == cells[c], "remodulation disagrees with the model"

        code_word = sum(code[c] << (16 * c) for c in range(3))
        scramble_word = sum(scramble[c] << (16 * c) for c in range(3))
        record = chips_word(cells) | scramble_word << 576 | code_word << 624 | decisions << 672
        lines.append("%0192x" % record)
    return lines


def innov_cases(rng):
    cfg_lines = []
    chip_lines = []
    tap_lines = []
    for n in range(INNOV_CASES):
        cell_en = [7, 0, 1, 2, 4, 3, 5, 6][n] if n < 8 else rng.choice([7, 7, 7, rng.randrange(8)])
        decisions = rng.getrandbits(96)
        code = [rng.choice([0xFFFF, rng.getrandbits(16), 0]) for c in range(3)]
        scramble = [rng.getrandbits(16) for c in range(3)]
        cells = [chips_of_cell(decisions >> (32 * c), code[c], scramble[c]) for c in range(3)]
        kind = n % 5
        if kind == 0:
            limit = 32768
        elif kind == 1:
            limit = 2048
        else:
            limit = 256
        taps = [[(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for k in range(16)] for v in range(6)]
        if n % 17 == 3:
            taps = [[(-32768, -32768)] * 16 for v in range(6)]
            cells = [[(16, 16)] * 16 for c in range(3)]
        if n % 17 == 4:
            taps = [[(32767, -32768)] * 16 for v in range(6)]
            cells = [[(-16, 16)] * 16 for c in range(3)]
        sample = [rng.randrange(-2048, 2048) for i in range(4)]
        if n % 13 == 5:
            sample = [-2048, 2047, 2047, -2048]

        errors = innovation(sample, cells, taps, cell_en)

        active = [c for c in range(3) if cell_en >> c & 1]
        for a in range(2):
            chips = [([cells[c][15 - k][0] for k in range(16)], [cells[c][15 - k][1] for k in range(16)]) for c in active]
            vector_taps = [([t[0] for t in taps[2 * c + a]], [t[1] for t in taps[2 * c + a]]) for c in active]
            assert model.innovation(sample[2 * a], sample[2 * a + 1], chips, vector_taps) == errors[a], \
                "innovation disagrees with the model"

        sample_word = sum(bits(sample[i], 12) << (12 * i) for i in range(4))
        error_word = sum(bits(errors[a][0], 16) << (32 * a) | bits(errors[a][1], 16) << (32 * a + 16) for a in range(2))
        cfg_lines.append("%030x" % (cell_en << 112 | sample_word << 64 | error_word))
        chip_lines.append("%0144x" % chips_word(cells))
        for v in range(6):
            for k in range(8):
                (h0r, h0i), (h1r, h1i) = taps[v][2 * k], taps[v][2 * k + 1]
                tap_lines.append("%016x" % (bits(h0r, 16) | bits(h0i, 16) << 16 | bits(h1r, 16) << 32 | bits(h1i, 16) << 48))
    return cfg_lines, chip_lines, tap_lines


def write(path, lines):
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    write(os.path.join(out, "remod.hex"), remod_cases(rng))
    cfg_lines, chip_lines, tap_lines = innov_cases(rng)
    write(os.path.join(out, "innov_cfg.hex"), cfg_lines)
    write(os.path.join(out, "innov_chips.hex"), chip_lines)
    write(os.path.join(out, "innov_taps.hex"), tap_lines)


if __name__ == "__main__":
    main()
