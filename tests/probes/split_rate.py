#!/usr/bin/env python3
# ==============================================================
# split_rate.py   Table of the split-rate probe runs
# ==============================================================

import argparse
import glob
import os
import re
import sys

COLUMNS = ["core0_offered_beats_per_cycle", "core1_offered_beats_per_cycle", "core0_sent_beats_per_cycle",
           "core1_sent_beats_per_cycle", "pair_beats_per_cycle", "pair_bundles_per_cycle"]
HEADS = ["offer 0", "offer 1", "sent 0", "sent 1", "beats", "bundles"]


def read_log(path):
    text = open(path).read()
    setting = re.search(r"^NOTE pair 0 in split mode, core offers (\d+)% and (\d+)% of cycles, seed (\d+)", text, re.M)
    if not setting:
        sys.exit(f"split_rate: {path} has no settings line, so the run did not start")
    if not re.search(r"^PROBE PASS$", text, re.M):
        errors = re.findall(r"^ERROR .*$", text, re.M)
        sys.exit(f"split_rate: {path} did not pass: {errors[0] if errors else 'no verdict'}")
    figures = {}
    for name in COLUMNS:
        found = re.search(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
        if not found:
            sys.exit(f"split_rate: {path} has no figure {name}")
        figures[name] = float(found.group(1))
    return tuple(int(value) for value in setting.groups()), figures


def main():
    parser = argparse.ArgumentParser(description="table of the split-rate probe runs")
    parser.add_argument("folder", help="folder of the run logs")
    options = parser.parse_args()

    logs = sorted(glob.glob(os.path.join(options.folder, "*.log")))
    if not logs:
        sys.exit(f"split_rate: no logs in {options.folder}")

    rows = sorted(read_log(path) for path in logs)
    print(f"{'offers':<8} {'seed':>4} " + " ".join(f"{head:>8}" for head in HEADS))
    for (offer0, offer1, seed), figures in rows:
        print(f"{offer0:>3}:{offer1:<4} {seed:>4} " + " ".join(f"{figures[name]:>8.3f}" for name in COLUMNS))
    print(f"split_rate: {len(rows)} runs passed their checks")


if __name__ == "__main__":
    main()
