#!/usr/bin/env python3
# ==============================================================
# scan_chains.py   Scan chain tracing and shift bench verdict
# ==============================================================

import argparse
import json
import re
import sys
from collections import defaultdict

import netlist

PATTERN_LENGTH = 120
SHIFT_PERIOD_NS = 10


class ChainError(Exception):
    pass


# --------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------

class Level:
    def __init__(self, modules, name):
        if name not in modules:
            raise ChainError(f"module {name} is not in the netlists")
        self.modules = modules
        self.module = modules[name]
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        self.pin_bits = []
        for index, (cell, instance, pins) in enumerate(self.module.instances):
            bits = {}
            child = modules.get(cell)
            for pin, nets in pins.items():
                names = child.bits(pin) if child else ([pin] if len(nets) == 1 else
                                                       [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))])
                if len(names) != len(nets):
                    raise ChainError(f"{instance}.{pin} joins {len(nets)} bits to a port of {len(names)}")
                for port_bit, net in zip(names, nets):
                    bits[port_bit] = net
                    self.loads[net].append((index, port_bit))
            self.pin_bits.append(bits)
        for left, right in self.module.assigns:
            self.aliases[right].append(left)
        self.outputs = {bit for port, kind in self.module.ports.items() if kind == "output"
                        for bit in self.module.bits(port)}

    def successors(self, net):
        """Chain ends reached from a net through buffers and inverters: (kind, item, inversions)."""
        found = []
        front = [(net, 0)]
        seen = set()
        while front:
            net, inversions = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for alias in self.aliases.get(net, []):
                front.append((alias, inversions))
            if net in self.outputs and re.match(r"scan_out\b", net):
                found.append(("port", net, inversions))
            for index, pin in self.loads.get(net, []):
                cell, instance, _ = self.module.instances[index]
                if cell in self.modules:
                    if re.match(r"scan_in\b", pin):
                        found.append(("part", (index, pin), inversions))
                elif pin == "SI":
                    found.append(("flop", index, inversions))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", cell):
                    output = self.pin_bits[index].get("Y")
                    if output:
                        front.append((output, inversions + cell.startswith("INV")))
        return found

    def chain(self, start, cache):
        key = (self.module.name, start)
        if key in cache:
            return cache[key]
        net = start
        length = 0
        inversions = 0
        visited = set()
        while True:
            ends = self.successors(net)
            if len(ends) != 1:
                what = "ends nowhere" if not ends else f"branches {len(ends)} ways"
                raise ChainError(f"{self.module.name}: chain from {start} {what} at net {net} after {length} flops")
            kind, item, parity = ends[0]
            inversions += parity
            if kind == "port":
                result = {"in": start, "out": item, "length": length, "inversions": inversions}
                cache[key] = result
                return result
            if kind == "flop":
                if item in visited:
                    raise ChainError(f"{self.module.name}: chain from {start} loops at {self.module.instances[item][1]}")
                visited.add(item)
                cell = self.module.instances[item][0]
                bits = self.pin_bits[item]
                if "QN" in bits:
                    inversions += 1
                    net = bits["QN"]
                elif "Q" in bits:
                    net = bits["Q"]
                else:
                    raise ChainError(f"{self.module.name}: scan flop {self.module.instances[item][1]} ({cell}) has no output")
                length += 1
                continue
            index, pin = item
            cell, instance, _ = self.module.instances[index]
            inner = Level(self.modules, cell).chain(pin, cache)
            length += inner["length"]
            inversions += inner["inversions"]
            net = self.pin_bits[index].get(inner["out"])
            if net is None:
                raise ChainError(f"{self.module.name}: {instance}.{inner['out']} is not connected")


def trace(top, paths):
    modules = netlist.read(paths)
    level = Level(modules, top)
    starts = sorted((bit for port, kind in level.module.ports.items() if kind == "input" and port == "scan_in"
                     for bit in level.module.bits(port)), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    if not starts:
        raise ChainError(f"{top} has no scan_in port")
    cache = {}
    return [level.chain(start, cache) for start in starts]


# --------------------------------------------------------------
# Shift bench
# --------------------------------------------------------------

def input_value(name):
    if name in ("scan_en", "test_mode") or re.search(r"rst", name):
        return "'1"
    return "'0"


def bench(top, ports, chains):
    cycles = max(chain["length"] for chain in chains) + PATTERN_LENGTH
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", "", "  logic clock = 1'b0;", ""]
    for direction, name, width in ports:
        size = f"[{width - 1}:0] " if width > 1 else ""
        kind = "wire " if direction == "output" or name.endswith("clk") else "logic"
        lines.append(f"  {kind} {size}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += ["  );", "", f"  always #{SHIFT_PERIOD_NS // 2} clock = ~clock;"]
    for direction, name, _ in ports:
        if direction == "input" and name.endswith("clk"):
            lines.append(f"  assign {name} = clock;")
    lines += [
        "",
        "  // Walking one, walking zero, then alternating bits",
        "  function automatic logic pattern(input int chain, input int cycle);",
        "    if (cycle < 40) return cycle == 4 + chain;",
        "    if (cycle < 80) return cycle != 44 + chain;",
        "    return cycle[0];",
        "  endfunction",
        "",
        f"  int compared   [{len(chains)}];",
        f"  int mismatches [{len(chains)}];",
        f"  int unknown    [{len(chains)}];",
        f"  int first      [{len(chains)}];",
        "",
        "  initial begin",
    ]
    for direction, name, _ in ports:
        if direction == "input" and not name.endswith("clk"):
            lines.append(f"    {name} = {input_value(name)};")
    lines += [f"    foreach (first[chain]) first[chain] = -1;", "", f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge clock);"]
    for number, chain in enumerate(chains):
        lines += [
            f"      if (cycle >= {chain['length']}) begin",
            f"        compared[{number}]++;",
            f"        if ($isunknown({chain['out']})) unknown[{number}]++;",
            f"        if ({chain['out']} !== (pattern({number}, cycle - {chain['length']}) ^ 1'b{chain['inversions'] % 2})) begin",
            f"          mismatches[{number}]++;",
            f"          if (first[{number}] < 0) first[{number}] = cycle;",
            "        end",
            "      end",
        ]
    for number, chain in enumerate(chains):
        lines.append(f"      {chain['in']} = pattern({number}, cycle);")
    lines += ["    end", ""]
    for number, chain in enumerate(chains):
        lines.append(f'    $display("CHAIN {number} {chain["in"]} {chain["out"]} length {chain["length"]} '
                     f'compared %0d mismatches %0d unknown %0d first %0d", '
                     f"compared[{number}], mismatches[{number}], unknown[{number}], first[{number}]);")
    lines += ['    $display("SCAN DONE");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

RESULT = re.compile(r"^CHAIN (\d+) (\S+) (\S+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)$")


def judge(chains, log_path, expected):
    try:
        with open(log_path) as log:
            text = log.read()
    except OSError as error:
        print(f"scan-sim: no simulation log ({error})")
        return 1
    results = {}
    for line in text.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = match.groups()
    failed = 0
    print(f"{'chain':<6} {'input':<12} {'output':<12} {'flops':>6} {'inversions':>10} {'compared':>9} {'wrong':>6}  result")
    for number, chain in enumerate(chains):
        row = results.get(number)
        if row is None:
            print(f"{number:<6} {chain['in']:<12} {chain['out']:<12} {chain['length']:>6} {chain['inversions']:>10} "
                  f"{'-':>9} {'-':>6}  FAIL no result in the log")
            failed += 1
            continue
        compared, wrong, unknown, first = (int(value) for value in row[4:])
        verdict = "PASS"
        if compared == 0:
            verdict = "FAIL nothing compared"
        elif wrong:
            verdict = f"FAIL pattern not returned ({unknown} unknown, first at cycle {first})"
        if verdict != "PASS":
            failed += 1
        print(f"{number:<6} {chain['in']:<12} {chain['out']:<12} {chain['length']:>6} {chain['inversions']:>10} "
              f"{compared:>9} {wrong:>6}  {verdict}")
    if "SCAN DONE" not in text:
        print("scan-sim: the simulation did not finish")
        failed += 1
    if expected is not None and len(chains) != expected:
        print(f"scan-sim: {len(chains)} chains found, {expected} planned")
        failed += 1
    return 1 if failed else 0


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["bench", "judge"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench")
    parser.add_argument("--log")
    parser.add_argument("--expect", type=int)
    options = parser.parse_args()

    if options.step == "bench":
        try:
            chains = trace(options.top, options.netlist)
            ports = netlist.top_ports(options.netlist[0], options.top)
        except (ChainError, netlist.NetlistError, OSError) as error:
            print(f"scan-sim: {error}")
            return 1
        with open(options.chains, "w") as out:
            json.dump(chains, out, indent=1)
        with open(options.bench, "w") as out:
            out.write(bench(options.top, ports, chains))
        for chain in chains:
            print(f"scan-sim: {options.top} {chain['in']} to {chain['out']}, {chain['length']} flops, "
                  f"{chain['inversions']} inversions")
        return 0

    try:
        with open(options.chains) as source:
            chains = json.load(source)
    except (OSError, ValueError) as error:
        print(f"scan-sim: no chain table ({error})")
        return 1
    return judge(chains, options.log, options.expect)


if __name__ == "__main__":
    sys.exit(main())
