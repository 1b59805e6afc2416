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

# Port groups of the model against flat timing. The model is optimistic where it asks less setup or hold, or
# gives an earlier latest or a later earliest arrival, so the sign turns flat less model into optimism.
GROUPS = {
    "setup": ("input", "setup", 1),
    "hold": ("input", "hold", 1),
    "output_max": ("output", "max", 1),
    "output_min": ("output", "min", -1),
    "insertion_max": ("insertion", "max", 1),
    "insertion_min": ("insertion", "min", -1),
}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of a sign-off slack run")
    parser.add_argument("--listed", type=Path, required=True, help="model optimism listed for the chip")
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
def figures(session):
    found = {"library": None, "unannotated": None, "slack": {}, "ports": {}}
    for line in session["lines"]:
        words = line.split()
        if words[0] == "library":
            found["library"] = words[1]
        elif words[0] == "unannotated":
            found["unannotated"] = int(words[1])
        elif words[0] == "slack":
            found["slack"][words[1]] = (float(words[2]), words[3])
        elif words[0] in ("input", "output"):
            found["ports"][tuple(words[:4])] = float(words[4])
        elif words[0] == "insertion":
            found["ports"][("insertion", words[1], words[1], "min")] = float(words[3])
            found["ports"][("insertion", words[1], words[1], "max")] = float(words[5])
    return found


def signoff_slack(report, kind, mode, corner):
    prefix = f"{kind}_slack_{mode}_{corner}_"
    found = [value for key, value in report["figures"].items() if key.startswith(prefix) and key.endswith("_ns")]
    return found[0] if len(found) == 1 else None


def read_listed(path):
    listed, failures = {}, []
    if not path.exists():
        return listed, [f"no list of model optimism {path}"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 4 or words[0] not in CORNERS or words[1] not in GROUPS or not re.fullmatch(r"\d+", words[2]):
            failures.append(f"{path} line {number} is not 'corner group ps reason': {line.strip()}")
            continue
        listed[(words[0], words[1])] = int(words[2])
    return listed, failures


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


def port_name(key):
    return key[1] if key[0] == "insertion" else f"{key[1]} ({key[2]})"


# MODEL AGAINST FLAT TIMING
def compare_models(args, boxes, flats, listed):
    failures = []
    summary = ["Models against flat timing of the netlist with the SPEF and functional SDC of the same corner, in ps.",
               f"A positive figure is optimistic in the model. Tolerance {args.tolerance * 1000:.0f} ps.", ""]
    row = "{:<5} {:<14} {:<22} {:>9} {:>9} {:>9}  {:<18} {:>6}  {}"
    summary.append(row.format("corner", "group", "worst port", "model", "flat", "optimism", "over the ports", "listed",
                              "verdict"))
    detail = ["", "Each port (ns, optimism in ps)", ""]
    for corner in CORNERS:
        model, flat = boxes[corner]["ports"], flats[corner]["ports"]
        for key in sorted(set(model) ^ set(flat)):
            side = "model" if key not in model else "flat timing"
            failures.append(f"the {corner} {side} has no figure for {' '.join(key)}")
        for group, (direction, kind, sign) in GROUPS.items():
            keys = sorted(key for key in set(model) & set(flat) if key[0] == direction and key[3] == kind)
            if not keys:
                failures.append(f"the {corner} model and flat timing have no {group} figures to compare")
                continue
            optimism = {key: sign * (flat[key] - model[key]) * 1000 for key in keys}
            for key in keys:
                detail.append(f"{corner:<5} {group:<14} {port_name(key):<22} {model[key]:>9.4f} {flat[key]:>9.4f} "
                              f"{optimism[key]:>+9.1f}")
            worst = max(keys, key=lambda key: optimism[key])
            low, high = min(optimism.values()), optimism[worst]
            limit = listed.get((corner, group))
            if high <= 0:
                verdict = "pessimistic"
            elif high <= args.tolerance * 1000:
                verdict = "optimistic within the tolerance"
            elif limit is not None and high <= limit:
                verdict = "optimistic, listed for the chip"
            else:
                verdict = "FAIL"
                bound = f"over the {limit} ps listed" if limit is not None else "beyond the tolerance and not listed"
                failures.append(f"the {corner} model is optimistic in {group} by {high:.0f} ps at {port_name(worst)}, "
                                f"{bound}")
            if limit is not None and high <= args.tolerance * 1000:
                failures.append(f"{corner} {group} is listed for the chip, but the model is optimistic there by "
                                f"{max(high, 0):.0f} ps at most")
            summary.append(row.format(corner, group, port_name(worst), f"{model[worst]:.4f}", f"{flat[worst]:.4f}",
                                      f"{high:+.1f}", f"{low:+.1f} to {high:+.1f}", limit if limit is not None else "-",
                                      verdict))
    return summary + detail, failures


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    report = json.loads(args.signoff.read_text()) if args.signoff.exists() else None
    failures = [] if report else [f"no sign-off report {args.signoff}"]
    listed, listing_failures = read_listed(args.listed)
    results = sessions(args)
    found = {name: figures(session) for name, session in results.items()}
    text = [f"Hand-off read-back of {args.handoff} in OpenROAD, against {args.signoff} within "
            f"{args.tolerance * 1000:.0f} ps", ""]

    # LOADING
    for name, session in results.items():
        for problem in session["problems"]:
            failures.append(f"{name} does not load: {problem}")
    failures += listing_failures

    # BLACK BOX
    boxes = {corner: found[f"blackbox_{corner}"] for corner in CORNERS}
    for corner, box in boxes.items():
        if box["library"] is None or not box["ports"]:
            failures.append(f"blackbox_{corner} has no library or port section")
        elif box["library"] != f"{args.design}_{corner}":
            failures.append(f"{args.design}_{corner}.lib holds library {box['library']}, of another corner")
    # Each faster corner's clock-to-output and insertion must lie below the slower corner's.
    for slower, faster in zip(CORNERS, CORNERS[1:]):
        for key, value in boxes[faster]["ports"].items():
            bound = boxes[slower]["ports"].get(key)
            if key[0] != "input" and (bound is None or value >= bound):
                failures.append(f"the {faster} model's {port_name(key)} {key[3]} {key[0]} {value:.3f} is not below "
                                f"the {slower} one's {bound}")

    text += ["Black box: LEF and Liberty in a wrapper with the functional SDC of the corner, from the clock edge and",
             "the input delays of the SDC, ahead of its driving cells (ns)", ""]
    row = "{:<22}" + " {:>10}" * (2 * len(CORNERS))
    for direction, kinds in (("input", ("setup", "hold")), ("output", ("max", "min")), ("insertion", ("min", "max"))):
        text.append(row.format(direction, *[f"{kind} {corner}" for corner in CORNERS for kind in kinds]))
        keys = sorted({key[:3] for box in boxes.values() for key in box["ports"] if key[0] == direction})
        for key in keys:
            values = [boxes[corner]["ports"].get((*key, kind)) for corner in CORNERS for kind in kinds]
            text.append(row.format(port_name(key), *[f"{value:.3f}" if value is not None else "-" for value in values]))
        text.append("")

    # MODEL AGAINST FLAT TIMING
    flats = {corner: found[f"netlist_func_{corner}"] for corner in CORNERS}
    comparison, comparison_failures = compare_models(args, boxes, flats, listed)
    failures += comparison_failures
    (args.out / "optimism.txt").write_text("\n".join(comparison) + "\n")
    text += comparison[:comparison.index("Each port (ns, optimism in ps)") - 1] + [""]

    # NETLIST AND PARASITICS
    text += ["Netlist, SPEF and SDC of each mode and corner, with the cell Liberty of the corner (ns)", ""]
    row = "{:<6} {:<5} {:<6} {:>9} {:>9} {:>8}  {}"
    text.append(row.format("mode", "corner", "check", "hand-off", "sign-off", "apart", "end point"))
    for mode in MODES:
        for corner in CORNERS:
            name = f"netlist_{mode}_{corner}"
            netlist = found[name]
            if netlist["unannotated"] != 0:
                failures.append(f"{name} leaves {netlist['unannotated'] or 'its'} loaded drivers without parasitics")
            for kind in ("setup", "hold"):
                reference = signoff_slack(report, kind, mode, corner) if report else None
                if kind not in netlist["slack"] or reference is None:
                    failures.append(f"{name} has no {kind} slack to compare")
                    continue
                slack, end = netlist["slack"][kind]
                apart = slack - reference
                if abs(apart) > args.tolerance:
                    failures.append(f"{name} {kind} slack {slack:.4f} is {apart * 1000:+.1f} ps from the sign-off's")
                text.append(row.format(mode, corner, kind, f"{slack:.4f}", f"{reference:.4f}", f"{apart * 1000:+.1f}", end))

    # MANIFEST
    manifest = manifest_failures(args.handoff)
    failures += manifest
    text += ["", "Manifest: " + ("every view as listed" if not manifest else "views differ"), ""]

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
