#!/usr/bin/env python3
# ==============================================================
# reset_check.py   Asynchronous resets and reset synchronizer stages
# ==============================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Yosys kinds after proc that change state without a clock edge
ASYNC_KINDS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_GATES = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSR_[NP]{3}|DFFSRE_[NP]{4}"
                         r"|ALDFF_[NP]{2}|ALDFFE_[NP]{3}|DLATCH_[NP][NP][01]|DLATCHSR_[NP]{3}|SR_[NP]{2})_$")

# Every storage kind, clocked or not
STORAGE = re.compile(r"^\$(_?(a|al|s)?dff|_?dffe|_?sdffc?e|_?adffe|_?aldffe|_?dffsre?|_?dlatch|_?adlatch"
                     r"|_?dlatchsr|_?sr|ff)(_|$)", re.I)

# Kit cells with an asynchronous set or reset
ASYNC_CELLS = re.compile(r"^(ASYNC_DFFH|DFFASRHQN)\w*_ASAP7_75t_\w+$")


def run_yosys(yosys, top, libs, files, work):
    script = os.path.join(work, "reset_check.ys")
    netlist = os.path.join(work, "reset_check.json")
    log = os.path.join(work, "reset_check.yosys.log")
    with open(script, "w") as out:
        if libs:
            out.write("read_verilog -lib " + " ".join(libs) + "\n")
        out.write("read_verilog " + " ".join(files) + "\n")
        out.write(f"hierarchy -check -top {top}\n")
        out.write("proc\n")
        out.write(f"write_json {netlist}\n")
    with open(log, "w") as handle:
        status = subprocess.run([yosys, "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(netlist):
        tail = open(log).read().splitlines()[-15:]
        sys.exit("reset-check: yosys failed (exit %d), see %s\n%s" % (status, log, "\n".join(tail)))
    return json.load(open(netlist))


def base_name(module):
    # Parameterized copies are named $paramod\NAME\PARAM=VALUE
    if module.startswith("$paramod"):
        return module.split("\\")[1]
    return module.lstrip("\\")


def source(cell):
    return cell.get("attributes", {}).get("src", "?")


def register_name(module, cell):
    # The register is named after the net on its Q, where one is visible
    wanted = cell["connections"].get("Q", [])
    for net, info in sorted(module["netnames"].items()):
        if info.get("hide_name"):
            continue
        if wanted and all(bit in info["bits"] for bit in wanted):
            return net
    return "?"


def check_synchronizer(name, module):
    problems = []
    inputs = {port: info["bits"] for port, info in module["ports"].items() if info["direction"] == "input"}
    stages = {cell_name: cell for cell_name, cell in module["cells"].items() if STORAGE.match(cell["type"])}
    if not stages:
        return ["%s: no register, so it is no synchronizer" % name]
    clocks = set()
    for cell_name, cell in sorted(stages.items()):
        where = "%s %s (%s, %s)" % (name, register_name(module, cell), cell["type"], source(cell))
        if cell["type"] not in ("$dff", "$_DFF_P_"):
            problems.append("%s: a stage must be a plain clocked flop, cleared only by sampling its input" % where)
            continue
        clock = cell["connections"]["CLK"]
        port = [port for port, bits in inputs.items() if bits == clock]
        if not port:
            problems.append("%s: clock is not an input port of the module" % where)
        else:
            clocks.add(port[0])
    if len(clocks) > 1:
        problems.append("%s: stages on more than one clock (%s)" % (name, ", ".join(sorted(clocks))))
    if problems:
        return problems

    # One stage samples an input other than the clock, every other stage samples a stage
    outputs = {tuple(cell["connections"]["Q"]): cell_name for cell_name, cell in stages.items()}
    first = []
    for cell_name, cell in sorted(stages.items()):
        data = cell["connections"]["D"]
        if tuple(data) in outputs:
            continue
        port = [port for port, bits in inputs.items() if bits == data and port not in clocks]
        if port:
            first.append(cell_name)
        else:
            problems.append("%s %s (%s): takes neither the reset input nor a stage"
                            % (name, register_name(module, cell), source(cell)))
    if not problems and len(first) != 1:
        problems.append("%s: %d stages sample an input, one expected" % (name, len(first)))
    return problems


def check_netlist(path):
    offences = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    kinds = 0
    for number, line in enumerate(open(path), 1):
        found = instance.match(line)
        if not found:
            continue
        kinds += 1
        if ASYNC_CELLS.match(found.group(1)):
            offences.append("%s:%d %s %s" % (path, number, found.group(1), found.group(2)))
    if kinds == 0:
        sys.exit("reset-check: %s holds no cell instance" % path)
    return offences, kinds


def main():
    parser = argparse.ArgumentParser(description="fail on asynchronous resets or sets and on reset synchronizer "
                                                 "stages that anything but the clock can clear")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sync", action="append", default=[], help="reset synchronizer module (repeatable)")
    parser.add_argument("--lib", action="append", default=[], help="cell model read as a black box")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist scanned for kit cells "
                                                                        "with an asynchronous set or reset")
    parser.add_argument("--work", help="folder for the Yosys script, log and JSON")
    parser.add_argument("--label", default="")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    if not args.files and not args.netlist:
        sys.exit("reset-check: no RTL file and no netlist given")
    for path in args.files + args.lib + args.netlist:
        if not os.path.isfile(path):
            sys.exit("reset-check: %s does not exist" % path)
    label = args.label or args.top
    failed = False

    if args.files:
        work = args.work or tempfile.mkdtemp(prefix="reset_check_")
        os.makedirs(work, exist_ok=True)
        design = run_yosys(args.yosys, args.top, args.lib, args.files, work)
        modules = {name: module for name, module in design["modules"].items()
                   if not module.get("attributes", {}).get("blackbox")}
        registers = 0
        offences = []
        for name, module in sorted(modules.items()):
            for cell_name, cell in sorted(module["cells"].items()):
                kind = cell["type"]
                if STORAGE.match(kind):
                    registers += 1
                if kind in ASYNC_KINDS or ASYNC_GATES.match(kind):
                    offences.append("ASYNC  %s %s (%s, %s)" % (base_name(name), register_name(module, cell), kind,
                                                                source(cell)))
        if registers == 0:
            sys.exit("reset-check: %s: no register found under %s" % (label, args.top))

        problems = []
        for wanted in args.sync:
            copies = [name for name in modules if base_name(name) == wanted]
            users = ["%s.%s" % (base_name(parent), cell_name) for parent, module in sorted(modules.items())
                     for cell_name, cell in sorted(module["cells"].items()) if base_name(cell["type"]) == wanted]
            if not copies:
                problems.append("SYNC   %s: no such module under %s" % (wanted, args.top))
                continue
            print("reset-check: %s instances: %s" % (wanted, ", ".join(users) or "none"))
            for name in copies:
                problems += ["SYNC   " + text for text in check_synchronizer(base_name(name), modules[name])]

        for line in offences + problems:
            print(line)
        print("reset-check: %s: %d register cells in %d modules, %d asynchronous, %d synchronizer faults"
              % (label, registers, len(modules), len(offences), len(problems)))
        failed = bool(offences or problems)

    for path in args.netlist:
        cells, kinds = check_netlist(path)
        for line in cells:
            print("ASYNC  " + line)
        print("reset-check: %s: %d instances, %d with an asynchronous set or reset" % (path, kinds, len(cells)))
        failed = failed or bool(cells)

    print("reset-check: %s %s" % (label, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
