#!/usr/bin/env python3
# ==============================================================
# handoff.py   Hand-off inputs, sign-off summaries and SDC check
# ==============================================================

import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

SIGNOFF_CORNERS = ("SS", "TT", "FF")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_file(first, second):
    return Path(first).resolve() == Path(second).resolve()


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

def check_files(files):
    return [f"missing {path}" for path in files if not Path(path).is_file() or Path(path).stat().st_size == 0]


# The views are current when their stamp still matches its inputs and
# every view was written after the stamp.
def check_views(stamp, views):
    stamp = Path(stamp)
    if not stamp.is_file():
        return [f"missing {stamp}, so the views' inputs are unknown"]
    problems = []
    for line in stamp.read_text().splitlines():
        if not line.strip():
            continue
        digest, path = line.split(maxsplit=1)
        path = path.lstrip("*")
        if not Path(path).is_file():
            problems.append(f"views input {path} is gone (stamp {stamp})")
        elif sha256(path) != digest:
            problems.append(f"views input {path} changed after the views were written (stamp {stamp})")
    for view in views:
        if Path(view).is_file() and Path(view).stat().st_mtime < stamp.stat().st_mtime:
            problems.append(f"{view} is older than its stamp {stamp}, so its last run did not finish")
    return problems


def load_report(signoff):
    path = Path(signoff) / "report.json"
    if not path.is_file():
        return None, [f"missing {path}"]
    try:
        return json.loads(path.read_text()), []
    except json.JSONDecodeError as error:
        return None, [f"{path} does not parse: {error}"]


# The run must have passed, and read exactly the files that are
# delivered, with every input that it read unchanged since.
def check_signoff(signoff, report, signed):
    problems = []
    if report.get("verdict") != "PASS":
        failed = [name for name, check in report.get("checks", {}).items()
                  if check.get("status") not in ("pass", "n/a")]
        problems.append(f"sign-off run {signoff} says {report.get('verdict')}, failed: {', '.join(failed) or 'none listed'}")
    if report.get("not_run"):
        problems.append(f"sign-off run {signoff} left checks out: {', '.join(report['not_run'])}")
    inputs = report.get("inputs")
    if not inputs:
        return problems + [f"sign-off run {signoff} lists no inputs"]
    for path in signed:
        if not any(same_file(path, listed) for listed in inputs):
            problems.append(f"sign-off run {signoff} did not read {path}")
    for path, digest in sorted(inputs.items()):
        if not Path(path).is_file():
            problems.append(f"{path}, read by sign-off run {signoff}, is gone")
        elif sha256(path) != digest:
            problems.append(f"{path} changed after sign-off run {signoff}")
    return problems


# --------------------------------------------------------------
# Sign-off summaries
# --------------------------------------------------------------

# The report lists the worst paths of each path group in turn, so the
# worst of the level is the least slack over all of them.
def worst_path(report_file):
    paths = []
    for block in re.split(r"^(?=Startpoint: )", Path(report_file).read_text(), flags=re.M)[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            raise ValueError(f"{report_file} holds a path without start, end or slack")
        paths.append((float(slack.group(1)), start.group(1), end.group(1)))
    if not paths:
        raise ValueError(f"{report_file} holds no path")
    return min(paths)


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise ValueError(f"report.json has no figure {name}")
    return value


def timing_summary(signoff, report, label, modes):
    lines = [f"Sign-off timing of {label}, from {signoff}/report.json and its timing reports.",
             f"Verdict {report.get('verdict')}. Slack in ns, the worst path of each report.", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'setup':>9} {'hold':>9}   worst setup path / worst hold path")
    problems = []
    for mode in modes:
        for corner in SIGNOFF_CORNERS:
            row = []
            paths = []
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                report_file = Path(signoff) / "timing" / mode / corner / f"{check}.rpt"
                try:
                    value = figure(report, name)
                    if not report_file.is_file():
                        raise ValueError(f"missing {report_file}")
                    slack, start, end = worst_path(report_file)
                except ValueError as error:
                    problems.append(str(error))
                    row.append("missing")
                    paths.append("")
                    continue
                # The report prints four decimals.
                if abs(slack - value) > 6e-5:
                    problems.append(f"{report_file} gives {slack:.4f} ns, report.json {name} {value:.6f} ns")
                row.append(f"{value:.4f}")
                paths.append(f"{start} to {end}")
            lines.append(f"{mode:<6} {corner:<6} {row[0]:>9} {row[1]:>9}   {paths[0]}")
            lines.append(f"{'':<6} {'':<6} {'':>9} {'':>9}   {paths[1]}")
    lines += ["", f"{'clock':<6} {'mode':<6} {'corner':<6} {'mean arrival (ns)':>18}"]
    arrivals = {}
    for name, value in report.get("figures", {}).items():
        match = re.fullmatch(r"clock_arrival_(\w+)_(\w+)_(SS|TT|FF)_ns", name)
        if match and match.group(2) in modes:
            arrivals[(match.group(1), modes.index(match.group(2)), SIGNOFF_CORNERS.index(match.group(3)))] = value
    if not arrivals:
        problems.append("report.json has no clock_arrival figures")
    for (clock, mode, corner), value in sorted(arrivals.items()):
        lines.append(f"{clock:<6} {modes[mode]:<6} {SIGNOFF_CORNERS[corner]:<6} {value:>18.4f}")
    lines.append("")
    for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns"):
        try:
            lines.append(f"{name:<18} {figure(report, name):.4f}")
        except ValueError as error:
            problems.append(str(error))
    return lines, problems


def ir_summary(signoff, report, label):
    lines = [f"Sign-off static IR drop of {label}, from {signoff}/report.json and {signoff}/ir.", ""]
    lines.append(f"{'net':<5} {'status':<6} {'drop (%)':>9} {'limit (%)':>10} {'drop (mV)':>10}   worst at")
    problems = []
    check = report.get("checks", {}).get("ir")
    items = [item for item in (check or {}).get("items", []) if item.get("name", "").startswith("drop/")]
    if not items:
        return lines, ["report.json has no IR drop items"]
    for item in items:
        net = item["name"].split("/", 1)[1]
        match = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV at (.+)", item.get("text", ""))
        if not match:
            problems.append(f"IR item {item['name']} does not parse: {item.get('text')}")
            continue
        percent, limit, millivolts, place = match.groups()
        log = Path(signoff) / "ir" / f"{net}.log"
        logged = re.search(r"Worstcase IR drop:\s*(\S+) V", log.read_text()) if log.is_file() else None
        if not logged:
            problems.append(f"missing {log} or its worst-case drop")
        elif abs(float(logged.group(1)) * 1e3 - float(millivolts)) > 0.01 * float(millivolts) + 0.01:
            problems.append(f"{log} gives {logged.group(1)} V, report.json {millivolts} mV")
        lines.append(f"{net:<5} {item.get('status', '?'):<6} {float(percent):>9.3f} {float(limit):>10.2f} "
                     f"{float(millivolts):>10.2f}   {place}")
    return lines, problems


def verify(args):
    problems = check_files(args.require)
    problems += check_views(args.views_stamp, args.views)
    report, found = load_report(args.signoff)
    problems += found
    if report is not None:
        problems += check_signoff(args.signoff, report, args.signed)
        timing, found = timing_summary(args.signoff, report, args.label, args.modes)
        problems += found
        ir, found = ir_summary(args.signoff, report, args.label)
        problems += found
    if problems:
        for problem in problems:
            print(f"handoff {args.label}: {problem}")
        print(f"handoff {args.label}: FAIL, {len(problems)} problems")
        return 1
    Path(args.timing_report).write_text("\n".join(timing) + "\n")
    Path(args.ir_report).write_text("\n".join(ir) + "\n")
    print(f"handoff {args.label}: inputs current, sign-off run {args.signoff} PASS")
    return 0


# --------------------------------------------------------------
# SDC check
# --------------------------------------------------------------

def read_slacks(path):
    rows = {}
    lines = Path(path).read_text().split("\n")
    if not lines or lines[0].split() != ["corner", "setup", "hold"]:
        raise ValueError(f"{path} is not a slack table")
    for line in lines[1:]:
        if line.strip():
            corner, setup, hold = line.split()
            rows[corner] = {"setup": setup, "hold": hold}
    if not rows:
        raise ValueError(f"{path} has no corner")
    return rows


# Numbers are rounded to 0.001 of the unit, so that a period written
# as 940.9999 by one tool and 941.0000 by the other compare equal.
def constraint_lines(path):
    lines = Counter()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        line = re.sub(r"\s-library\s+\S+", "", line)
        words = []
        for word in line.split():
            try:
                words.append(f"{round(float(word), 3):g}")
            except ValueError:
                words.append(word)
        lines[" ".join(words)] += 1
    return lines


def compare_slacks(reference, other, tolerance):
    rows = []
    worst = 0.0
    faults = []
    for corner, values in reference.items():
        for check in ("setup", "hold"):
            first = values[check]
            second = other.get(corner, {}).get(check, "missing")
            if first == "none" or second == "none" or second == "missing":
                rows.append((corner, check, first, second, None))
                if first != second:
                    faults.append(f"{corner} {check}: {first} against {second}")
                continue
            gap = float(second) - float(first)
            worst = max(worst, abs(gap))
            rows.append((corner, check, first, second, gap))
            if abs(gap) > tolerance:
                faults.append(f"{corner} {check}: {second} against {first} ({gap:+.3f} ps)")
    return rows, worst, faults


def compare(args):
    problems = []
    try:
        original = read_slacks(args.original)
        router = read_slacks(args.router)
        sta = read_slacks(args.sta)
    except (OSError, ValueError) as error:
        print(f"handoff-check {args.label}: FAIL {error}")
        return 1

    # Same constraints in both tools
    held = constraint_lines(args.original_sdc)
    read = constraint_lines(args.sta_sdc)
    if not held:
        problems.append(f"{args.original_sdc} holds no constraint")
    only_held = held - read
    only_read = read - held
    for line in list(only_held)[:5]:
        problems.append(f"only in the original session: {line[:160]}")
    for line in list(only_read)[:5]:
        problems.append(f"only in OpenSTA's reading: {line[:160]}")
    if only_held or only_read:
        problems.append(f"constraints differ: {sum(only_held.values())} lines only in the original session, "
                        f"{sum(only_read.values())} only in OpenSTA's reading")

    # Same slack in the router
    rows, worst, faults = compare_slacks(original, router, args.tolerance)
    problems += [f"router on the delivered SDC, {fault}" for fault in faults]
    sta_rows, sta_worst, sta_faults = compare_slacks(original, sta, args.tolerance)

    print(f"handoff-check {args.label}: {sum(held.values())} constraint lines, "
          f"{'the same' if not (only_held or only_read) else 'NOT the same'} in OpenSTA's reading")
    print(f"  {'corner':<8} {'check':<6} {'original':>10} {'router':>10} {'OpenSTA':>10}   (ps)")
    for (corner, check, first, second, _), (_, _, _, third, _) in zip(rows, sta_rows):
        print(f"  {corner:<8} {check:<6} {first:>10} {second:>10} {third:>10}")
    print(f"  router on the delivered SDC: largest gap {worst:.3f} ps (at most {args.tolerance:g})")
    print(f"  OpenSTA on the delivered SDC: largest gap {sta_worst:.3f} ps, "
          f"{'within' if not sta_faults else 'not within'} {args.tolerance:g} ps; not judged, the two timers differ")
    if problems:
        for problem in problems:
            print(f"handoff-check {args.label}: {problem}")
        print(f"handoff-check {args.label}: FAIL")
        return 1
    print(f"handoff-check {args.label}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="handoff.py")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("verify")
    check.add_argument("--label", required=True)
    check.add_argument("--require", nargs="*", default=[])
    check.add_argument("--views-stamp", required=True)
    check.add_argument("--views", nargs="*", default=[])
    check.add_argument("--signoff", required=True)
    check.add_argument("--signed", nargs="*", default=[])
    check.add_argument("--modes", nargs="+", default=["func", "shift"])
    check.add_argument("--timing-report", required=True)
    check.add_argument("--ir-report", required=True)

    judge = commands.add_parser("compare")
    judge.add_argument("--label", required=True)
    judge.add_argument("--original", required=True)
    judge.add_argument("--router", required=True)
    judge.add_argument("--sta", required=True)
    judge.add_argument("--original-sdc", required=True)
    judge.add_argument("--sta-sdc", required=True)
    judge.add_argument("--tolerance", type=float, default=1.0)

    args = parser.parse_args()
    return verify(args) if args.command == "verify" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
