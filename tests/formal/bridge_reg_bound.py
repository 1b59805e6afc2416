import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bridge_double_reset as counts

NAME = "bridge-reg-bound"

# The counts that tell a held request taken for a new one (served twice) or a new one taken for a held one
# (answered with no access of its own).
WRONG_REQUEST = ("late", "twice", "again", "empty", "stale")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


# A grade as VEC:ABOVE:BELOW, the periods in ns as the run folders name them.
def grade_of(text):
    parts = text.split(":")
    try:
        vec, above, below = (float(part) for part in parts)
    except ValueError:
        fail(f"a grade '{text}' that is not VEC:ABOVE:BELOW in ns")
    bound = 2 * vec
    if not above > bound > below:
        fail(f"reg_clk {above:g} and {below:g} ns do not lie on either side of {bound:g} ns for vec_clk {vec:g} ns")
    return parts, bound


def main():
    parser = argparse.ArgumentParser(description="The bridge's lower bound on the reg_clk period, grade by grade")
    parser.add_argument("--grade", action="append", required=True, help="VEC:ABOVE:BELOW, periods in ns")
    parser.add_argument("--host-delay", type=float, required=True)
    parser.add_argument("--host-wait", type=float, required=True)
    parser.add_argument("--runs", required=True, help="folder of vec_VEC_reg_REG run folders")
    args = parser.parse_args()
    counts.fail = fail

    # EACH GRADE ON EITHER SIDE OF ITS BOUND
    faults = []
    figures = []
    for text in args.grade:
        (vec_text, *reg_texts), bound = grade_of(text)
        vec = float(vec_text)
        for reg_text in reg_texts:
            reg = float(reg_text)
            folder = os.path.join(args.runs, f"vec_{vec_text}_reg_{reg_text}")
            logs = sorted(glob.glob(os.path.join(folder, "sim.*.log")))
            if not logs:
                fail(f"no simulation logs in {folder}")
            runs = counts.read_logs(logs, args.host_delay, args.host_wait)
            if set(runs) != {(vec, reg)}:
                fail(f"the logs of {folder} are not all at vec_clk {vec:g} ns and reg_clk {reg:g} ns")
            where = f"vec_clk {vec_text} ns, reg_clk {reg_text} ns"
            found, cases, kinds = counts.judge(where, reg, runs[(vec, reg)], release_cycles=None)
            wrong = sum(kinds[kind] for kind in WRONG_REQUEST)
            if reg > bound:
                if found:
                    faults.append(f"{where}, above the bound of {bound:g} ns: " + "; ".join(found))
                figures.append(f"{where} met in {cases} cases")
            else:
                if found:
                    print(f"{where}, below the bound of {bound:g} ns: " + "; ".join(found))
                if not wrong:
                    faults.append(f"{where}, below the bound of {bound:g} ns, takes no request for another in "
                                  f"{cases} cases")
                figures.append(f"{where} takes a request for another in {wrong} of {cases} cases")

    # VERDICT
    if faults:
        fail("; ".join(faults))
    print(f"PASS {NAME}: {', '.join(figures)}")


if __name__ == "__main__":
    main()
