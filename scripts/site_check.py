#!/usr/bin/env python3
"""Floor sites against B0's spare census: each floor site must hold at least twice the census of its group for every
spare-mapped type.

usage: site_check.py CENSUS SPARES

CENSUS is the spare census that 'make b0-spare-cones' writes (its first table, the AOI gate that the patch uses);
SPARES is the list of placed spares that the spares stage writes (name, master, site, x, y). The tie-high row of the
census is the diagonal flags' tied input, which takes an input of its site's tie-high cell and no spare gate, so it is
not judged. Any line of the table that cannot be read, a group with no site, or a need in the 'other' column fails.
Prints one line for each site and type and ends with SITES PASS or SITES FAIL.
"""
import sys

# census group, as the census names it, and the floor site that serves it
SITES = {"lane 0": "lane0", "lane 1": "lane1", "register file": "config", "sequencer": "slot_copy"}
NOT_JUDGED = {"sg13g2_tiehi"}
FACTOR = 2


def fail(message):
    print(f"site check: {message}")
    print("SITES FAIL")
    sys.exit(1)


def read_census(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("spare census, AOI gate ")), None)
    if start is None:
        fail(f"{path}: no census table")
    header = start + 2
    if header >= len(lines) or not lines[header].startswith("cell"):
        fail(f"{path}: no header line under the table's title")
    groups = ["lane 0", "lane 1", "register file", "sequencer", "other", "total"]
    head = lines[header]
    positions = [head.find(group) for group in groups]
    if min(positions) < 0 or positions != sorted(positions):
        fail(f"{path}: header has not the columns {', '.join(groups)}")
    census = {}
    for line in lines[header + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if fields[0] in ("cells", "gates", "old"):
            continue
        if not fields[0].startswith("sg13g2_") or len(fields) != 7 or not all(f.isdigit() for f in fields[1:]):
            fail(f"{path}: line not read: {line!r}")
        counts = dict(zip(groups, map(int, fields[1:])))
        if sum(counts[g] for g in groups[:5]) != counts["total"]:
            fail(f"{path}: counts of {fields[0]} do not add up to its total")
        census[fields[0]] = counts
    if not census:
        fail(f"{path}: empty census table")
    return census


def read_spares(path):
    held = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or not fields[3].lstrip("-").isdigit() or not fields[4].lstrip("-").isdigit():
                fail(f"{path}:{number}: line not read: {line.rstrip()!r}")
            name, master, site = fields[:3]
            held.setdefault(site, {}).setdefault(master, 0)
            held[site][master] += 1
    if not held:
        fail(f"{path}: no spares")
    return held


def main():
    if len(sys.argv) != 3:
        fail("usage: site_check.py CENSUS SPARES")
    census = read_census(sys.argv[1])
    held = read_spares(sys.argv[2])
    short = 0
    for master, counts in census.items():
        if master in NOT_JUDGED:
            continue
        if counts["other"]:
            print(f"other      {master:18} need {counts['other']:3} and no floor site for it: short")
            short += 1
        for group, site in SITES.items():
            if site not in held:
                fail(f"no floor site {site} in the spares list")
            need = counts[group]
            holds = held[site].get(master, 0)
            ok = holds >= FACTOR * need
            short += not ok
            ratio = f"{holds / need:.2f}x" if need else "-"
            print(f"{site:10} {master:18} need {need:3} holds {holds:3} ({ratio:>5}) {'ok' if ok else 'short'}")
    if short:
        print(f"{short} site and type pairs hold less than {FACTOR} times the census")
        print("SITES FAIL")
        sys.exit(1)
    print(f"every floor site holds at least {FACTOR} times its group's census of every type")
    print("SITES PASS")


if __name__ == "__main__":
    main()
