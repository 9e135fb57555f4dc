"""Puts the cells of a cone patch on spare cells of the routed layout.

Each cell that the patch lists is built from the spare kinds of one cluster, and the
cluster nearest to the cell's connections that still holds those kinds is taken. No cell
is added, so a patch that needs a kind that no cluster in reach still holds fails here.
The result lists every pin that moves to another net, for the ECO's patch stage, with names
as the database keeps them.
"""

import argparse
import itertools
import json
import re
import sys

import numpy

LIBRARY = "sky130_fd_sc_hd__"

# A register behind a clock gate may also be built on a leaf of the gate's own input clock,
# with a mux that loads it when the gate's enable is high, which is the same register in
# func mode; a spare register far from the gate's leaf needs no long clock wire then.
NEAR_LEAF = 100.0

# Ways to build each patch cell from spares, cheapest first. Pins of the patch cell are
# named in capitals, "low" is the cluster's tie net and "inner" a net inside the cluster.
FORMS = {
    "dfrtp_1": [[("flop", {"CLK": "CLK", "D": "D", "RESET_B": "RESET_B", "Q": "Q"})],
                [("flop", {"CLK": "ungated", "D": "inner", "RESET_B": "RESET_B", "Q": "Q"}),
                 ("mux2", {"A0": "Q", "A1": "D", "S": "enable", "X": "inner"})]],
    "mux2_1": [[("mux2", {"A0": "A0", "A1": "A1", "S": "S", "X": "X"})]],
    "and2b_1": [[("mux2", {"A0": "B", "A1": "low", "S": "A_N", "X": "X"})],
                [("inv", {"A": "B", "Y": "inner"}), ("nor2", {"A": "inner", "B": "A_N", "Y": "X"})]],
    "and2_1": [[("nand2", {"A": "A", "B": "B", "Y": "inner"}), ("inv", {"A": "inner", "Y": "X"})]],
    "or2_1": [[("nor2", {"A": "A", "B": "B", "Y": "inner"}), ("inv", {"A": "inner", "Y": "X"})]],
    "nand2_1": [[("nand2", {"A": "A", "B": "B", "Y": "Y"})]],
    "nor2_1": [[("nor2", {"A": "A", "B": "B", "Y": "Y"})]],
    "inv_1": [[("inv", {"A": "A", "Y": "Y"})]],
    "a21oi_1": [[("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "Y"})]],
}

# Reach in um (the half perimeter of a net's pins) that each spare may drive within the
# design's 0.75 ns slew limit at ss, with about 10% to spare. Seen on the first ECO layout:
# an inv_2 over 365 um gave 0.85 ns and a nor2_1 over 150 um 1.17 ns; the others are scaled
# by their drive in the kit's Liberty. A new load farther than STUB_REACH from the pins of
# the existing net that feeds it is reached through a chain of inverters, since the
# existing net's driver was sized without it.
OUTPUT_REACH = {"inv": 280.0, "mux2": 200.0, "flop": 150.0, "nand2": 120.0, "nor2": 60.0, "a21oi": 60.0}
STUB_REACH = 290.0
# how far a buffer may lie behind its driver, for the one beside a register
BACKTRACK = 25.0

# cells that the floorplan check does not count as logic
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")

# the reach in um along x plus y of a spare from its connections, and the specification's
# reach of a spare register from every logic cell
GATE_REACH = 300.0
REGISTER_REACH = 300.0
# middle of a dfrtp_1 from its origin, for the register reach
FLOP_MIDDLE = (9.2 / 2, 2.72 / 2)


def read_spares(path):
    spares = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("instance"):
                continue
            name, master, x, y, _, tie = line.split()
            match = re.match(r"spare_(c\d+)_(\w+)$", name)
            if not match:
                raise ValueError("spare list: unexpected name %s" % name)
            spares[name] = {"cluster": match.group(1), "kind": match.group(2), "master": master,
                            "place": (float(x), float(y)), "tie": tie}
    return spares


def read_layout(path):
    """Places (um) of the components and the pins on each net of a DEF."""
    places = {}
    masters = {}
    nets = {}
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = place.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                                 int(match.group(4)) / units)
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                text = line.split("+")[0]
                if text.lstrip().startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    nets[net] = []
                    text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
                if net is not None:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        nets[net].append((instance.replace("\\", ""), pin))
                if ";" in line:
                    net = None
    return places, masters, nets


def read_sizes(path):
    """Width and height (um) of each cell of a LEF."""
    sizes = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def logic_middles(places, masters, sizes):
    """Middles of the placed logic cells, as the floorplan check counts them."""
    middles = []
    for name, (x, y) in places.items():
        master = masters[name]
        if name.startswith("spare_") or master not in sizes or PHYSICAL.search(master):
            continue
        width, height = sizes[master]
        middles.append((x + width / 2, y + height / 2))
    return numpy.array(middles)


def half_perimeter(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Mapping:
    def __init__(self, patch, spares, places, nets, middles):
        self.patch = patch
        self.middles = middles
        self.spares = spares
        self.places = places
        self.nets = nets
        self.used = set()
        self.connections = []
        self.report = []
        self.sinks = {}
        self.spans = []
        for record in patch["rewire"]:
            self.sinks.setdefault(plain(record["to"]), []).append(plain(record["instance"]))

    def anchors(self, record):
        """Places of the routed cells that the patch cell connects to.

        A register is placed by its clock leaf alone, since the leaf was balanced without it.
        """
        points = []
        clocked = any(isinstance(value, dict) for value in record["pins"].values())
        for pin, value in record["pins"].items():
            if clocked and not isinstance(value, dict):
                continue
            if isinstance(value, dict):
                for leaf in value["leaves"]:
                    points += [self.places[name] for name, _ in self.nets.get(plain(leaf), [])
                               if name in self.places and not name.startswith("clkbuf")]
                continue
            net = plain(value)
            points += [self.places[name] for name in self.sinks.get(net, []) if name in self.places]
            if net in self.nets and pin not in ("Q", "X", "Y"):
                drivers = [self.places[name] for name, _ in self.nets[net][:1] if name in self.places]
                points += drivers
        if not points:
            raise ValueError("no routed connection to place %s near" % record["name"])
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def clusters_with(self, kinds):
        found = {}
        for name, spare in self.spares.items():
            if name not in self.used:
                found.setdefault(spare["cluster"], {}).setdefault(spare["kind"], []).append(name)
        for cluster, held in sorted(found.items()):
            if all(held.get(kind, []) for kind in kinds):
                yield cluster, held

    def place(self, record):
        master = record["master"].replace(LIBRARY, "")
        if master not in FORMS:
            raise ValueError("no spare form for %s (%s)" % (master, record["name"]))
        target = self.anchors(record)
        best = None
        for rank, form in enumerate(FORMS[master]):
            kinds = [kind for kind, _ in form]
            for cluster, held in self.clusters_with(kinds):
                names = [held[kind][0] for kind in kinds]
                reach = max(distance(self.spares[name]["place"], target) for name in names)
                if not self.output_reaches(record, names, form):
                    continue
                if "flop" in kinds and rank == 0 and reach > NEAR_LEAF:
                    continue
                if "flop" in kinds and self.register_reach(names) > REGISTER_REACH:
                    continue
                if best is None or (reach, len(form), rank) < (best[0], len(best[2]), best[3]):
                    best = (reach, names, form, rank)
        if best is None:
            raise ValueError("no cluster holds the spares for %s (%s)" % (record["name"], master))
        reach, names, form, _ = best
        limit = REGISTER_REACH if master.startswith("dfrtp") else GATE_REACH
        if reach > limit:
            raise ValueError("the nearest spares for %s lie %.1f um away, beyond %.0f um"
                             % (record["name"], reach, limit))
        output = next(record["pins"][pin] for pin in ("X", "Y", "Q") if pin in record["pins"])
        inner = "%s_inner" % plain(output)
        for name, (kind, pins) in zip(names, form):
            self.used.add(name)
            for spare_pin, role in pins.items():
                if role == "low":
                    continue
                if role == "inner":
                    net = inner
                elif role in ("ungated", "enable"):
                    gate_clock, gate_enable = self.gate_pins(record["pins"]["CLK"]["clock"])
                    net = gate_enable if role == "enable" else self.ungated_leaf(gate_clock, self.spares[name]["place"])
                else:
                    value = record["pins"][role]
                    net = self.clock_leaf(value, self.spares[name]["place"]) if isinstance(value, dict) else value
                self.connections.append({"instance": name, "pin": spare_pin, "net": net})
            self.report.append({"patch_cell": record["name"], "master": record["master"], "spare": name,
                                "kind": kind, "x_um": self.spares[name]["place"][0],
                                "y_um": self.spares[name]["place"][1], "tie_net": self.spares[name]["tie"],
                                "target_um": [round(target[0], 2), round(target[1], 2)],
                                "distance_um": round(distance(self.spares[name]["place"], target), 1)})

    def output_reaches(self, record, names, form):
        """Whether the spare that drives the cell's output reaches the registers it feeds."""
        for name, (kind, pins) in zip(names, form):
            for spare_pin, role in pins.items():
                if spare_pin in ("Q", "X", "Y") and role in ("Q", "X", "Y"):
                    sinks = [self.places[sink] for sink in self.sinks.get(plain(record["pins"][role]), [])
                             if sink in self.places]
                    place = self.spares[name]["place"]
                    if sinks and half_perimeter([place] + sinks) > OUTPUT_REACH[kind]:
                        return False
        return True

    def gate_pins(self, clock):
        """Input clock and enable nets of the clock gate behind a gated clock."""
        match = re.match(r"r:(.*)/GCLK$", clock)
        if not match:
            raise ValueError("clock %s is not the output of a clock gate" % clock)
        gate = plain(match.group(1))
        found = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == gate and pin in ("CLK", "GATE"):
                    found[pin] = net
        if len(found) != 2:
            raise ValueError("clock gate %s: no CLK and GATE nets in the layout" % gate)
        return found["CLK"], escaped(found["GATE"])

    def ungated_leaf(self, gate_clock, place):
        """The leaf of the gate's input clock tree whose registers lie nearest a place."""
        match = re.match(r"clknet_leaf_\d+_(.*)$", gate_clock)
        if not match:
            raise ValueError("clock gate input %s is not a leaf of a clock tree" % gate_clock)
        leaves = [net for net in self.nets if re.fullmatch(r"clknet_leaf_\d+_" + re.escape(match.group(1)), net)]

        def reach(leaf):
            points = [self.places[name] for name, _ in self.nets[leaf]
                      if name in self.places and not name.startswith("clkbuf")]
            return min((distance(point, place) for point in points), default=float("inf"))
        return escaped(min(leaves, key=reach))

    def register_reach(self, taking):
        """Farthest logic cell from a spare register once these spares are used."""
        left = [spare["place"] for name, spare in self.spares.items()
                if spare["kind"] == "flop" and name not in self.used and name not in taking]
        if not left:
            return float("inf")
        flops = numpy.array(left) + numpy.array(FLOP_MIDDLE)
        nearest = numpy.full(len(self.middles), numpy.inf)
        for x, y in flops:
            nearest = numpy.minimum(nearest, numpy.abs(self.middles[:, 0] - x) + numpy.abs(self.middles[:, 1] - y))
        return float(nearest.max())

    def pin_place(self, instance):
        if instance in self.spares:
            return self.spares[instance]["place"]
        return self.places[plain(instance)]

    def buffer_cluster(self, points, start, target, reach):
        """A cluster with a free nand2 and inverter that keeps the net within reach and leaves
        the least way to target beyond the inverter's own reach, if it brings target nearer."""
        best = None
        for cluster, held in self.clusters_with(["nand2", "inv"]):
            place = self.spares[held["inv"][0]]["place"]
            if half_perimeter(points + [place]) > reach:
                continue
            left = distance(place, target)
            key = (max(0.0, left - OUTPUT_REACH["inv"]), left, cluster)
            if distance(start, target) - left > -BACKTRACK and (best is None or key < best[0]):
                best = (key, held["nand2"][0], held["inv"][0])
        if best is None:
            raise ValueError("no spare buffer within %.0f um of %s brings %s nearer" % (reach, start, target))
        return best[1], best[2]

    def walk(self, net, start, loads, first_reach):
        """Reaches the loads beyond the driver's reach through a chain of buffers, each a
        spare nand2 with its inputs joined and the inverter of the same cluster, that heads
        for the nearest load left; each load joins the first stage that can take it."""
        pending = list(loads)
        current, here, reach, points = net, start, first_reach, [start]
        stages = []
        while True:
            places = [self.pin_place(item["instance"]) for item in pending]
            if half_perimeter(points + places) <= reach:
                for item in pending:
                    item["net"] = current
                self.spans.append((current, half_perimeter(points + places), reach))
                break
            target = min(places, key=lambda place: distance(place, here))
            first, second = self.buffer_cluster(points, here, target, reach)
            place = self.spares[second]["place"]
            points.append(place)
            for item in sorted(pending, key=lambda item: distance(self.pin_place(item["instance"]), here)):
                if half_perimeter(points + [self.pin_place(item["instance"])]) <= reach:
                    item["net"] = current
                    points.append(self.pin_place(item["instance"]))
                    pending.remove(item)
            self.used.update([first, second])
            self.spans.append((current, half_perimeter(points), reach))
            stage = len(stages) + 1
            inner = "%s_buffer_%d_inverted" % (plain(net), stage)
            output = "%s_buffer_%d" % (plain(net), stage)
            self.connections += [{"instance": first, "pin": "A", "net": current},
                                 {"instance": first, "pin": "B", "net": current},
                                 {"instance": first, "pin": "Y", "net": inner},
                                 {"instance": second, "pin": "A", "net": inner},
                                 {"instance": second, "pin": "Y", "net": output}]
            stages += [first, second]
            current, here, reach, points = output, place, OUTPUT_REACH["inv"], [place]
            if len(stages) > 24:
                raise ValueError("net %s: more than 12 buffers" % net)
        for name in stages:
            spare = self.spares[name]
            self.report.append({"patch_cell": "buffer of %s" % plain(net), "master": spare["master"],
                                "spare": name, "kind": spare["kind"], "x_um": spare["place"][0],
                                "y_um": spare["place"][1], "tie_net": spare["tie"],
                                "target_um": [round(spare["place"][0], 2), round(spare["place"][1], 2)],
                                "distance_um": 0.0})

    def repeat_long_nets(self):
        """Keeps every net of the patch within the reach of its driver."""
        nets = {}
        for item in self.connections:
            nets.setdefault(item["net"], []).append(item)
        # nets that spares drive first, since their chains have the fewest repeaters to choose from
        order = sorted(nets.items(), key=lambda pair: (not any(item["pin"] in ("Q", "X", "Y") for item in pair[1]), pair[0]))
        for net, items in order:
            drivers = [item for item in items if item["pin"] in ("Q", "X", "Y")]
            loads = [item for item in items if item["pin"] not in ("Q", "X", "Y", "CLK")]
            if not loads:
                continue
            if drivers:
                driver = drivers[0]["instance"]
                place = self.pin_place(driver)
                cluster = self.spares[driver]["cluster"] if driver in self.spares else None
                far = [item for item in loads
                       if not (item["instance"] in self.spares and self.spares[item["instance"]]["cluster"] == cluster)]
                reach = OUTPUT_REACH[self.spares[driver]["kind"]] if driver in self.spares else STUB_REACH
                if half_perimeter([place] + [self.pin_place(item["instance"]) for item in far]) > reach:
                    self.walk(net, place, far, reach)
                continue
            # a net of the released layout: each new load joins it near its present pins
            moved = {(plain(item["instance"]), item["pin"]) for item in self.connections
                     if plain(item["net"]) != plain(net)}
            present = [self.places[name] for name, pin in self.nets.get(plain(net), [])
                       if name in self.places and (name, pin) not in moved]
            if not present:
                raise ValueError("net %s has no placed pin in the layout" % net)
            for item in loads:
                place = self.pin_place(item["instance"])
                start = min(present, key=lambda point: distance(point, place))
                if distance(start, place) > STUB_REACH:
                    self.walk(net, start, [item], STUB_REACH)

    def clock_leaf(self, value, place):
        """The leaf of the clock whose registers lie nearest the spare register."""
        def reach(leaf):
            points = [self.places[name] for name, _ in self.nets.get(plain(leaf), [])
                      if name in self.places and not name.startswith("clkbuf")]
            return min(distance(point, place) for point in points)
        return min(value["leaves"], key=reach)

    def run(self):
        if self.patch["remove"]:
            raise ValueError("the patch removes cells, which a metal-only change cannot: %s"
                             % self.patch["remove"][:5])
        # Registers go first. The gates then take the order whose farthest spare is nearest,
        # since two gates may want the same cluster.
        registers = [record for record in self.patch["create"] if record["master"].endswith("dfrtp_1")]
        gates = [record for record in self.patch["create"] if not record["master"].endswith("dfrtp_1")]
        if len(gates) > 7:
            raise ValueError("%d gates: too many orders to try" % len(gates))
        for record in registers:
            self.place(record)
        start = (set(self.used), list(self.connections), list(self.report))
        best = None
        for order in itertools.permutations(gates):
            self.used, self.connections, self.report = set(start[0]), list(start[1]), list(start[2])
            for record in order:
                self.place(record)
            reaches = [used["distance_um"] for used in self.report]
            score = (max(reaches), sum(reaches))
            if best is None or score < best[0]:
                best = (score, set(self.used), list(self.connections), list(self.report))
        _, self.used, self.connections, self.report = best
        for record in self.patch["rewire"]:
            self.connections.append({"instance": record["instance"], "pin": record["pin"], "net": record["to"]})
        self.repeat_long_nets()
        return {"connections": self.connections, "spares_used": self.report,
                "spans": [{"net": net, "half_perimeter_um": round(length, 1), "reach_um": reach}
                          for net, length, reach in self.spans]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="cone patch (eco/cone_patch.py)")
    parser.add_argument("--spares", required=True, help="spare list of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--cell-lef", required=True, help="LEF of the standard cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.patch) as stream:
        patch = json.load(stream)
    places, masters, nets = read_layout(args.def_path)
    middles = logic_middles(places, masters, read_sizes(args.cell_lef))
    try:
        mapping = Mapping(patch, read_spares(args.spares), places, nets, middles)
        result = mapping.run()
        result["register_reach_um"] = round(mapping.register_reach([]), 1)
    except ValueError as error:
        print("spare map: %s" % error)
        sys.exit(1)
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1, sort_keys=True)
    print("spare map: %d patch cells on %d spares, %d pins moved"
          % (len(patch["create"]), len(result["spares_used"]), len(result["connections"])))
    print("  farthest logic cell from an unused spare register: %.1f um" % result["register_reach_um"])
    for span in result["spans"]:
        print("  net %s: %.0f um against a reach of %.0f um" % (span["net"], span["half_perimeter_um"], span["reach_um"]))
    for used in result["spares_used"]:
        print("  %-40s %-10s %-20s (%.2f, %.2f) %.1f um from its connections"
              % (used["patch_cell"], used["kind"], used["spare"], used["x_um"], used["y_um"], used["distance_um"]))


if __name__ == "__main__":
    main()
