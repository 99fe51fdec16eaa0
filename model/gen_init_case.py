import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import chest_model as model
import gen_cases

SECOND_P0 = 0x9ABC
FIRST_P0 = 0x1234


def case_init_again(seed):
    air = channel.Air(seed)
    cfg = air.registers()
    slot = air.slot(cfg)

    # the same slot from the second init's P0, then from the first one's
    jobs = []
    for p0 in (SECOND_P0, FIRST_P0):
        job_cfg = copy.deepcopy(cfg)
        job_cfg.p0 = p0
        jobs.append(gen_cases.Job(gen_cases.INIT, job_cfg, slot))
    return jobs


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(gen_cases.CASES_DIR, "init_again")
    jobs = case_init_again(133)
    words = gen_cases.run_jobs(jobs)

    # the first update must tell the two values of P0 apart
    first_update = jobs[0].cfg.tap_beats() // model.SYMBOLS
    taps = words["taps.hex"]
    second = taps[:first_update]
    first = taps[gen_cases.MAX_BEATS:gen_cases.MAX_BEATS + first_update]
    if second == first:
        raise AssertionError("init_again: the first update is the same from P0 0x%04x and 0x%04x"
                             % (SECOND_P0, FIRST_P0))

    gen_cases.write_case(folder, words)
    print(gen_cases.summary("init_again", jobs, words))


if __name__ == "__main__":
    main()
