"""Functional patch of a routed netlist from two synthesized netlists.

The changed registers are found by comparing the synthesized netlists of the released and
the patched RTL cone by cone. Their new fan-in cones are then built into the routed netlist,
taking every net whose logic the routed netlist already holds and listing the rest as cells
of the patched synthesis. A sink whose new function is the old one with some cases replaced
is mended with one gate behind its old net. The result is written as JSON for the spare
mapping (eco/spare_map.py), which puts each listed cell on spare cells.
"""

import argparse
import hashlib
import json
import os
import random
import re
import sys
from itertools import product

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist as nl  # noqa: E402

sys.setrecursionlimit(100000)

# Sinks whose cones differ in structure are compared on this many random patterns. The
# equivalence checks of the patched layout prove the result.
PATTERNS = 1 << 16

# A net of the patched netlist may also take a routed net of the same simulated value, when
# that value sets and clears at least this many patterns. Rarer values could belong to
# different functions, so those nets are built anew.
DISTINCT = 256


def function_text(node):
    kind = node[0]
    if kind == "const":
        return str(node[1])
    if kind == "pin":
        return node[1]
    if kind == "not":
        return "!" + function_text(node[1])
    return "%s(%s)" % (kind, ",".join(function_text(term) for term in node[1]))


class CellForms:
    """Per cell and output pin: its function's text, buffer or inverter input, symmetric input groups."""

    def __init__(self, cells):
        self.cells = cells
        self.forms = {}

    def form(self, cell_name, pin):
        key = (cell_name, pin)
        if key in self.forms:
            return self.forms[key]
        cell = self.cells[cell_name]
        function = cell.functions.get(nl.base_pin(pin))
        result = None
        if cell.kind == "logic" and function is not None:
            pins = sorted(nl.function_pins(function))
            text = function_text(function)
            if function[0] == "const":
                result = ("const", function[1])
            elif function[0] == "pin":
                result = ("buffer", function[1])
            elif function[0] == "not" and function[1][0] == "pin":
                result = ("inverter", function[1][1])
            else:
                result = ("gate", text, self.groups(function, pins))
        self.forms[key] = result
        return result

    @staticmethod
    def groups(function, pins):
        table = {}
        for bits in product((0, 1), repeat=len(pins)):
            table[bits] = nl.evaluate(function, dict(zip(pins, bits)))

        def swaps(a, b):
            for bits, value in table.items():
                swapped = list(bits)
                swapped[a], swapped[b] = swapped[b], swapped[a]
                if table[tuple(swapped)] != value:
                    return False
            return True

        group_of = list(range(len(pins)))
        for a in range(len(pins)):
            for b in range(a + 1, len(pins)):
                if group_of[b] == b and swaps(a, b):
                    group_of[b] = group_of[a]
        return [(pins[index], group_of[index]) for index in range(len(pins))]


class Cones:
    """Structural digests of the nets of one netlist, buffers and inverter pairs seen through."""

    def __init__(self, design, forms):
        self.design = design
        self.forms = forms
        self.memo = {}
        self.depth = {}

    def is_leaf_driver(self, instance, pin):
        return self.forms.form(instance.cell, pin) is None

    def digest(self, net):
        net = self.design.canonical(net)
        if net in self.memo:
            return self.memo[net]
        kind, what = self.design.driver(net)
        depth = 0
        if kind == "constant":
            value = "c%d" % what
        elif kind == "port":
            value = "p:" + what
        elif kind == "undriven":
            value = "u:" + what
        else:
            instance, pin = what
            form = self.forms.form(instance.cell, pin)
            if form is None:
                value = "r:%s/%s" % (instance.name, pin)
            elif form[0] == "const":
                value = "c%d" % form[1]
            elif form[0] == "buffer":
                inner = instance.pins[form[1]]
                value = self.digest(inner)
                depth = self.depth.get(self.design.canonical(inner), 0) + 1
            elif form[0] == "inverter" and self.inverted_input(instance.pins[form[1]]) is not None:
                inner = self.inverted_input(instance.pins[form[1]])
                value = self.digest(inner)
                depth = self.depth.get(self.design.canonical(inner), 0) + 2
            elif form[0] == "inverter":
                value = self.hash("!A", [self.digest(instance.pins[form[1]])])
            else:
                _, text, groups = form
                inputs = {}
                for pin_name, group in groups:
                    inputs.setdefault(group, []).append(self.digest(instance.pins[pin_name]))
                parts = [text] + ["%d:%s" % (group, ",".join(sorted(values)))
                                  for group, values in sorted(inputs.items())]
                value = self.hash(pin + "|" + "|".join(parts), [])
        self.memo[net] = value
        self.depth[net] = depth
        return value

    def inverted_input(self, net):
        kind, what = self.design.driver(net)
        if kind != "cell":
            return None
        instance, pin = what
        form = self.forms.form(instance.cell, pin)
        if form is not None and form[0] == "inverter":
            return instance.pins[form[1]]
        return None

    @staticmethod
    def hash(text, children):
        return hashlib.sha1((text + "#" + "#".join(children)).encode()).hexdigest()


class Simulation:
    """Values of every net on the same random leaf values, one bit a pattern."""

    def __init__(self, design, forms, width):
        self.design = design
        self.forms = forms
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, name):
        seed = int(hashlib.sha1(name.encode()).hexdigest()[:16], 16)
        return random.Random(seed).getrandbits(self.width)

    def value(self, net):
        net = self.design.canonical(net)
        if net in self.memo:
            return self.memo[net]
        kind, what = self.design.driver(net)
        if kind == "constant":
            result = self.mask if what else 0
        elif kind == "port":
            result = self.leaf("p:" + what)
        elif kind == "undriven":
            result = 0
        else:
            instance, pin = what
            cell = self.design.cells[instance.cell]
            if self.forms.form(instance.cell, pin) is None:
                result = self.leaf("r:%s/%s" % (instance.name, pin))
            else:
                function = cell.functions[nl.base_pin(pin)]
                result = self.evaluate(function, instance)
        self.memo[net] = result
        return result

    def evaluate(self, node, instance):
        kind = node[0]
        if kind == "const":
            return self.mask if node[1] else 0
        if kind == "pin":
            return self.value(instance.pins[node[1]])
        if kind == "not":
            return ~self.evaluate(node[1], instance) & self.mask
        values = [self.evaluate(term, instance) for term in node[1]]
        result = values[0]
        for value in values[1:]:
            if kind == "and":
                result &= value
            elif kind == "or":
                result |= value
            else:
                result ^= value
        return result


def sinks(design, forms):
    """Input pins of every cell that is not plain logic, and the output ports."""
    found = {}
    for instance in design.netlist.instances.values():
        if not instance.pins:
            continue
        cell = design.cells[instance.cell]
        outputs = [pin for pin in instance.pins if cell.directions.get(nl.base_pin(pin)) == "output"]
        if outputs and all(forms.form(instance.cell, pin) is not None for pin in outputs):
            continue
        for pin, net in instance.pins.items():
            if cell.directions.get(nl.base_pin(pin)) == "input":
                found[(instance.name, pin)] = net
    for port, direction in design.netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def read_locations(def_path):
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


class Patch:
    def __init__(self, old, new, routed, routed_forms, new_forms, locations):
        self.old = old
        self.new = new
        self.routed = routed
        self.locations = locations
        self.old_cones = Cones(old, new_forms)
        self.new_cones = Cones(new, new_forms)
        self.routed_cones = Cones(routed, routed_forms)
        self.routed_forms = routed_forms
        self.index = {}
        for net in set(routed.drivers) | {port for port, d in routed.netlist.ports.items() if d == "input"}:
            self.index.setdefault(self.routed_cones.digest(net), []).append(net)
        self.routed_values = Simulation(routed, routed_forms, PATTERNS)
        self.new_values = Simulation(new, new_forms, PATTERNS)
        self.value_index = {}
        for nets in self.index.values():
            value = self.routed_values.value(nets[0])
            if self.distinct(value):
                self.value_index.setdefault(value, []).extend(nets)
        self.built = {}
        self.created = []
        self.connections = []
        self.rewired = []
        self.counter = 0
        self.matched = 0
        self.rectified = 0
        self.new_nets = sorted(new.drivers)

    @staticmethod
    def distinct(value):
        """A value that sets and clears enough patterns to stand for its function."""
        ones = bin(value).count("1")
        return DISTINCT <= ones <= PATTERNS - DISTINCT

    def net_location(self, net):
        kind, what = self.routed.driver(net)
        if kind == "cell":
            return self.locations.get(what[0].name)
        return None

    def choose(self, candidates, near, old_cone, from_port):
        inside = [net for net in candidates if net in old_cone]
        if inside:
            candidates = inside
        elif from_port:
            return min(candidates, key=lambda net: (self.routed_cones.depth.get(net, 0), net))
        if near is None:
            return sorted(candidates)[0]

        def distance(net):
            location = self.net_location(net)
            if location is None:
                return (10 ** 12, net)
            return (abs(location[0] - near[0]) + abs(location[1] - near[1]), net)

        return min(candidates, key=distance)

    def build(self, net, near, old_cone):
        net = self.new.canonical(net)
        digest = self.new_cones.digest(net)
        if digest in self.index:
            return self.choose(self.index[digest], near, old_cone, digest.startswith("p:"))
        if net in self.built:
            return self.built[net]
        value = self.new_values.value(net)
        if value in self.value_index:
            self.matched += 1
            return self.choose(self.value_index[value], near, old_cone, False)
        kind, what = self.new.driver(net)
        if kind != "cell":
            raise ValueError("no net in the routed netlist for %s %s" % (kind, what))
        instance, pin = what
        leaf = self.new_cones.forms.form(instance.cell, pin) is None
        if leaf and instance.name in self.routed.netlist.instances:
            routed_pins = self.routed.netlist.instances[instance.name].pins
            if pin not in routed_pins:
                raise ValueError("%s/%s is not connected in the routed netlist" % (instance.name, pin))
            return routed_pins[pin]
        self.counter += 1
        if leaf:
            name = instance.name
            master = instance.cell
        else:
            name = "eco_%d" % self.counter
            master = instance.cell
        output = "eco_net_%d" % self.counter
        self.built[net] = output
        record = {"name": name, "master": master, "pins": {}, "source": instance.name}
        self.created.append(record)
        cell = self.new.cells[instance.cell]
        for pin_name, pin_net in instance.pins.items():
            direction = cell.directions.get(nl.base_pin(pin_name))
            if pin_name == pin:
                record["pins"][pin_name] = output
            elif direction == "output":
                continue
            elif cell.clocks and nl.base_pin(pin_name) in cell.clocks:
                record["pins"][pin_name] = {"clock": self.new_cones.digest(pin_net),
                                            "leaves": self.clock_leaves(self.new_cones.digest(pin_net))}
            else:
                record["pins"][pin_name] = self.build(pin_net, near, old_cone)
        return output

    def cost(self, net, memo=None):
        """Cells that building a net of the patched netlist would add."""
        memo = {} if memo is None else memo
        net = self.new.canonical(net)
        if net in memo:
            return memo[net]
        memo[net] = 0
        if self.new_cones.digest(net) in self.index or net in self.built:
            return 0
        if self.new_values.value(net) in self.value_index:
            return 0
        kind, what = self.new.driver(net)
        if kind != "cell":
            return 0
        instance, pin = what
        if self.new_cones.forms.form(instance.cell, pin) is None:
            return 0
        cell = self.new.cells[instance.cell]
        total = 1
        for pin_name, pin_net in instance.pins.items():
            if cell.directions.get(nl.base_pin(pin_name)) == "input":
                total += self.cost(pin_net, memo)
        memo[net] = total
        return total

    def rectify(self, current, new_net, near, cone):
        """The new function as the old one with a condition's cases replaced, when that is smaller.

        With old and new differing only where a condition c holds, new = c ? g : old. The
        condition and g are taken from nets of either netlist, and the old cone stays.
        """
        old = self.routed_values.value(current)
        new = self.new_values.value(new_net)
        diff = old ^ new
        full = self.cost(new_net)
        conditions = []
        for value, nets in self.value_index.items():
            if value & diff == diff:
                conditions.append((bin(value).count("1"), 0, value, "routed", nets))
        for net in self.new_nets:
            value = self.new_values.value(net)
            if value & diff == diff and self.distinct(value) and value not in self.value_index:
                conditions.append((bin(value).count("1"), self.cost(net), value, "new", net))
        conditions.sort(key=lambda item: (item[0], item[1]))
        # plain gates first, a mux only where it is smaller
        best = None
        for kind, holds, wanted in (("and", new & ~old == 0, lambda value: value & old == new),
                                    ("or", old & ~new == 0, lambda value: value & ~old == new & ~old)):
            if not holds:
                continue
            choice = None
            for value, nets in self.value_index.items():
                if wanted(value):
                    choice = (1, "routed", nets)
                    break
            if choice is None:
                for net in self.new_nets:
                    if wanted(self.new_values.value(net)):
                        candidate = (1 + self.cost(net), "new", net)
                        if choice is None or candidate[0] < choice[0]:
                            choice = candidate
            if choice is not None and (best is None or choice[0] < best[0]):
                best = (choice[0], kind, None, choice[1], choice[2])
        for ones, condition_cost, value, source, handle in conditions[:40]:
            target = new & value
            if target == 0:
                choice = (condition_cost + 1, "clear", None)
            elif target == value:
                choice = (condition_cost + 1, "set", None)
            else:
                choice = None
                for other, nets in self.value_index.items():
                    if other & value == target:
                        choice = (condition_cost + 1, "routed", nets)
                        break
                if choice is None:
                    for net in self.new_nets:
                        if self.new_values.value(net) & value == target:
                            candidate = (condition_cost + 1 + self.cost(net), "new", net)
                            if choice is None or candidate[0] < choice[0]:
                                choice = candidate
            if choice is not None and (best is None or choice[0] < best[0]):
                best = (choice[0], source, handle, choice[1], choice[2])
        if best is None or best[0] > full:
            return None
        total, source, handle, kind, data = best
        if source in ("and", "or"):
            value = (self.choose(data, near, cone, False) if kind == "routed"
                     else self.build(data, near, cone))
            self.counter += 1
            output = "eco_net_%d" % self.counter
            record = {"name": "eco_%d" % self.counter, "source": "rectify",
                      "master": "sky130_fd_sc_hd__%s2_1" % source,
                      "pins": {"A": current, "B": value, "X": output}}
            self.created.append(record)
            self.rectified += 1
            return output
        condition = (self.choose(handle, near, cone, False) if source == "routed"
                     else self.build(handle, near, cone))
        self.counter += 1
        output = "eco_net_%d" % self.counter
        record = {"name": "eco_%d" % self.counter, "source": "rectify", "pins": {}}
        if kind == "clear":
            record["master"] = "sky130_fd_sc_hd__and2b_1"
            record["pins"] = {"A_N": condition, "B": current, "X": output}
        elif kind == "set":
            record["master"] = "sky130_fd_sc_hd__or2_1"
            record["pins"] = {"A": current, "B": condition, "X": output}
        else:
            value = (self.choose(data, near, cone, False) if kind == "routed"
                     else self.build(data, near, cone))
            record["master"] = "sky130_fd_sc_hd__mux2_1"
            record["pins"] = {"A0": current, "A1": value, "S": condition, "X": output}
        self.created.append(record)
        self.rectified += 1
        return output

    def clock_leaves(self, digest):
        """Nets of the routed clock tree with this digest that clock registers."""
        leaves = []
        for net in self.index.get(digest, []):
            for instance, pin in self.routed.loads.get(net, []):
                cell = self.routed.cells[instance.cell]
                if nl.base_pin(pin) in cell.clocks and cell.kind == "flop":
                    leaves.append(net)
                    break
        if not leaves:
            raise ValueError("no clock leaf in the routed netlist for clock digest %s" % digest)
        return sorted(leaves)

    def leaf_middle(self, instance, cell):
        """Middle of the registers on the first routed leaf of a new register's clock."""
        for pin_name, pin_net in instance.pins.items():
            if nl.base_pin(pin_name) not in cell.clocks:
                continue
            leaf = self.clock_leaves(self.new_cones.digest(pin_net))[0]
            places = [self.locations[load.name] for load, _ in self.routed.loads.get(leaf, [])
                      if load.name in self.locations]
            if places:
                return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))
        return None

    def old_cone(self, net):
        cone = set()
        work = [self.routed.canonical(net)]
        while work:
            net = work.pop()
            if net in cone:
                continue
            cone.add(net)
            kind, what = self.routed.driver(net)
            if kind != "cell":
                continue
            instance, pin = what
            if self.routed_forms.form(instance.cell, pin) is None:
                continue
            cell = self.routed.cells[instance.cell]
            for pin_name, pin_net in instance.pins.items():
                if cell.directions.get(nl.base_pin(pin_name)) == "input":
                    work.append(pin_net)
        return cone

    def run(self):
        old_sinks = sinks(self.old, self.old_cones.forms)
        new_sinks = sinks(self.new, self.new_cones.forms)
        old_values = Simulation(self.old, self.old_cones.forms, PATTERNS)
        new_values = Simulation(self.new, self.new_cones.forms, PATTERNS)
        changed = []
        added = []
        for key, net in sorted(new_sinks.items()):
            if key in old_sinks:
                if self.old_cones.digest(old_sinks[key]) == self.new_cones.digest(net):
                    continue
                if old_values.value(old_sinks[key]) != new_values.value(net):
                    changed.append(key)
            else:
                added.append(key)
        removed_sinks = sorted(key for key in old_sinks if key not in new_sinks)
        if removed_sinks:
            raise ValueError("sinks of the released netlist missing from the patched one: %s" % removed_sinks[:10])
        new_registers = sorted({key[0] for key in added if key[0] != "port"})
        # a new register is built near the registers of its clock leaf, which it joins
        for name in new_registers:
            instance = self.new.netlist.instances[name]
            cell = self.new.cells[instance.cell]
            outputs = [pin for pin in instance.pins if cell.directions.get(nl.base_pin(pin)) == "output"]
            near = self.leaf_middle(instance, cell)
            for pin in outputs:
                self.build(instance.pins[pin], near, set())
        for key in changed:
            instance, pin = key
            if instance == "port":
                raise ValueError("output port %s changed; not handled" % pin)
            if instance not in self.routed.netlist.instances:
                raise ValueError("changed register %s is missing from the routed netlist" % instance)
            routed_instance = self.routed.netlist.instances[instance]
            current = routed_instance.pins.get(pin)
            cone = self.old_cone(current) if current else set()
            near = self.locations.get(instance)
            target = self.rectify(current, new_sinks[key], near, cone) if current else None
            if target is None:
                target = self.build(new_sinks[key], near, cone)
            self.rewired.append({"instance": instance, "pin": pin, "from": current, "to": target})
        # sinks of new registers that nothing built yet (a register whose output is unused)
        self.check_new_registers(new_registers)
        removed = self.sweep()
        return {
            "changed_sinks": ["%s/%s" % key for key in changed],
            "new_registers": new_registers,
            "create": self.created,
            "rewire": self.rewired,
            "remove": removed,
            "matched_by_value": self.matched,
            "rectified": self.rectified,
        }

    def check_new_registers(self, names):
        created = {record["name"] for record in self.created}
        missing = [name for name in names if name not in created]
        if missing:
            raise ValueError("new registers not built: %s" % missing)

    def sweep(self):
        """Gates of the routed netlist whose outputs nothing reads once the sinks are rewired."""
        loads = {net: len(pins) for net, pins in self.routed.loads.items()}
        for port, direction in self.routed.netlist.ports.items():
            if direction == "output":
                loads[port] = loads.get(port, 0) + 1
        for record in self.rewired:
            if record["from"]:
                loads[record["from"]] -= 1
            loads[record["to"]] = loads.get(record["to"], 0) + 1
        for record in self.created:
            for value in record["pins"].values():
                if isinstance(value, str):
                    loads[value] = loads.get(value, 0) + 1
        removed = []
        work = [record["from"] for record in self.rewired if record["from"]]
        seen = set()
        while work:
            net = work.pop()
            if loads.get(net, 0) > 0:
                continue
            kind, what = self.routed.driver(net)
            if kind != "cell":
                continue
            instance, pin = what
            if instance.name in seen or self.routed_forms.form(instance.cell, pin) is None:
                continue
            cell = self.routed.cells[instance.cell]
            outputs = [p for p in instance.pins if cell.directions.get(nl.base_pin(p)) == "output"]
            if any(loads.get(instance.pins[p], 0) > 0 for p in outputs):
                continue
            seen.add(instance.name)
            removed.append(instance.name)
            for pin_name, pin_net in instance.pins.items():
                if cell.directions.get(nl.base_pin(pin_name)) == "input":
                    loads[pin_net] -= 1
                    work.append(pin_net)
        return sorted(removed)


def database_names(result, ports):
    """Names as the database keeps them: brackets escaped except in port bits."""

    def name(text):
        if text in ports:
            return text
        return text.replace("[", "\\[").replace("]", "\\]")

    for record in result["create"]:
        record["name"] = name(record["name"])
        for pin, value in record["pins"].items():
            if isinstance(value, str):
                record["pins"][pin] = name(value)
            else:
                value["leaves"] = [name(net) for net in value["leaves"]]
    for record in result["rewire"]:
        record["instance"] = name(record["instance"])
        record["from"] = name(record["from"]) if record["from"] else ""
        record["to"] = name(record["to"])
    result["remove"] = [name(instance) for instance in result["remove"]]
    result["new_registers"] = [name(instance) for instance in result["new_registers"]]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed released database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed released database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pdk = os.environ["PDK_ROOT"]
    old = nl.Design(args.released, pdk)
    new = nl.Design(args.patched, pdk)
    routed = nl.Design(args.routed, pdk)
    cells = dict(old.cells)
    cells.update(new.cells)
    routed_cells = dict(routed.cells)
    routed_cells.update(cells)
    patch = Patch(old, new, routed, CellForms(routed_cells), CellForms(cells), read_locations(args.def_path))
    result = patch.run()
    result = database_names(result, routed.netlist.ports)
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1, sort_keys=True)
    print("eco patch: %d changed sinks, %d new registers, %d cells to add, %d sinks rewired, %d cells to remove, "
          "%d nets matched by value, %d sinks rectified" % (len(result["changed_sinks"]), len(result["new_registers"]),
                                        len(result["create"]), len(result["rewire"]), len(result["remove"]),
                                        result["matched_by_value"], result["rectified"]))
    for key in result["changed_sinks"]:
        print("  changed %s" % key)


if __name__ == "__main__":
    main()
