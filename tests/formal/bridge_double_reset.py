import argparse
import re
import sys

NAME = "bridge-double-reset"
LATENCIES = (1, 2, 3, 4, 5)
REG_PERIOD = 25.0
RELEASE_BOUND = 24 * REG_PERIOD     # Resets meeting a request: reg_ack within 24 reg_clk cycles of the later release

# sweep and its reg_clk phases per latency, in the testbench's order
SWEEPS = (
    ("held write", 4),
    ("held read", 1),
    ("reg_rst_n between", 1),
    ("reg_rst_n across", 1),
    ("reg_rst_n after", 1),
    ("dropped request", 1),
    ("first cycle", 1),
    ("pulse near reg_ack", 1),
    ("held after reg_ack", 1),
    ("dropped after one pulse", 4),
)
KINDS = (
    ("late", "a strobe after reg_ack", "strobe after reg_ack"),
    ("open", "a strobe while an access is open", "strobe while an access is open"),
    ("change", "a bus change while an access is open", "bus change while an access is open"),
    ("missed", "a request without reg_ack", "request without reg_ack"),
    ("twice", "a request strobed twice", "request strobed twice"),
    ("empty", "a reg_ack with no strobe", "reg_ack with no strobe"),
    ("stale", "read data not from its own read", "read data not from its own read"),
    ("dropped", "a dropped write strobed after the later pulse", "dropped write strobed after the later pulse"),
    ("clear", "a reg_ack rise in a vec_rst_n clear", "reg_ack rise in a vec_rst_n clear"),
    ("early", "an early reg_ack for an access not served before the pulse",
     "early reg_ack for an access not served before the pulse"),
    ("high", "reg_ack high after the third reg_clk edge of a vec_rst_n assertion",
     "reg_ack high after the third reg_clk edge of a vec_rst_n assertion"),
    ("again", "a second reg_ack for a held request", "second reg_ack for a held request"),
)
# what the sweeps reached, which is no fault
REACHED = (
    ("early_answer", "an early reg_ack"),
    ("held_clear", "a held answered request at the end of a clear"),
    ("answer_again", "reg_ack again after reg_rst_n"),
)
SWEEP_NAMES = "|".join(re.escape(name) for name, _ in SWEEPS)
COUNTS = re.compile(rf"^({SWEEP_NAMES}), latency (\d+), phase (\d+): (\d+) cases, "
                    + ", ".join(rf"{re.escape(label)} in (\d+)" for _, label, _ in KINDS)
                    + r"; later release to reg_ack at most (-?[\d.]+) ns; reached: "
                    + ", ".join(rf"{re.escape(label)} in (\d+)" for _, label in REACHED) + "$")
CLOCKS = re.compile(r"^clocks: vec_clk (\d+\.\d+) ns, reg_clk (\d+\.\d+) ns$")
WORST = re.compile(rf"^({SWEEP_NAMES}), latency (\d+), phase (\d+): longest from the later release to reg_ack (.*)$")
FIRST = re.compile(rf"^({SWEEP_NAMES}): first (.*)$")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def read_logs(paths):
    runs = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"no simulation log ({error})")
        clocks = [CLOCKS.match(line) for line in lines if CLOCKS.match(line)]
        if len(clocks) != 1:
            fail(f"{path} does not name its clock periods once")
        if float(clocks[0].group(2)) != REG_PERIOD:
            fail(f"{path} ran reg_clk at {clocks[0].group(2)} ns, not {REG_PERIOD:g} ns")
        runs.setdefault(float(clocks[0].group(1)), []).append((path, lines))
    return runs


# The counts of one vec_clk period, from every run at that period. Returns the faults and the cases.
def judge(period, runs):
    grade = f"vec_clk {period} ns"

    # UNITS OF ALL RUNS
    units = {}
    worst_cases = {}
    firsts = {}
    for path, lines in runs:
        if "DONE" not in lines:
            fail(f"the sweep of {path} did not finish, no end marker in the log")
        for line in lines:
            match = COUNTS.match(line)
            if match:
                key = (match.group(1), int(match.group(2)), int(match.group(3)))
                if key in units:
                    fail(f"{key[0]} at latency {key[1]}, phase {key[2]} is in the logs of {grade} twice")
                groups = match.groups()
                faults_end = 4 + len(KINDS)
                units[key] = dict(zip(["cases"] + [k for k, _, _ in KINDS], [int(g) for g in groups[3:faults_end]]))
                units[key]["worst"] = float(groups[faults_end])
                units[key].update(zip([k for k, _ in REACHED], [int(g) for g in groups[faults_end + 1:]]))
                continue
            match = WORST.match(line)
            if match:
                worst_cases[(match.group(1), int(match.group(2)), int(match.group(3)))] = match.group(4)
                continue
            match = FIRST.match(line)
            if match:
                for key, _, prefix in KINDS:
                    if match.group(2).startswith(prefix + " ") and (match.group(1), key) not in firsts:
                        firsts[(match.group(1), key)] = line

    # A COMPLETE SET
    expected = [(sweep, latency, phase) for sweep, phases in SWEEPS for latency in LATENCIES for phase in range(phases)]
    missing = [f"{sweep} at latency {latency}, phase {phase}" for sweep, latency, phase in expected
               if (sweep, latency, phase) not in units]
    if missing:
        fail(f"no counts for {'; '.join(missing)} in the logs of {grade}")
    unmeasured = [f"{sweep} at latency {latency}, phase {phase}" for sweep, latency, phase in expected
                  if units[(sweep, latency, phase)]["worst"] < 0 or (sweep, latency, phase) not in worst_cases]
    if unmeasured:
        fail(f"no request timed from the later release in {'; '.join(unmeasured)} at {grade}")

    # COUNTS PER SWEEP
    faults = []
    cases = sum(units[key]["cases"] for key in expected)
    worst_key = max(expected, key=lambda key: units[key]["worst"])
    for sweep, _ in SWEEPS:
        keys = [key for key in expected if key[0] == sweep]
        total = {kind: sum(units[key][kind] for key in keys)
                 for kind in ["cases"] + [k for k, _, _ in KINDS] + [k for k, _ in REACHED]}
        longest = max(units[key]["worst"] for key in keys)
        print(f"{grade}, {sweep}: {total['cases']} cases, "
              + ", ".join(f"{label} in {total[key]}" for key, label, _ in KINDS)
              + f"; later release to reg_ack at most {longest:.2f} ns; reached: "
              + ", ".join(f"{label} in {total[key]}" for key, label in REACHED))
        for key, label, _ in KINDS:
            if not total[key]:
                continue
            if (sweep, key) not in firsts:
                fail(f"{label} is counted in {sweep} at {grade} but its first case is not in the logs")
            print(firsts[(sweep, key)])
            spread = ", ".join(f"{sum(units[k][key] for k in keys if k[1] == latency)} at latency {latency}"
                               for latency in LATENCIES if any(units[k][key] for k in keys if k[1] == latency))
            faults.append(f"{label} in {total[key]} of {total['cases']} {sweep} cases ({spread})")

    # LATER RELEASE TO REG_ACK
    worst = units[worst_key]["worst"]
    print(f"{grade}, longest from the later release to reg_ack: {worst:.2f} ns, {worst / REG_PERIOD:.2f} reg_clk "
          f"cycles, {worst_key[0]} {worst_cases[worst_key]}")
    if worst > RELEASE_BOUND:
        faults.append(f"reg_ack {worst:.2f} ns after the later release, beyond {RELEASE_BOUND:.0f} ns")
    return faults, cases


def main():
    parser = argparse.ArgumentParser(description="Counts of the bridge check at each vec_clk period")
    parser.add_argument("--period", action="append", required=True, help="a vec_clk period in ns that must be run")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()
    if not args.logs:
        fail("no simulation logs given")
    try:
        periods = {float(period): period for period in args.period}
    except ValueError as error:
        fail(f"a vec_clk period that is no number ({error})")
    runs = read_logs(args.logs)
    unwanted = sorted(set(runs) - set(periods))
    if unwanted:
        fail(f"logs at vec_clk {', '.join(f'{p:g}' for p in unwanted)} ns, which was not asked for")
    absent = [text for period, text in periods.items() if period not in runs]
    if absent:
        fail(f"no logs at vec_clk {', '.join(absent)} ns")

    # VERDICT
    faults = []
    cases = []
    for period, text in periods.items():
        found, count = judge(text, runs[period])
        if found:
            faults.append(f"vec_clk {text} ns: " + "; ".join(found))
        cases.append(f"{count} cases at vec_clk {text} ns")
    if faults:
        fail("; ".join(faults))
    print(f"PASS {NAME}: {', '.join(cases)}")


main()
