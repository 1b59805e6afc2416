import argparse
import re
import sys

NAME = "bridge-double-reset"
LATENCIES = (1, 2, 3, 4, 5)
RELEASE_CYCLES = 24                 # Resets meeting a request: reg_ack within 24 reg_clk cycles of the later release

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
HOST = re.compile(r"^host: pins move (\d+\.\d+) ns after a reg_clk edge, waits (\d+\.\d+) times the specified cycles "
                  r"for reg_ack$")
WORST = re.compile(rf"^({SWEEP_NAMES}), latency (\d+), phase (\d+): longest from the later release to reg_ack (.*)$")
FIRST = re.compile(rf"^({SWEEP_NAMES}): first (.*)$")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


# The runs by their clock periods, vec_clk and reg_clk, each run with the host given.
def read_logs(paths, host_delay, host_wait=1.0):
    runs = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"no simulation log ({error})")
        clocks = [CLOCKS.match(line) for line in lines if CLOCKS.match(line)]
        if len(clocks) != 1:
            fail(f"{path} does not name its clock periods once")
        host = [HOST.match(line) for line in lines if HOST.match(line)]
        if len(host) != 1:
            fail(f"{path} does not name the host's delay once")
        if float(host[0].group(1)) != host_delay:
            fail(f"{path} ran its host at {host[0].group(1)} ns after the edge, not {host_delay:g} ns")
        if float(host[0].group(2)) != host_wait:
            fail(f"{path} ran its host with {host[0].group(2)} times the specified wait, not {host_wait:g}")
        runs.setdefault((float(clocks[0].group(1)), float(clocks[0].group(2))), []).append((path, lines))
    return runs


# The counts of one pair of periods, from every run at that pair. Returns the faults and the cases, and the
# counts by kind over all sweeps. The bound on the time to reg_ack is left out where release_cycles is None.
def judge(grade, reg_period, runs, release_cycles=RELEASE_CYCLES):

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
    kinds = {key: 0 for key, _, _ in KINDS}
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
            kinds[key] += total[key]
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
    print(f"{grade}, longest from the later release to reg_ack: {worst:.2f} ns, {worst / reg_period:.2f} reg_clk "
          f"cycles, {worst_key[0]} {worst_cases[worst_key]}")
    if release_cycles is not None and worst > release_cycles * reg_period:
        faults.append(f"reg_ack {worst:.2f} ns after the later release, beyond {release_cycles * reg_period:g} ns")
    return faults, cases, kinds


def main():
    parser = argparse.ArgumentParser(description="Counts of the bridge check at each vec_clk period")
    parser.add_argument("--period", action="append", required=True, help="a vec_clk period in ns that must be run")
    parser.add_argument("--reg-period", default="25.0", help="reg_clk period in ns of every run")
    parser.add_argument("--host-delay", type=float, default=1.0, help="ns from a reg_clk edge to the host's pins")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()
    if not args.logs:
        fail("no simulation logs given")
    try:
        reg_period = float(args.reg_period)
        periods = {(float(period), reg_period): period for period in args.period}
    except ValueError as error:
        fail(f"a period that is no number ({error})")
    runs = read_logs(args.logs, args.host_delay)
    unwanted = sorted(set(runs) - set(periods))
    if unwanted:
        fail("logs at " + ", ".join(f"vec_clk {vec:g} ns and reg_clk {reg:g} ns" for vec, reg in unwanted)
             + ", which were not asked for")
    absent = [text for key, text in periods.items() if key not in runs]
    if absent:
        fail(f"no logs at vec_clk {', '.join(absent)} ns with reg_clk at {args.reg_period} ns")

    # VERDICT
    # At reg_clk 25 ns the grade is named by vec_clk alone, as before reg_clk could be given.
    faults = []
    cases = []
    for key, text in periods.items():
        grade = f"vec_clk {text} ns" + ("" if reg_period == 25.0 else f", reg_clk {args.reg_period} ns")
        found, count, _ = judge(grade, reg_period, runs[key])
        if found:
            faults.append(f"{grade}: " + "; ".join(found))
        cases.append(f"{count} cases at {grade}")
    if faults:
        fail("; ".join(faults))
    print(f"PASS {NAME}: {', '.join(cases)}")


if __name__ == "__main__":
    main()
