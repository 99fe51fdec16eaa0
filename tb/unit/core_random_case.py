import os
import random
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

import chest_model as model
import gen_cases


def random_config(rng):
    cell_en = rng.choice([1, 2, 3, 4, 5, 6, 7, 7, 7, 0])
    code = [rng.getrandbits(16) | rng.getrandbits(16) << 16 for _ in range(3)]
    if rng.random() < 0.3:
        code[rng.randrange(3)] &= 0xFFFF0000
    shifts = [rng.randrange(16) for _ in range(3)]
    kalman_cfg = shifts[0] | shifts[1] << 4 | shifts[2] << 8
    q = [rng.choice([0, 1, 0x10, 0x100, rng.getrandbits(16)]) for _ in range(3)]
    return model.Config(cell_en, rng.randrange(1 << 12), rng.randrange(1, 1 << 16), kalman_cfg, code, q)


def main():
    source, folder, seed = sys.argv[1], sys.argv[2], int(sys.argv[3])
    count = int(sys.argv[4]) if len(sys.argv) > 4 else 4
    rng = random.Random(seed)
    stock, _ = gen_cases.read_case(source)

    jobs = []
    for j in range(count):
        slot = stock[j % len(stock)].slot
        flags = gen_cases.INIT if j == 0 or rng.random() < 0.3 else 0
        if j > 0 and rng.random() < 0.2:
            flags |= gen_cases.DROPPED
        jobs.append(gen_cases.Job(flags, random_config(rng), slot))

    words = gen_cases.run_jobs(jobs)
    gen_cases.write_case(folder, words)
    print(" ".join("%x/%s" % (job.cfg.cell_en, "d" if job.flags & gen_cases.DROPPED else "n") for job in jobs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
