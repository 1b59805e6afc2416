import re
import sys

NAME = "bridge-double-reset"
LATENCIES = (1, 2, 3, 4)
KINDS = (
    ("late", "a strobe after reg_ack", "first strobe after reg_ack "),
    ("open", "a strobe while an access is open", "first strobe while an access is open "),
    ("change", "a bus change while an access is open", "first bus change while an access is open "),
    ("missed", "a request without reg_ack", None),
)
COUNTS = re.compile(r"latency (\d+): (\d+) cases, a strobe after reg_ack in (\d+), a strobe while an access is open "
                    r"in (\d+), a bus change while an access is open in (\d+), a request without reg_ack in (\d+)")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def main():
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(f"no simulation log ({error})")

    # COUNTS PER LATENCY
    counts = {}
    firsts = {}
    for line in lines:
        match = COUNTS.search(line)
        if match:
            figures = [int(g) for g in match.groups()]
            counts[figures[0]] = dict(zip(["cases"] + [k for k, _, _ in KINDS], figures[1:]))
            print(match.group(0))
        for key, _, prefix in KINDS:
            if prefix and line.startswith(prefix) and key not in firsts:
                firsts[key] = line
    for line in firsts.values():
        print(line)

    # A COMPLETE LOG
    if "DONE" not in lines:
        fail("the sweep did not finish, no end marker in the log")
    missing = [str(latency) for latency in LATENCIES if latency not in counts]
    if missing:
        fail(f"no counts for latency {', '.join(missing)} in the log")
    for key, label, prefix in KINDS:
        if prefix and key not in firsts and any(counts[latency][key] for latency in LATENCIES):
            fail(f"{label} is counted but its first case is not in the log")

    # VERDICT
    cases = sum(counts[latency]["cases"] for latency in LATENCIES)
    faults = []
    for key, label, _ in KINDS:
        total = sum(counts[latency][key] for latency in LATENCIES)
        if total:
            spread = ", ".join(f"{counts[latency][key]} at latency {latency}" for latency in LATENCIES
                               if counts[latency][key])
            faults.append(f"{label} in {total} of {cases} cases ({spread})")
    if faults:
        fail("; ".join(faults))
    print(f"PASS {NAME}")


main()
