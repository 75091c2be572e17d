#!/usr/bin/env python3
# ==============================================================
# share_wait.py   Core 1's longest wait in tracker_share_rate logs
# ==============================================================

import argparse
import glob
import os
import re
import sys

PHASES = ["mesh_model", "back_to_back"]
FIGURES = ["window_cycles", "fewest_outstanding", "core0_mesh_requests", "core1_mesh_requests",
           "core1_longest_mesh_gap_cycles"]


def read_log(path):
    text = open(path).read()
    if "tracker never filled" in text:
        sys.exit(f"share_wait: {path}: the tracker never filled")
    rate = re.search(r"^FIGURE core0_requests_in_8_cycles (\d+)", text, re.M)
    if not rate:
        sys.exit(f"share_wait: {path} has no core 0 rate, so the run did not start")
    figures = {"rate": int(rate.group(1))}
    for phase in PHASES:
        for name in FIGURES:
            found = re.search(rf"^FIGURE {phase}_{name} (\d+)", text, re.M)
            if not found:
                sys.exit(f"share_wait: {path} has no figure {phase}_{name}")
            figures[(phase, name)] = int(found.group(1))
    figures["bound_failed"] = "had no request on the mesh" in text
    return figures


def main():
    parser = argparse.ArgumentParser(description="longest wait of core 1 over tracker_share_rate runs")
    parser.add_argument("folder", help="folder of the run logs")
    parser.add_argument("--full", type=int, default=55, help="fewest reads outstanding for a full tracker")
    options = parser.parse_args()

    logs = sorted(glob.glob(os.path.join(options.folder, "*.log")))
    if not logs:
        sys.exit(f"share_wait: no logs in {options.folder}")

    worst = {phase: (0, None) for phase in PHASES}
    print(f"{'run':<24} {'window':>7} {'fewest':>6} {'core0':>6} {'core1':>6} {'gap':>6}  (mesh_model)")
    for path in logs:
        figures = read_log(path)
        name = os.path.basename(path)[:-4]
        for phase in PHASES:
            if figures[(phase, "fewest_outstanding")] < options.full:
                sys.exit(f"share_wait: {name} {phase}: only {figures[(phase, 'fewest_outstanding')]} "
                         f"reads outstanding, the tracker was not kept full")
            gap = figures[(phase, "core1_longest_mesh_gap_cycles")]
            if gap > worst[phase][0]:
                worst[phase] = (gap, name)
        print(f"{name:<24} {figures[('mesh_model', 'window_cycles')]:>7} "
              f"{figures[('mesh_model', 'fewest_outstanding')]:>6} "
              f"{figures[('mesh_model', 'core0_mesh_requests')]:>6} "
              f"{figures[('mesh_model', 'core1_mesh_requests')]:>6} "
              f"{figures[('mesh_model', 'core1_longest_mesh_gap_cycles')]:>6}")
    for phase in PHASES:
        gap, name = worst[phase]
        print(f"share_wait: {phase}: core 1 waited at most {gap} cycles for the mesh over {len(logs)} runs ({name})")


if __name__ == "__main__":
    main()
