import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
READER = Path(__file__).with_name("handoff_read.tcl")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of a sign-off slack run")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", default="batiste_fmt")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-libs", required=True, help="cell and SRAM Liberty of the corner")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


# SESSIONS
def run_session(args, name, read, corner, mode, libraries):
    folder = args.out / name
    folder.mkdir(parents=True, exist_ok=True)
    results = folder / "results.txt"
    results.unlink(missing_ok=True)
    env = dict(os.environ, HANDOFF=str(args.handoff), DESIGN=args.design, CORNER=corner, MODE=mode, READ=read,
               LIBRARIES=libraries, RESULTS=str(results), THREADS="1")
    command = ["openroad", "-threads", "1", "-no_splash", "-exit", str(READER)]
    try:
        run = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
        log, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired as expired:
        log, code = (expired.stdout or b"").decode() + f"\ntimed out after {args.timeout} s\n", 124
    (folder / "session.log").write_text(log)
    problems = [line for line in log.splitlines() if re.match(r"\[(WARNING|ERROR)|Error:|timed out", line)]
    if code != 0 and not problems:
        problems.append(f"openroad ended with code {code}")
    lines = results.read_text().splitlines() if results.exists() else []
    return {"name": name, "problems": problems, "lines": lines}


def sessions(args):
    jobs = []
    for corner in CORNERS:
        libraries = getattr(args, f"{corner}_libs")
        jobs.append((f"blackbox_{corner}", "blackbox", corner, "func", libraries))
        for mode in MODES:
            jobs.append((f"netlist_{mode}_{corner}", "netlist", corner, mode, libraries))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        done = pool.map(lambda job: run_session(args, *job), jobs)
        return {session["name"]: session for session in done}


# RESULTS
def black_box(session):
    figures = {"library": None, "ports": {}, "insertion": {}}
    for line in session["lines"]:
        words = line.split()
        if words[0] == "library":
            figures["library"] = words[1]
        elif words[0] in ("input", "output"):
            figures["ports"][tuple(words[:4])] = float(words[4])
        elif words[0] == "insertion":
            figures["insertion"][words[1]] = (float(words[3]), float(words[5]))
    return figures


def netlist(session):
    figures = {}
    for line in session["lines"]:
        words = line.split()
        if words[0] == "unannotated":
            figures["unannotated"] = int(words[1])
        elif words[0] == "slack":
            figures[words[1]] = (float(words[2]), words[3])
    return figures


def signoff_slack(report, kind, mode, corner):
    prefix = f"{kind}_slack_{mode}_{corner}_"
    found = [value for key, value in report["figures"].items() if key.startswith(prefix) and key.endswith("_ns")]
    return found[0] if len(found) == 1 else None


def manifest_failures(handoff):
    manifest = handoff / "manifest.txt"
    if not manifest.exists():
        return ["no manifest.txt"]
    failures = []
    for line in manifest.read_text().splitlines():
        name, size, digest = line.split()
        view = handoff / name
        if not view.exists():
            failures.append(f"{name} is missing")
        elif view.stat().st_size != int(size) or hashlib.sha256(view.read_bytes()).hexdigest() != digest:
            failures.append(f"{name} differs from the manifest")
    return failures


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    report = json.loads(args.signoff.read_text()) if args.signoff.exists() else None
    failures = [] if report else [f"no sign-off report {args.signoff}"]
    results = sessions(args)
    text = [f"Hand-off read-back of {args.handoff} in OpenROAD, against {args.signoff} within "
            f"{args.tolerance * 1000:.0f} ps", ""]

    # LOADING
    for name, session in results.items():
        for problem in session["problems"]:
            failures.append(f"{name} does not load: {problem}")

    # BLACK BOX
    boxes = {corner: black_box(results[f"blackbox_{corner}"]) for corner in CORNERS}
    for corner, box in boxes.items():
        if box["library"] is None or not box["ports"] or len(box["insertion"]) < 2:
            failures.append(f"blackbox_{corner} has no library, port or insertion section")
        elif box["library"] != f"{args.design}_{corner}":
            failures.append(f"{args.design}_{corner}.lib holds library {box['library']}, of another corner")
    # Each faster corner's figures must lie below the slower corner's, and the fast corner's latest below the
    # slow corner's earliest.
    if all(box["ports"] and box["insertion"] for box in boxes.values()):
        for slower, faster in zip(CORNERS, CORNERS[1:]):
            for key, value in boxes[faster]["ports"].items():
                bound = boxes[slower]["ports"].get(key)
                if key[0] == "output" and (bound is None or value >= bound):
                    failures.append(f"the {faster} model's {key[1]} {key[3]} delay {value:.3f} is not below the "
                                    f"{slower} one's {bound}")
            for clock, times in boxes[faster]["insertion"].items():
                bounds = boxes[slower]["insertion"].get(clock)
                if bounds is None or any(value >= bound for value, bound in zip(times, bounds)):
                    failures.append(f"the {faster} model's {clock} insertion {times} is not below the {slower} one's {bounds}")
        for key, fast in boxes["fast"]["ports"].items():
            slow = boxes["slow"]["ports"].get((*key[:3], "min"))
            if key[0] == "output" and key[3] == "max" and (slow is None or fast >= slow):
                failures.append(f"the fast model's {key[1]} delay {fast:.3f} is not below the slow one's {slow}")
        for clock, (early, late) in boxes["fast"]["insertion"].items():
            slow = boxes["slow"]["insertion"].get(clock)
            if slow is None or late >= slow[0]:
                failures.append(f"the fast model's {clock} insertion {late:.3f} is not below the slow one's {slow}")

    text += ["Black box: LEF and Liberty in a wrapper with the functional SDC of the corner (ns)", ""]
    row = "{:<14} {:<8}" + " {:>10}" * (2 * len(CORNERS))
    text.append(row.format("input", "clock", *[f"{kind} {corner}" for corner in CORNERS for kind in ("setup", "hold")]))
    inputs = sorted({(key[1], key[2]) for box in boxes.values() for key in box["ports"] if key[0] == "input"})
    for port, clock in inputs:
        values = [boxes[corner]["ports"].get(("input", port, clock, kind)) for corner in CORNERS for kind in ("setup", "hold")]
        text.append(row.format(port, clock, *[f"{value:.3f}" if value is not None else "-" for value in values]))
    text += ["", row.format("output", "clock", *[f"{kind} {corner}" for corner in CORNERS for kind in ("max", "min")])]
    outputs = sorted({(key[1], key[2]) for box in boxes.values() for key in box["ports"] if key[0] == "output"})
    for port, clock in outputs:
        values = [boxes[corner]["ports"].get(("output", port, clock, kind)) for corner in CORNERS for kind in ("max", "min")]
        text.append(row.format(port, clock, *[f"{value:.3f}" if value is not None else "-" for value in values]))
    text += ["", row.format("insertion", "", *[f"{kind} {corner}" for corner in CORNERS for kind in ("min", "max")])]
    for clock in sorted(boxes["slow"]["insertion"]):
        values = [value for corner in CORNERS for value in boxes[corner]["insertion"].get(clock, (None, None))]
        text.append(row.format(clock, "", *[f"{value:.3f}" if value is not None else "-" for value in values]))

    # NETLIST AND PARASITICS
    text += ["", "Netlist, SPEF and SDC of each mode and corner, with the cell Liberty of the corner (ns)", ""]
    row = "{:<6} {:<5} {:<6} {:>9} {:>9} {:>8}  {}"
    text.append(row.format("mode", "corner", "check", "hand-off", "sign-off", "apart", "end point"))
    for mode in MODES:
        for corner in CORNERS:
            name = f"netlist_{mode}_{corner}"
            figures = netlist(results[name])
            if figures.get("unannotated", 1) != 0:
                failures.append(f"{name} leaves {figures.get('unannotated', 'its')} loaded drivers without parasitics")
            for kind in ("setup", "hold"):
                reference = signoff_slack(report, kind, mode, corner) if report else None
                if kind not in figures or reference is None:
                    failures.append(f"{name} has no {kind} slack to compare")
                    continue
                slack, end = figures[kind]
                apart = slack - reference
                if abs(apart) > args.tolerance:
                    failures.append(f"{name} {kind} slack {slack:.4f} is {apart * 1000:+.1f} ps from the sign-off's")
                text.append(row.format(mode, corner, kind, f"{slack:.4f}", f"{reference:.4f}", f"{apart * 1000:+.1f}", end))

    # MANIFEST
    failures += manifest_failures(args.handoff)
    text += ["", "Manifest: " + ("every view as listed" if not manifest_failures(args.handoff) else "views differ"), ""]

    (args.out / "report.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    for failure in failures:
        print(f"  {failure}")
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"FAIL handoff_check: {failures[0]}{more}")
        raise SystemExit(1)
    print("PASS handoff_check")


if __name__ == "__main__":
    main()
