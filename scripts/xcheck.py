#!/usr/bin/env python3
# ==============================================================
# xcheck.py   Unknown control outputs after reset
# ==============================================================

import argparse
import json
import re
import sys

import netlist

RESET_NS = 40
SETTLE_NS = 32
CHECK_CYCLES = 64


# --------------------------------------------------------------
# Bench
# --------------------------------------------------------------

def bench(top, ports, clocks, resets, idle, controls):
    lines = ["`timescale 1ns/1ps", "", "module xcheck_tb;", ""]
    for direction, name, width in ports:
        size = f"[{width - 1}:0] " if width > 1 else ""
        kind = "wire " if direction == "output" else "logic"
        lines.append(f"  {kind} {size}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += ["  );", ""]
    for name, period in clocks.items():
        lines.append(f"  initial {name} = 1'b0;")
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    first = next(iter(clocks))
    lines += ["", f"  int unknown [{len(controls)}];", "", "  initial begin"]
    for direction, name, _ in ports:
        if direction != "input" or name in clocks:
            continue
        value = "'0" if name in resets else ("'1" if name in idle else "'0")
        lines.append(f"    {name} = {value};")
    lines += ["", f"    #{RESET_NS};"]
    lines += [f"    {name} = '1;" for name in resets]
    lines += [f"    #{SETTLE_NS};", "", f"    repeat ({CHECK_CYCLES}) begin", f"      @(negedge {first});"]
    for number, name in enumerate(controls):
        lines.append(f"      if ($isunknown({name})) unknown[{number}]++;")
    lines += ["    end", ""]
    for number, name in enumerate(controls):
        lines.append(f'    $display("XPORT {name} unknown %0d of {CHECK_CYCLES}", unknown[{number}]);')
    lines += ['    $display("XCHECK DONE");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

def judge(controls, log_path, label):
    try:
        with open(log_path) as log:
            text = log.read()
    except OSError as error:
        print(f"xcheck {label}: no simulation log ({error})")
        return 1
    found = dict(re.findall(r"^XPORT (\S+) unknown (\d+) of \d+$", text, re.MULTILINE))
    failed = 0
    for name in controls:
        if name not in found:
            print(f"FAIL {label} {name}: no result in the log")
            failed += 1
        elif int(found[name]):
            print(f"FAIL {label} {name}: unknown in {found[name]} of {CHECK_CYCLES} cycles after reset")
            failed += 1
    if "XCHECK DONE" not in text:
        print(f"FAIL {label}: the simulation did not finish")
        failed += 1
    print(f"xcheck {label}: {len(controls)} control outputs, {failed} failed")
    return 1 if failed else 0


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["bench", "judge"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", help="file that holds the top module")
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset input")
    parser.add_argument("--idle-high", action="append", default=[], help="input held at 1")
    parser.add_argument("--control", help="regular expression for the control outputs")
    parser.add_argument("--ports", required=True)
    parser.add_argument("--bench")
    parser.add_argument("--log")
    parser.add_argument("--label", default="")
    options = parser.parse_args()

    if options.step == "judge":
        try:
            with open(options.ports) as source:
                controls = json.load(source)
        except (OSError, ValueError) as error:
            print(f"xcheck {options.label}: no port list ({error})")
            return 1
        return judge(controls, options.log, options.label)

    try:
        ports = netlist.top_ports(options.source, options.top)
    except (netlist.NetlistError, OSError) as error:
        print(f"xcheck {options.label}: {error}")
        return 1
    names = {name: direction for direction, name, _ in ports}
    clocks = {}
    for entry in options.clock:
        name, period = entry.split("=")
        clocks[name] = float(period)
    missing = [name for name in list(clocks) + options.reset + options.idle_high if names.get(name) != "input"]
    if missing:
        print(f"xcheck {options.label}: {options.top} has no input {' '.join(missing)}")
        return 1
    pattern = re.compile(options.control)
    controls = []
    for direction, name, width in ports:
        if direction == "output" and pattern.search(name):
            controls += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    if not controls:
        print(f"xcheck {options.label}: no output of {options.top} matches {options.control}")
        return 1
    with open(options.ports, "w") as out:
        json.dump(controls, out, indent=1)
    with open(options.bench, "w") as out:
        out.write(bench(options.top, ports, clocks, options.reset, options.idle_high, controls))
    print(f"xcheck {options.label}: {len(controls)} control outputs of {options.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
