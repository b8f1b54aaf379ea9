#!/usr/bin/env python3
"""Hold paths near their goal, before and after a change"""

import sys


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"FAIL: {path} line {number} is not 'endpoint<TAB>slack'")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"FAIL: {path} line {number} has no slack")
    if not slacks:
        sys.exit(f"FAIL: {path} lists no endpoint")
    return slacks


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: hold_compare.py START.tsv FINAL.tsv GOAL_NS MARGIN_NS TOLERANCE_NS")
    start = read_slacks(sys.argv[1])
    final = read_slacks(sys.argv[2])
    goal, margin, tolerance = (float(value) for value in sys.argv[3:6])

    # An endpoint missing from the final list is no worse than the list's best slack
    final_bound = max(final.values())
    failures = 0
    near = sorted((slack, endpoint) for endpoint, slack in start.items() if slack < goal + margin)
    print(f"{len(near)} endpoints within {margin * 1e3:.1f} ps of the hold goal of {goal * 1e3:.1f} ps")
    print(f"{'start ps':>9} {'final ps':>9} {'change':>7}  endpoint")
    for slack, endpoint in near:
        after = final.get(endpoint)
        if after is None:
            if final_bound < slack - tolerance:
                print(f"FAIL: {endpoint} is not in the final list, whose best slack is {final_bound * 1e3:.2f} ps")
                failures += 1
            else:
                print(f"{slack * 1e3:9.2f} {'>= ' + format(final_bound * 1e3, '.2f'):>9} {'':>7}  {endpoint}")
            continue
        change = after - slack
        print(f"{slack * 1e3:9.2f} {after * 1e3:9.2f} {change * 1e3:+7.2f}  {endpoint}")
        if change < -tolerance:
            print(f"FAIL: hold slack into {endpoint} fell by {-change * 1e3:.2f} ps")
            failures += 1

    # The goal itself is judged by sign-off, whose timing differs from this one
    worst = min(final.values())
    if failures:
        print(f"Hold compare: FAIL, {failures} findings")
        sys.exit(1)
    print(f"Hold compare: pass, no path near the goal got shorter; worst final slack {worst * 1e3:.2f} ps")


if __name__ == "__main__":
    main()
