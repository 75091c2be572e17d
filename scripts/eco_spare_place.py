#!/usr/bin/env python3
# ==============================================================
# eco_spare_place.py   Timing-driven choice of spares for a patch
# ==============================================================

import argparse
import json
import math
import random
import sys

# --------------------------------------------------------------
# Delay model
# --------------------------------------------------------------

# A patch is small, so its timing is estimated here with a fixed delay
# a gate and a wire delay in proportion to the Manhattan distance from
# the driver to each load. The figures are those that the first routed
# attempts showed for the spare cells' x1 drivers at the slow corner.
GATE_PS = {"INVx1": 30.0, "XOR2x2": 60.0, "AO221x1": 65.0, "AO32x1": 60.0, "FAx1": 80.0}
GATE_DEFAULT_PS = 55.0
PATCH_WIRE_PS_UM = 3.0
BASE_WIRE_PS_UM = 1.2
TAP_PS = 8.0
TAP_PS_UM = 2.5


def gate_ps(kind):
    for prefix, value in GATE_PS.items():
        if kind.startswith(prefix):
            return value
    return GATE_DEFAULT_PS


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Patch:
    def __init__(self, data):
        self.cells = {cell["name"]: cell for cell in data["cells"]}
        self.nets = data["nets"]
        self.spares = {spare["name"]: spare for spare in data["spares"]}
        self.flop_out_ps = data["flop_out_ps"]
        self.flop_required_ps = data["flop_required_ps"]
        self.order = self.topological()
        self.sinks = {}
        for name, cell in self.cells.items():
            for pin in cell["inputs"]:
                self.sinks.setdefault(cell["pins"][pin], []).append(name)
        self.driven = [net for net in self.nets if net in self.driver]
        self.taps = {net: readers for net, readers in self.sinks.items()
                     if net not in self.driver and self.nets.get(net, {}).get("drivers")}

    # Gates in the order of their inputs; registers start and end paths
    def topological(self):
        driver = {}
        for name, cell in self.cells.items():
            for pin in cell["outputs"]:
                driver[cell["pins"][pin]] = name
        done = set()
        order = []

        def visit(name, trail):
            if name in done:
                return
            if name in trail:
                sys.exit(f"eco_spare_place: a loop through {name}")
            cell = self.cells[name]
            if cell["kind"] != "register":
                for pin in cell["inputs"]:
                    source = driver.get(cell["pins"][pin])
                    if source:
                        visit(source, trail | {name})
            done.add(name)
            order.append(name)

        for name in sorted(self.cells):
            visit(name, set())
        self.driver = driver
        return order

    def place_of(self, name, hosts):
        spare = self.spares[hosts[name]]
        return (spare["x"], spare["y"])

    # Worst and total lateness over every path end, and wire length
    def cost(self, hosts):
        arrival = {}
        late = []
        wire = 0.0

        def net_arrival(net, at):
            info = self.nets.get(net, {})
            source = self.driver.get(net)
            if source is not None:
                start = self.place_of(source, hosts)
                return arrival[net] + PATCH_WIRE_PS_UM * distance(start, at)
            best = 0.0
            for anchor in info.get("drivers", []):
                best = max(best, anchor["arrival"] + BASE_WIRE_PS_UM * distance((anchor["x"], anchor["y"]), at))
            return best

        for name in self.order:
            cell = self.cells[name]
            at = self.place_of(name, hosts)
            if cell["kind"] == "register":
                for pin in cell["outputs"]:
                    arrival[cell["pins"][pin]] = self.flop_out_ps
                continue
            start = max([net_arrival(cell["pins"][pin], at) for pin in cell["inputs"]] or [0.0])
            for pin in cell["outputs"]:
                arrival[cell["pins"][pin]] = start + gate_ps(cell["kind"])

        for name in self.order:
            cell = self.cells[name]
            if cell["kind"] == "register":
                at = self.place_of(name, hosts)
                for pin in cell["inputs"]:
                    late.append(net_arrival(cell["pins"][pin], at) - self.flop_required_ps)
        for net in self.driven:
            info = self.nets[net]
            start = self.place_of(self.driver[net], hosts)
            for load in info.get("loads", []):
                at = (load["x"], load["y"])
                late.append(arrival[net] + PATCH_WIRE_PS_UM * distance(start, at) - load["required"])

        # A base net that the patch reads carries a new wire, which slows
        # the base paths through it by its length, against their slack
        for net, readers in self.taps.items():
            for anchor in self.nets[net]["drivers"]:
                if "slack" not in anchor:
                    continue
                far = max(distance((anchor["x"], anchor["y"]), self.place_of(reader, hosts)) for reader in readers)
                late.append(TAP_PS + TAP_PS_UM * far - anchor["slack"])
            sinks = [self.place_of(other, hosts) for other in self.sinks.get(net, [])]
            sinks += [(load["x"], load["y"]) for load in info.get("loads", [])]
            xs = [start[0]] + [point[0] for point in sinks]
            ys = [start[1]] + [point[1] for point in sinks]
            wire += (max(xs) - min(xs)) + (max(ys) - min(ys))
        worst = max(late) if late else 0.0
        total = sum(value for value in late if value > 0)
        return worst, total, wire

    def score(self, hosts):
        worst, total, wire = self.cost(hosts)
        return 20.0 * max(worst, -50.0) + total + 0.05 * wire


# --------------------------------------------------------------
# Search
# --------------------------------------------------------------

# Slack of each cell with no wire at all, from arrivals forward and
# required times backward
def slack_without_wires(patch):
    arrival = {}
    for name in patch.order:
        cell = patch.cells[name]
        if cell["kind"] == "register":
            for pin in cell["outputs"]:
                arrival[cell["pins"][pin]] = patch.flop_out_ps
            continue
        start = 0.0
        for pin in cell["inputs"]:
            net = cell["pins"][pin]
            if net in arrival:
                start = max(start, arrival[net])
            else:
                start = max([start] + [anchor["arrival"] for anchor in patch.nets.get(net, {}).get("drivers", [])])
        for pin in cell["outputs"]:
            arrival[cell["pins"][pin]] = start + gate_ps(cell["kind"])
    required = {}
    for name in reversed(patch.order):
        cell = patch.cells[name]
        for pin in cell["outputs"]:
            net = cell["pins"][pin]
            times = [load["required"] for load in patch.nets.get(net, {}).get("loads", [])]
            for sink in patch.sinks.get(net, []):
                other = patch.cells[sink]
                if other["kind"] == "register":
                    times.append(patch.flop_required_ps)
                else:
                    times += [required.get(other["pins"][out], 1e9) - gate_ps(other["kind"]) for out in other["outputs"]]
            required[net] = min(times) if times else 1e9
    slack = {}
    for name, cell in patch.cells.items():
        values = [required.get(cell["pins"][pin], 1e9) - arrival.get(cell["pins"][pin], 0.0) for pin in cell["outputs"]]
        if cell["kind"] == "register":
            net = cell["pins"].get("D")
            if net in arrival:
                values.append(patch.flop_required_ps - arrival[net])
        slack[name] = min(values) if values else 1e9
    return slack


# The most critical cells first, each on the nearest free spare of its
# kind to the base cells and the spares already taken on its nets
def initial(patch):
    slack = slack_without_wires(patch)
    hosts = {}
    taken = set()
    for name in sorted(patch.cells, key=lambda name: (slack[name], name)):
        kind = patch.cells[name]["kind"]
        cell = patch.cells[name]
        points = []
        for pin, net in cell["pins"].items():
            info = patch.nets.get(net, {})
            points += [(anchor["x"], anchor["y"]) for anchor in info.get("drivers", []) + info.get("loads", [])] * 2
            for other in patch.sinks.get(net, []) + ([patch.driver[net]] if net in patch.driver else []):
                if other in hosts:
                    spare = patch.spares[hosts[other]]
                    points.append((spare["x"], spare["y"]))
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else (0, 0)
        free = [spare for spare in patch.spares.values() if spare["kind"] == kind and spare["name"] not in taken]
        if not free:
            sys.exit(f"eco_spare_place: no free spare of {kind} for {name}")
        best = min(free, key=lambda spare: distance((spare["x"], spare["y"]), target))
        hosts[name] = best["name"]
        taken.add(best["name"])
    return hosts


def anneal(patch, hosts, rounds, seed):
    draw = random.Random(seed)
    by_kind = {}
    for spare in patch.spares.values():
        by_kind.setdefault(spare["kind"], []).append(spare["name"])
    owner = {spare: name for name, spare in hosts.items()}
    current = patch.score(hosts)
    best_hosts, best = dict(hosts), current
    names = sorted(hosts)
    temperature = 40.0
    for step in range(rounds):
        name = draw.choice(names)
        kind = patch.cells[name]["kind"]
        other_spare = draw.choice(by_kind[kind])
        mine = hosts[name]
        if other_spare == mine:
            continue
        other = owner.get(other_spare)
        hosts[name] = other_spare
        if other:
            hosts[other] = mine
        trial = patch.score(hosts)
        if trial <= current or draw.random() < math.exp((current - trial) / temperature):
            current = trial
            owner[other_spare] = name
            if other:
                owner[mine] = other
            else:
                owner.pop(mine, None)
            if current < best:
                best_hosts, best = dict(hosts), current
        else:
            hosts[name] = mine
            if other:
                hosts[other] = other_spare
        temperature = max(0.5, 40.0 * (1.0 - step / rounds))
    return best_hosts


def main():
    parser = argparse.ArgumentParser(description="timing-driven choice of spares for a patch")
    parser.add_argument("--input", required=True, help="patch, spares and base timing, as the layout wrote them")
    parser.add_argument("--output", required=True, help="chosen spare of each patch cell")
    parser.add_argument("--rounds", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tries", type=int, default=4)
    options = parser.parse_args()

    # Several searches from the nearest choice, each with a seed of its
    # own, and the best is kept
    patch = Patch(json.load(open(options.input)))
    start = initial(patch)
    first = patch.cost(start)
    hosts = min((anneal(patch, dict(start), options.rounds, options.seed + tries) for tries in range(options.tries)),
                key=patch.score)
    final = patch.cost(hosts)
    with open(options.output, "w") as out:
        for name in sorted(hosts):
            out.write(f"{{{name}}} {{{hosts[name]}}}\n")
    print("eco_spare_place: estimated worst lateness %.1f ps, total %.1f ps, wire %.1f um (nearest choice: %.1f, %.1f, %.1f)"
          % (final[0], final[1], final[2], first[0], first[1], first[2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
