#!/usr/bin/env python3
# ==============================================================
# targets_report.py   Table and verdict of the layout targets
# ==============================================================

import re
import sys

SLVT_LIMIT_PCT = 32.0
CHANNEL_LIMIT_UM = 12.0
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

LINE = re.compile(r"^target: (utilization \S+|cells (?:R|L|SL) \d+|channel \S+ \S+ (?:plain|spine) \S+"
                  r"|clock \S+ (?:slow|fast) \d+(?: \S+ \S+ \S+)?|parasitics .+|done)$")


def read(path):
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        return None, f"no log ({error})"
    errors = [line.strip() for line in text.splitlines() if re.match(r"\s*(\[ERROR|Error:)", line)]
    if errors:
        return None, errors[0]
    lines = [line for line in text.splitlines() if line.startswith("target:")]
    for line in lines:
        if not LINE.match(line):
            return None, f"unparsed line: {line}"
    if "target: done" not in lines:
        return None, "the session did not finish"
    return [line.split()[1:] for line in lines], None


def main(logs):
    rows = []
    failed = 0
    sources = set()

    def row(level, item, value, limit, verdict):
        nonlocal failed
        failed += verdict.startswith("FAIL")
        rows.append((level, item, value, limit, verdict))

    for path in logs:
        match = re.search(r"(\w+)\.(slow|fast)\.log$", path)
        if not match:
            row(path, "log", "-", "-", "FAIL not named LEVEL.CORNER.log")
            continue
        level, corner = match.groups()
        entries, reason = read(path)
        if entries is None:
            row(level, f"session {CORNER_NAMES[corner]}", "-", "-", f"FAIL {reason}")
            continue
        counts = {}
        clocks = 0
        for entry in entries:
            kind = entry[0]
            if kind == "parasitics":
                sources.add(" ".join(entry[1:]))
            elif kind == "utilization":
                row(level, "utilization", f"{float(entry[1]):.1f}%", "none", "report")
            elif kind == "cells":
                counts[entry[1]] = int(entry[2])
            elif kind == "channel":
                first, second, channel, width = entry[1], entry[2], entry[3], float(entry[4])
                if channel == "spine":
                    row(level, f"spine column {first}/{second}", f"{width:.2f} um", "none", "report")
                else:
                    verdict = "PASS" if width <= CHANNEL_LIMIT_UM else "FAIL channel too wide"
                    row(level, f"channel {first}/{second}", f"{width:.2f} um", f"{CHANNEL_LIMIT_UM:g} um", verdict)
            elif kind == "clock":
                clocks += 1
                name, count = entry[1], int(entry[3])
                item = f"clock {name} {CORNER_NAMES[corner]}"
                if count == 0:
                    row(level, item, "no registers", "-", "FAIL no register timed")
                    continue
                low, high, mean = (float(value) for value in entry[4:7])
                row(level, item, f"{count} registers, {low:.0f} to {high:.0f} ps, mean {mean:.0f}, skew {high - low:.0f}",
                    "none", "report")
        if corner == "slow":
            if set(counts) != {"R", "L", "SL"} or not sum(counts.values()):
                row(level, "SLVT share", "-", "-", "FAIL no cell counts")
            else:
                share = 100.0 * counts["SL"] / sum(counts.values())
                verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL too many SLVT cells"
                row(level, "SLVT share", f"{share:.1f}% of {sum(counts.values())}", f"{SLVT_LIMIT_PCT:g}%", verdict)
        if clocks == 0:
            row(level, f"clocks {CORNER_NAMES[corner]}", "-", "-", "FAIL no clock arrival")

    if len(sources) != 1:
        row("all", "parasitics", ", ".join(sorted(sources)) or "-", "-", "FAIL sessions disagree or none read")
    print(f"parasitics: {', '.join(sorted(sources))}")
    print(f"{'level':<15} {'item':<28} {'figure':<52} {'limit':<7} result")
    for level, item, value, limit, verdict in rows:
        print(f"{level:<15} {item:<28} {value:<52} {limit:<7} {verdict}")
    checked = [entry for entry in rows if entry[4] != "report"]
    print(f"targets: {len(checked) - failed} passed, {failed} failed")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
