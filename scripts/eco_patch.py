#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a new synthesis, made of rewired pins and spare cells."""

import argparse
import collections
import fnmatch
import itertools
import json
import re
import sys

import gate_netlist as gates

SEARCH_SEEDS = (1, 2, 3, 4)
CHECK_SEEDS = (11, 12, 13, 14, 15, 16, 17, 18)
WIDTH = 1 << 16

# Spare gates that a patch may use, each as the cell, its pins fed from the signals in order, and the function of the
# signals. An AO22 with each pair of inputs joined serves as a two-input OR, or as an OR with one AND term.
SPARE_FORMS = [
    ("INVx1", ("A",), lambda a, ones: a ^ ones),
    ("NAND2x1", ("A", "B"), lambda a, b, ones: (a & b) ^ ones),
    ("NOR2x1", ("A", "B"), lambda a, b, ones: (a | b) ^ ones),
    ("XOR2x2", ("A", "B"), lambda a, b, ones: a ^ b),
    ("XNOR2x2", ("A", "B"), lambda a, b, ones: a ^ b ^ ones),
    ("AO22x1", ("A1 A2", "B1 B2"), lambda a, b, ones: a | b),
    ("AO22x1", ("A1 A2", "B1", "B2"), lambda a, b, c, ones: a | (b & c)),
    ("AOI21x1", ("A1", "A2", "B"), lambda a, b, c, ones: ((a & b) | c) ^ ones),
    ("OAI21x1", ("A1", "A2", "B"), lambda a, b, c, ones: ((a | b) & c) ^ ones),
]
SPARE_OUTPUT = "Y"

# a pin that a change holds constant goes to the nearest tie cell of that value
CONSTANT_LOW = "constant:0"
CONSTANT_HIGH = "constant:1"

# screening width: candidates are first tried on the low bits of the first stimulus
SCREEN_BITS = 4096


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis of the new RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout, for cell places")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--ignore", action="append", default=[], help="observation points left out, as patterns")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--patch", required=True, help="edits for the layout, as Tcl")
    parser.add_argument("--record", required=True, help="cones, edits and spares, as JSON")
    return parser.parse_args()


def read_places(path):
    """Instance name -> (master, x, y) in DEF units, and the units per micron."""
    places = {}
    units = 1000
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places, units


class Design:
    """One netlist's model with its values on a set of stimuli."""

    def __init__(self, netlist, functions, macros):
        self.model = gates.Model(netlist, functions, macros)
        self.points = gates.observation_points(self.model)
        self.readers = {}
        for net, (_, _, inputs) in self.model.gates.items():
            for source in inputs:
                if source is not None:
                    self.readers.setdefault(source, []).append(net)
        self.position = dict((net, index) for index, net in enumerate(self.model.order))
        self.point_nets = {}
        for name, (kind, net, enables) in self.points.items():
            for source in [net] + [enable for enable, _ in enables] + [test for _, test in enables]:
                if source:
                    self.point_nets.setdefault(source, set()).add(name)

    def fanout(self, net):
        seen = set()
        stack = [net]
        points = set(self.point_nets.get(net, ()))
        while stack:
            current = stack.pop()
            for reader in self.readers.get(current, ()):
                if reader not in seen:
                    seen.add(reader)
                    stack.append(reader)
                    points |= self.point_nets.get(reader, set())
        return sorted(seen, key=self.position.get), points

    def point_cone(self, names):
        """Gate outputs in the fan-in of the points' data and clock enables."""
        cone = set()
        for name in names:
            kind, net, enables = self.points[name]
            for source in [net] + [enable for enable, _ in enables]:
                if source:
                    cone |= self.fanin(source)
        return cone

    def fanin(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.model.gates and current not in seen:
                seen.add(current)
                stack.extend(source for source in self.model.gates[current][2] if source)
        return seen


def point_values(design, values, stimulus, names):
    return dict((name, gates.point_value(design.model, values, stimulus, name, design.points[name])) for name in names)


def changed_points(base, new, stimuli, ignore):
    common = [name for name in new.points if name in base.points
              and not any(fnmatch.fnmatch(name, pattern) for pattern in ignore)]
    missing = [name for name in new.points if name not in base.points
               and not any(fnmatch.fnmatch(name, pattern) for pattern in ignore)]
    if missing:
        raise SystemExit(f"eco: points of the new synthesis missing in the base: {' '.join(sorted(missing)[:20])}")
    changed = {}
    for stimulus, base_values, new_values in stimuli:
        old = point_values(base, base_values, stimulus, common)
        target = point_values(new, new_values, stimulus, common)
        for name in common:
            difference = old[name] ^ target[name]
            if difference:
                changed[name] = changed.get(name, 0) + bin(difference).count("1")
    return changed


def propagate(design, base_values, local, nets, ones):
    """Values of nets over the base's, where local holds every value that differs."""
    gates_of = design.model.gates
    for net in nets:
        _, function, inputs = gates_of[net]
        arguments = [(local[source] if source in local else base_values.get(source, 0)) if source else 0
                     for source in inputs]
        local[net] = function(*arguments, ONES=ones) & ones


def pin_requirement(base, new, stimuli, gate_net, index, targets):
    """Values that input index of the gate driving gate_net must take for every point behind it to match the new
    synthesis, as (required, care) per stimulus, or None where no value serves."""
    nets, points = base.fanout(gate_net)
    if not targets <= points:
        return None
    _, function, inputs = base.model.gates[gate_net]
    result = []
    for stimulus, base_values, new_values in stimuli:
        ones = stimulus.ones
        matches = []
        for forced in (0, ones):
            arguments = [base_values.get(source, 0) if source else 0 for source in inputs]
            arguments[index] = forced
            local = {gate_net: function(*arguments, ONES=ones) & ones}
            propagate(base, base_values, local, nets, ones)
            values = collections.ChainMap(local, base_values)
            good = ones
            for name in points:
                if name not in new.points:
                    continue
                target = gates.point_value(new.model, new_values, stimulus, name, new.points[name])
                good &= ~(gates.point_value(base.model, values, stimulus, name, base.points[name]) ^ target)
            matches.append(good & ones)
        if (matches[0] | matches[1]) != ones:
            return None
        result.append((matches[1] & ~matches[0] & ones, (matches[0] ^ matches[1]) & ones))
    return result


def fits(values, requirement, stimuli, invert=False):
    for (stimulus, _, _), value, (required, care) in zip(stimuli, values, requirement):
        if invert:
            value ^= stimulus.ones
        if (value ^ required) & care:
            return False
    return True


def realize(stimuli, requirement, pool, banned, source, only_nets):
    """Cheapest logic for a requirement over existing nets: a net itself, or one spare gate. Forms with the pin's
    present net as their first signal are tried first, since a change most often adds a term to what is there."""
    for value, name in ((0, CONSTANT_LOW), (1, CONSTANT_HIGH)):
        values = [stimulus.ones if value else 0 for stimulus, _, _ in stimuli]
        if fits(values, requirement, stimuli):
            return {"cell": None, "pins": (), "inputs": [name]}
    signatures = {}
    for net in pool:
        if net not in banned or net == source:
            signatures[net] = [values.get(net, 0) for _, values, _ in stimuli]
    for net, values in signatures.items():
        if net != source and fits(values, requirement, stimuli):
            return {"cell": None, "pins": (), "inputs": [net]}
    if only_nets:
        return None
    screen = (1 << SCREEN_BITS) - 1
    screen_required = requirement[0][0] & screen
    screen_care = requirement[0][1] & screen
    others = sorted(net for net in signatures if net != source)
    firsts = [source] if source in signatures else []
    for scope in ("source", "any"):
        for cell, pins, function in SPARE_FORMS:
            count = len(pins)
            if scope == "source":
                if count == 1 or not firsts:
                    continue
                combinations = ((source,) + rest for rest in itertools.permutations(others, count - 1))
            else:
                combinations = itertools.combinations(others, count) if count < 3 else \
                    itertools.combinations(others, count) if len(others) < 200 else iter(())
            for signals in combinations:
                low = [signatures[net][0] & screen for net in signals]
                if (function(*low, screen) ^ screen_required) & screen_care:
                    continue
                values = [function(*[signatures[net][index] for net in signals], stimulus.ones)
                          for index, (stimulus, _, _) in enumerate(stimuli)]
                if fits(values, requirement, stimuli):
                    return {"cell": cell, "pins": pins, "inputs": list(signals)}
    return None


def main():
    arguments = parse_arguments()
    base_netlist = gates.Netlist(arguments.base, arguments.top)
    new_netlist = gates.Netlist(arguments.new, arguments.top)
    cells = set(instance.cell for netlist in (base_netlist, new_netlist) for instance in netlist.instances.values())
    functions = gates.read_liberty_functions(gates.kit_liberty(arguments.platform), cells)
    macros = {}
    for path in arguments.macro_lib:
        for name, pins in gates.read_liberty_functions([path]).items():
            macros[name] = dict((pin, direction) for pin, (direction, _) in pins.items())
    base = Design(base_netlist, functions, macros)
    new = Design(new_netlist, functions, macros)
    hold = dict((item.split("=")[0], int(item.split("=")[1])) for item in arguments.hold)

    def stimuli_of(seeds):
        result = []
        for seed in seeds:
            stimulus = gates.Stimulus(WIDTH, seed, hold)
            result.append((stimulus, gates.simulate(base.model, stimulus), gates.simulate(new.model, stimulus)))
        return result

    stimuli = stimuli_of(SEARCH_SEEDS)
    changed = changed_points(base, new, stimuli, arguments.ignore)
    print(f"eco: {len(changed)} points differ from the new synthesis")
    for name in sorted(changed):
        print(f"  {name}")

    everything = base.point_cone(changed)
    pool = set(everything)
    for net in everything:
        pool.update(source for source in base.model.gates[net][2] if source)
    pool = sorted(net for net in pool if net in stimuli[0][1] and net not in base.model.constants
                  and not net.startswith("1'b"))

    edits = []
    remaining = set(changed)
    passes = 0
    while remaining:
        passes += 1
        if passes > 8:
            raise SystemExit("eco: no patch after 8 passes")
        cone = base.point_cone(remaining)
        candidates = []
        for gate_net in sorted(cone, key=lambda net: -base.position[net]):
            instance, _, inputs = base.model.gates[gate_net]
            if instance is None:
                continue
            _, covered = base.fanout(gate_net)
            reach = remaining & (covered | set(base.point_nets.get(gate_net, ())))
            if not reach:
                continue
            cell = base.model.netlist.instances[instance].cell
            output = next(pin for pin, net in base.model.netlist.instances[instance].pins.items() if net == gate_net)
            names = gates.Expression(functions[cell][output][1]).inputs
            for index, source in enumerate(inputs):
                requirement = pin_requirement(base, new, stimuli, gate_net, index, reach)
                if requirement is not None:
                    candidates.append((reach, instance, names[index], source, gate_net, requirement))
        if not candidates:
            raise SystemExit("eco: no single pin of the base can mend a changed point")
        widest = max(len(candidate[0]) for candidate in candidates)
        best = None
        for only_nets in (True, False):
            for reach, instance, pin, source, gate_net, requirement in candidates:
                if len(reach) < widest:
                    continue
                banned = set(base.fanout(gate_net)[0]) | {gate_net}
                choice = realize(stimuli, requirement, pool, banned, source, only_nets)
                if choice is not None:
                    best = {"reach": reach, "instance": instance, "pin": pin, "old_net": source, "choice": choice}
                    break
            if best:
                break
        if best is None:
            raise SystemExit("eco: no pin of the base can be mended by an existing net or one spare gate")
        edits.append(best)
        remaining -= best["reach"]
        choice = best["choice"]
        made = choice["inputs"][0] if choice["cell"] is None else f"{choice['cell']}({', '.join(choice['inputs'])})"
        print(f"eco: {best['instance']}/{best['pin']} from {best['old_net']} to {made} mends {len(best['reach'])} points")

    places, units = read_places(arguments.def_file)
    spares = dict((name, place) for name, place in places.items() if name.startswith(arguments.spare_prefix)
                  and not name.endswith("_tie"))
    used = set()
    patch_lines = []
    record_edits = []
    record_spares = []
    new_index = 0
    for edit in edits:
        target_place = places[edit["instance"]]
        choice = edit["choice"]
        net = choice["inputs"][0]
        if net in (CONSTANT_LOW, CONSTANT_HIGH):
            value = 1 if net == CONSTANT_HIGH else 0
            ties = [(abs(places[driver][1] - target_place[1]) + abs(places[driver][2] - target_place[2]), tie_net)
                    for tie_net, tie_value in base.model.constants.items()
                    if tie_value == value and not tie_net.startswith("1'b")
                    for driver in [base.model.driver[tie_net][0]]
                    if driver in places and not driver.startswith(arguments.spare_prefix)]
            if not ties:
                raise SystemExit(f"eco: no tie cell of value {value}")
            net = min(ties)[1]
        if choice["cell"] is not None:
            candidates = [(abs(place[1] - target_place[1]) + abs(place[2] - target_place[2]), name)
                          for name, place in spares.items()
                          if re.sub(r"_ASAP7_75t_\w+$", "", place[0]) == choice["cell"] and name not in used]
            if not candidates:
                raise SystemExit(f"eco: no spare {choice['cell']} left")
            distance, spare = min(candidates)
            used.add(spare)
            net = f"{arguments.net_prefix}{new_index}"
            new_index += 1
            patch_lines.append(f"eco_net {net}")
            connections = []
            for pins, source in zip(choice["pins"], choice["inputs"]):
                for pin in pins.split():
                    patch_lines.append(f"eco_connect {spare} {pin} {{{source}}}")
                    connections.append([pin, source])
            patch_lines.append(f"eco_connect {spare} {SPARE_OUTPUT} {net}")
            connections.append([SPARE_OUTPUT, net])
            record_spares.append({"instance": spare, "cell": spares[spare][0], "cluster": spare.rsplit("_", 1)[0],
                                  "joins": edit["instance"], "distance_um": round(distance / units, 2),
                                  "connections": connections})
        patch_lines.append(f"eco_connect {{{edit['instance']}}} {edit['pin']} {{{net}}}")
        record_edits.append({"instance": edit["instance"], "pin": edit["pin"], "from": edit["old_net"], "to": net,
                             "points": sorted(edit["reach"])})

    # the patched base must match the new synthesis on fresh stimuli
    for edit in record_edits:
        instance = base_netlist.instances[edit["instance"]]
        instance.pins[edit["pin"]] = edit["to"]
    for spare in record_spares:
        instance = base_netlist.instances[spare["instance"]]
        for pin, net in spare["connections"]:
            instance.pins[pin] = net
    patched = Design(base_netlist, functions, macros)
    check = []
    for seed in CHECK_SEEDS:
        stimulus = gates.Stimulus(WIDTH, seed, hold)
        check.append((stimulus, gates.simulate(patched.model, stimulus), gates.simulate(new.model, stimulus)))
    left = changed_points(patched, new, check, arguments.ignore)
    if left:
        raise SystemExit(f"eco: the patched netlist still differs at {' '.join(sorted(left))}")
    print(f"eco: patched netlist matches the new synthesis on {len(CHECK_SEEDS) * WIDTH} fresh vectors")

    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(patch_lines) + "\n")
    with open(arguments.record, "w") as handle:
        cones = {}
        for name in sorted(changed):
            cone = new.point_cone([name])
            cones[name] = len(set(new.model.gates[net][0] for net in cone if new.model.gates[net][0]))
        json.dump({"top": arguments.top, "changed": sorted(changed), "cone_cells": cones, "edits": record_edits,
                   "spares": record_spares}, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    sys.exit(main())
