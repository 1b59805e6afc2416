import argparse
import os
import re
import sys

NAME = "bridge-proofs"
CLOCKS = re.compile(r"^clocks of the bridge jobs: vec_clk ([\d.]+) ns, reg_clk ([\d.]+) ns$")
VERDICT = re.compile(r"^(PASS|FAIL|BOUNDED) (\w+): (.*?) \((.*)\); expected (\w+); ")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


# The verdict of one job at one period, from the log that mutant_proof.py wrote for it alone.
def read_verdict(folder, period, job):
    path = os.path.join(folder, f"{job}.log")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return "FAIL", "no log", f"({error})", "?"
    clocks = [CLOCKS.match(line) for line in lines if CLOCKS.match(line)]
    if len(clocks) != 1 or float(clocks[0].group(1)) != float(period):
        return "FAIL", "no run", f"{path} does not name vec_clk {period} ns once", "?"
    verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
    if len(verdicts) != 1 or verdicts[0].group(2) != job:
        return "FAIL", "no verdict", f"{path} holds no verdict line of {job}", "?"
    verdict, result, detail, expected = verdicts[0].group(1, 3, 4, 5)
    return verdict, result, detail, expected


def main():
    parser = argparse.ArgumentParser(description="Outcomes of the bridge jobs at each vec_clk period")
    parser.add_argument("--period", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder that holds vec_PERIOD/JOB.log")
    parser.add_argument("jobs", nargs="+")
    args = parser.parse_args()

    # OUTCOMES
    misses = []
    changed = []
    for job in args.jobs:
        outcomes = {}
        for period in args.period:
            verdict, result, detail, expected = read_verdict(os.path.join(args.out, f"vec_{period}"), period, job)
            outcomes[period] = result
            print(f"{job} at vec_clk {period} ns: {verdict} {result} ({detail}), expected {expected}")
            if verdict != "PASS":
                misses.append(f"{job} at {period} ns")
        if len(set(outcomes.values())) > 1:
            changed.append(job)
            print(f"{job} ends differently at the two periods: "
                  + ", ".join(f"{result} at {period} ns" for period, result in outcomes.items()))

    # VERDICT
    note = f"; outcome changes with the period: {', '.join(changed)}" if changed else ""
    if misses:
        fail(f"{len(misses)} of {len(args.jobs) * len(args.period)} runs without their expected outcome: "
             + ", ".join(misses) + note)
    print(f"PASS {NAME}: {len(args.jobs)} jobs at each of {', '.join(args.period)} ns{note}")


if __name__ == "__main__":
    main()
