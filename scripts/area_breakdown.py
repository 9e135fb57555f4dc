"""Standard-cell area of a layout by the flow step that added it, and by unit.

Each stage's DEF is compared with the one before by instance name and master. Inside a stage
the cell lists of scripts/area_steps.tcl, taken before and after each repair command, tell
which command made each change.
"""
import argparse
import csv
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

from netlist import Netlist

STAGES = ["floorplan", "scan", "place", "cts_tree", "cts_capture", "cts", "route", "eco_capture", "eco", "final"]
STAGE_NAMES = {"scan": "scan", "place": "place", "cts_tree": "cts tree", "cts_capture": "cts capture",
               "cts": "cts shift", "route": "route", "eco_capture": "eco capture", "eco": "eco shift",
               "final": "final"}

GROUPS = [
    ("synthesis", "synthesized logic"),
    ("scan", "scan flop replacement"),
    ("clock", "clock tree buffers and clock gate copies"),
    ("setup", "setup repair"),
    ("hold", "hold repair"),
    ("slew_load", "slew and load repair"),
    ("port", "port buffers"),
    ("scan_test", "scan enable tree, scan outputs, lockup latch"),
    ("antenna", "antenna buffers and diodes"),
    ("spare", "spare cells"),
    ("tie", "tie cells"),
    ("npc", "npc rule swaps"),
]
GROUP_TITLES = dict(GROUPS)

# cells that a layout step adds, by name
ADDED_NAMES = [
    (r"^rebuffer", "setup"),
    (r"^hold", "hold"),
    (r"^(load_slew|max_cap|wire)", "slew_load"),
    (r"^port_buffer", "port"),
    (r"^(scan_enable_buffer|scan_out_buffer|scan_lockup)", "scan_test"),
    (r"^(clkbuf|lockup_clock|scan_clk_delay|macro_clock_delay)|_split\d+$", "clock"),
    (r"^(antbuf|antload|ANTENNA)", "antenna"),
]
SPARE = re.compile(r"^spare_")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
TIE = re.compile(r"__conb_")
MACRO = re.compile(r"^sky130_sram_")

# the repair that each wrapped command stands for
COMMAND_GROUPS = {
    "global_placement": "setup",
    "repair_timing-setup": "setup",
    "repair_timing-hold": "hold",
    "repair_design": "slew_load",
    "clock_tree_synthesis": "clock",
    "repair_antennas": "antenna",
    "center_input_delay": "hold",
}


class Failure(Exception):
    pass


def require(paths):
    for path in paths:
        if not os.path.exists(path):
            raise Failure(f"input {path} is missing")


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_lef_areas(path):
    areas = {}
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_def_components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
    raise Failure(f"{path} has no complete COMPONENTS section")


def read_snapshot(path):
    cells = {}
    with open(path) as stream:
        for line in stream:
            name, master = line.rstrip("\n").split("\t")
            cells[name.replace("\\", "")] = master
    return cells


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def added_group(name, master):
    if SPARE.match(name):
        return "spare"
    if TIE.search(master):
        return "tie"
    if PHYSICAL.search(master):
        return "physical"
    for pattern, group in ADDED_NAMES:
        if re.search(pattern, name):
            return group
    return None


def scan_twin(master):
    match = re.match(r"^(sky130_fd_sc_hd__)(e?)(df\w+)$", master)
    if not match:
        return None
    prefix, enable, rest = match.groups()
    return f"{prefix}s{enable}{rest}"


def unit_of(name):
    top = name.split(".", 1)[0]
    if "." not in name:
        top = re.sub(r"\[\d+\]$", "", top)
    return top


class Ledger:
    """Every cell's area, split into the rows of the steps that added or resized it."""

    def __init__(self, areas, physical_areas):
        self.areas = areas
        self.physical_areas = physical_areas
        self.cells = {}
        self.birth = {}
        self.shares = {}
        self.removed = defaultdict(lambda: [0, 0.0])
        self.unclassified = []
        self.missing_area = set()

    def area(self, master):
        if MACRO.match(master) or PHYSICAL.search(master):
            return 0.0
        if master not in self.areas:
            self.missing_area.add(master)
            return 0.0
        return self.areas[master]

    def start(self, cells):
        for name, master in cells.items():
            self.cells[name] = master
            self.birth[name] = ("synthesis", "")
            self.shares[name] = {("synthesis", ""): self.area(master)}

    def step(self, cells, stage, command):
        """Changes from the cells held so far to these, made by command inside stage."""
        where = "global placement" if command == "global_placement" else STAGE_NAMES.get(stage, stage)
        for name in [name for name in self.cells if name not in cells]:
            master = self.cells.pop(name)
            group = COMMAND_GROUPS.get(command)
            if group is None and PHYSICAL.search(master):
                group = "physical"
            elif group is None and stage == "scan" and command == "":
                # the drivers of scan_out and the buffers on scan_en give way to the chains' own
                group = "scan_test"
            if group is None:
                self.unclassified.append(f"{stage} {command or 'script'}: {name} ({short(master)}) removed")
                group = "?"
            entry = self.removed[(group, where, self.birth[name][0])]
            entry[0] += 1
            entry[1] += self.area(master)
            del self.birth[name], self.shares[name]
        for name, master in cells.items():
            old = self.cells.get(name)
            if old == master:
                continue
            if old is None:
                group = added_group(name, master)
                if (group is None or command == "rest" and group not in ("physical", "antenna")
                        or group == "spare" and command != "insert_spare_cells"):
                    self.unclassified.append(f"{stage} {command or 'script'}: {name} ({short(master)}) added")
                    group = "?"
                row = (group, f"{where}, inserted")
                self.birth[name] = row
                self.shares[name] = {row: self.area(master)}
            elif PHYSICAL.search(old) and PHYSICAL.search(master):
                # fill cells swapped by the refill are not part of the total
                pass
            else:
                group = self.resize_group(name, old, master, command)
                if group is None or command == "rest" and not PHYSICAL.search(master):
                    self.unclassified.append(
                        f"{stage} {command or 'script'}: {name} {short(old)} to {short(master)}")
                    group = "?"
                row = (group, "" if group in ("scan", "npc") else f"{where}, resized")
                shares = self.shares[name]
                shares[row] = shares.get(row, 0.0) + self.area(master) - self.area(old)
            self.cells[name] = master

    def resize_group(self, name, old, master, command):
        if command in COMMAND_GROUPS:
            return COMMAND_GROUPS[command]
        if scan_twin(old) == master:
            return "scan"
        if "dlclkp" in old and "dlclkp" in master:
            return "clock"
        if short(old) == "and2_0" and short(master) == "and2_1":
            return "npc"
        return None


def replay_states(steps_dir, stage):
    folder = os.path.join(steps_dir, stage, "snapshots")
    if not os.path.isdir(folder):
        raise Failure(f"no cell lists of stage {stage} in {folder}")
    states = []
    for file_name in sorted(os.listdir(folder)):
        match = re.match(r"\d+_(.*)\.tsv$", file_name)
        if match:
            states.append((match.group(1), os.path.join(folder, file_name)))
    return states


def account(arguments, ledger):
    require([arguments.synth_netlist] + [os.path.join(arguments.flow, f"{stage}.def") for stage in STAGES[:-1]]
            + [arguments.final_def])
    synthesized = Netlist(arguments.synth_netlist)
    ledger.start({name: instance.cell for name, instance in synthesized.instances.items()})
    for stage in STAGES:
        path = arguments.final_def if stage == "final" else os.path.join(arguments.flow, f"{stage}.def")
        if stage not in ("floorplan", "final"):
            # changes between the commands belong to the stage's own script
            for label, snapshot in replay_states(arguments.steps, stage):
                command = "" if label.startswith("before_") or label == "end" else label
                ledger.step(read_snapshot(snapshot), stage, command)
        stage_cells = read_def_components(path)
        ledger.step(stage_cells, stage if stage != "final" else "final", "rest")
    return stage_cells


def rows_of(ledger, final_cells):
    rows = defaultdict(lambda: [0, 0, 0.0])
    for name in final_cells:
        birth = ledger.birth[name]
        if birth[0] == "physical" or MACRO.match(final_cells[name]):
            continue
        rows[birth][0] += 1
        for row, value in ledger.shares[name].items():
            if row != birth:
                rows[row][1] += 1
            rows[row][2] += value
    return rows


def stage_order(detail):
    for index, stage in enumerate(["global placement"] + [STAGE_NAMES.get(s, s) for s in STAGES] + STAGES):
        if detail.startswith(stage + ",") or detail == stage:
            return index
    return -1


def write_steps(out, ledger, rows, final_cells, physical_areas, expected):
    print(f"{'step':58s} {'cells':>7s} {'resized':>8s} {'area um2':>12s} {'share':>7s}", file=out)
    total = sum(value[2] for value in rows.values())
    direct = sum(ledger.area(master) for name, master in final_cells.items()
                 if not PHYSICAL.search(master) and not MACRO.match(master))
    group_totals = {}
    for group, title in GROUPS:
        keys = sorted([key for key in rows if key[0] == group], key=lambda key: (stage_order(key[1]), key[1]))
        if not keys:
            continue
        cells = sum(rows[key][0] for key in keys)
        resized = sum(rows[key][1] for key in keys)
        area = sum(rows[key][2] for key in keys)
        group_totals[group] = (cells, area)
        print(f"{title:58s} {cells:7d} {resized:8d} {area:12.2f} {100 * area / total:6.2f}%", file=out)
        if len(keys) > 1 or keys[0][1]:
            for key in keys:
                count, resized, area = rows[key]
                print(f"  {key[1]:56s} {count:7d} {resized:8d} {area:12.2f}", file=out)
    print(f"{'total':58s} {sum(v[0] for v in group_totals.values()):7d} {'':8s} {total:12.2f}", file=out)
    print(f"{'final layout, every standard cell but tap, fill and decap':58s} "
          f"{sum(1 for m in final_cells.values() if not PHYSICAL.search(m) and not MACRO.match(m)):7d} "
          f"{'':8s} {direct:12.2f}", file=out)
    print("", file=out)
    physical = Counter()
    physical_area = defaultdict(float)
    for master in final_cells.values():
        if PHYSICAL.search(master) or MACRO.match(master):
            kind = "SRAM macro" if MACRO.match(master) else PHYSICAL.search(master).group(1)
            physical[kind] += 1
            if master not in physical_areas:
                raise Failure(f"no LEF size for {master}")
            physical_area[kind] += physical_areas[master]
    print(f"{'apart from the total':58s} {'cells':>7s} {'':8s} {'area um2':>12s}", file=out)
    for kind in ("tapvpwrvgnd", "fill", "decap", "SRAM macro"):
        print(f"  {kind:56s} {physical[kind]:7d} {'':8s} {physical_area[kind]:12.2f}", file=out)
    return total, direct, group_totals


def write_removed(out, ledger):
    print("removed during the flow, by the step that removed them", file=out)
    print(f"{'removed by':46s} {'cells of':42s} {'cells':>7s} {'area um2':>10s}", file=out)
    for (group, where, born), (count, area) in sorted(ledger.removed.items(),
                                                       key=lambda item: (stage_order(item[0][1]), item[0])):
        if group == "physical":
            continue
        print(f"{GROUP_TITLES.get(group, group) + ', ' + where:46s} {GROUP_TITLES.get(born, born):42s} "
              f"{count:7d} {area:10.2f}", file=out)


def read_units(path):
    units = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            unit = row["unit"]
            if row["kind"] == "spare":
                unit = "(spare cells)"
            elif unit == "-":
                unit = "(clock network)" if row["domain"] != "-" else "(none)"
            units[row["instance"].replace("\\", "")] = unit
    return units


def write_units(out, ledger, final_cells, units):
    columns = [group for group, title in GROUPS]
    table = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    setup_cells = Counter()
    for name, master in final_cells.items():
        birth = ledger.birth[name]
        if birth[0] == "physical" or MACRO.match(master):
            continue
        if name not in units:
            raise Failure(f"cell {name} has no unit: the unit table is not of this layout")
        unit = units[name]
        counts[unit] += 1
        if birth[0] == "setup":
            setup_cells[unit] += 1
        for row, value in ledger.shares[name].items():
            table[unit][row[0]] += value
    heads = {"synthesis": "synth", "scan": "scan", "clock": "clock", "setup": "setup", "hold": "hold",
             "slew_load": "slew", "port": "port", "scan_test": "test", "antenna": "ant", "spare": "spare",
             "tie": "tie", "npc": "npc"}
    print(f"{'unit':22s} {'cells':>6s} {'setup':>6s} " + " ".join(f"{heads[c]:>9s}" for c in columns)
          + f" {'total':>10s}", file=out)
    order = sorted(table, key=lambda unit: -sum(table[unit].values()))
    for unit in order:
        print(f"{unit:22s} {counts[unit]:6d} {setup_cells[unit]:6d} "
              + " ".join(f"{table[unit][c]:9.1f}" for c in columns)
              + f" {sum(table[unit].values()):10.1f}", file=out)
    print(f"{'total':22s} {sum(counts.values()):6d} {sum(setup_cells.values()):6d} "
          + " ".join(f"{sum(table[u][c] for u in table):9.1f}" for c in columns)
          + f" {sum(sum(t.values()) for t in table.values()):10.1f}", file=out)
    print("setup: cells that setup repair inserted; area columns in um2", file=out)
    return setup_cells


# synthesized timing
def read_synth_paths(paths):
    endpoints = {}
    for clock, path in paths:
        require([path])
        entry = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"Endpoint (\S+), slack ([-0-9.]+)", line)
                if match:
                    entry = {"endpoint": match.group(1), "slack": float(match.group(2)), "clock": clock,
                             "start": "", "cells": 0, "fanout": 0, "fanout_net": "", "launch": False}
                    endpoints[(entry["endpoint"], clock)] = entry
                    continue
                if entry is None:
                    continue
                match = re.match(r"Startpoint (\S+), ", line)
                if match:
                    entry["start"] = match.group(1)
                    entry["launch"] = bool(re.search(r"/(CLK|clk\d|GATE_N|GATE)$", match.group(1)))
                    continue
                words = line.split()
                if len(words) >= 7 and "->" in words and re.match(r"^[-0-9.]+$", words[0]):
                    entry["cells"] += 1
                    fanout = int(words[3])
                    if fanout > entry["fanout"]:
                        entry["fanout"] = fanout
                        entry["fanout_net"] = words[-1]
    for entry in endpoints.values():
        entry["depth"] = entry["cells"] - (1 if entry["launch"] else 0)
        entry["unit"] = unit_of(entry["endpoint"].rsplit("/", 1)[0])
        entry["recovery"] = entry["endpoint"].rsplit("/", 1)[-1] in ("RESET_B", "SET_B")
    return endpoints


def slack_table(out, endpoints, title):
    groups = defaultdict(list)
    for entry in endpoints:
        groups[(entry["unit"], entry["clock"])].append(entry["slack"])
    print(f"{title}", file=out)
    print(f"{'unit':22s} {'clock':8s} {'endpoints':>9s} {'worst ns':>9s} {'failing':>8s} {'tns ns':>10s}", file=out)
    for (unit, clock), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        failing = [s for s in slacks if s < 0]
        print(f"{unit:22s} {clock:8s} {len(slacks):9d} {min(slacks):9.3f} {len(failing):8d} {sum(failing):10.3f}",
              file=out)
    everything = [entry["slack"] for entry in endpoints]
    failing = [s for s in everything if s < 0]
    print(f"{'all':22s} {'':8s} {len(everything):9d} {min(everything):9.3f} {len(failing):8d} {sum(failing):10.3f}",
          file=out)


def write_paths(out, endpoints, setup_cells, limit, count):
    print(f"worst synthesized paths of units with more than {limit} setup repair cells", file=out)
    for unit in sorted(setup_cells, key=lambda unit: -setup_cells[unit]):
        if setup_cells[unit] <= limit:
            continue
        own = sorted([e for e in endpoints if e["unit"] == unit], key=lambda e: e["slack"])
        print(f"{unit}: {setup_cells[unit]} setup repair cells", file=out)
        seen = set()
        shown = 0
        for entry in own:
            key = (entry["start"].rsplit("/", 1)[0], re.sub(r"\[\d+\]", "[*]", entry["endpoint"]))
            if key in seen:
                continue
            seen.add(key)
            print(f"  {entry['slack']:8.3f} {entry['clock']:7s} depth {entry['depth']:2d} fanout {entry['fanout']:4d} "
                  f"({entry['fanout_net']})", file=out)
            print(f"           from {entry['start']}", file=out)
            print(f"           to   {entry['endpoint']}", file=out)
            shown += 1
            if shown == count:
                break


def wire_delay(out, endpoints, place_slack_path, wide):
    require([place_slack_path])
    synthesized = {}
    for entry in endpoints:
        synthesized[entry["endpoint"]] = entry
    pairs = []
    with open(place_slack_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            entry = synthesized.get(row["endpoint"].replace("\\", ""))
            if entry is not None and entry["clock"] == row["clock"]:
                pairs.append((entry, entry["slack"] - float(row["slack"])))
    chosen = [
        ("every data endpoint", pairs),
        (f"paths without a net of {wide} or more pins in synthesis", [p for p in pairs if p[0]["fanout"] < wide]),
        ("the same, synthesized slack under 1 ns", [p for p in pairs if p[0]["fanout"] < wide and p[0]["slack"] < 1]),
    ]
    print("slack lost from the synthesized netlist to placement before repair_timing, in ns (positive is lost)",
          file=out)
    for title, subset in chosen:
        losses = defaultdict(list)
        for entry, loss in subset:
            losses[entry["unit"]].append(loss)
            losses["all"].append(loss)
        print(f"\n{title}", file=out)
        print(f"{'unit':22s} {'endpoints':>9s} {'median':>8s} {'p90':>8s} {'worst':>8s}", file=out)
        for unit in sorted(losses, key=lambda unit: (unit == "all", -percentile(losses[unit], 0.9))):
            values = losses[unit]
            print(f"{unit:22s} {len(values):9d} {statistics.median(values):8.3f} {percentile(values, 0.9):8.3f} "
                  f"{max(values):8.3f}", file=out)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


def repaired_nets(out, path, synth_netlist, units):
    require([path])
    netlist = Netlist(synth_netlist)
    sources = defaultdict(list)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            sources[row["source"].replace("\\", "")].append(row)
    registers = re.compile(r"__(s?e?df|dl)")
    kinds = Counter()
    lines = []
    for source, rows in sources.items():
        cell = rows[0]["source_cell"]
        kind = "port" if cell == "port" else "register" if registers.search(cell) else "logic"
        kinds[kind] += len(rows)
        net = rows[0]["source_net"].replace("\\", "")
        if "/" in source:
            instance, pin = source.rsplit("/", 1)
            if instance in netlist.instances:
                net = netlist.instances[instance].pins.get(pin, net)
        unit = units.get(source.rsplit("/", 1)[0], "(none)") if kind != "port" else "(ports)"
        lines.append((unit, -len(rows), kind, net, source))
    print(f"nets buffered by slew and load repair: {len(sources)} nets, "
          f"{sum(len(r) for r in sources.values())} buffers; by driver: "
          + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()), file=out)
    by_unit = defaultdict(lambda: [0, 0])
    for unit, negative, kind, net, source in lines:
        by_unit[unit][0] += 1
        by_unit[unit][1] -= negative
    print(f"{'driver unit':22s} {'nets':>5s} {'buffers':>8s}", file=out)
    for unit, (nets, buffers) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"{unit:22s} {nets:5d} {buffers:8d}", file=out)
    print(f"{'buffers':>7s} {'driver':9s} net (driving pin)", file=out)
    for unit, negative, kind, net, source in sorted(lines, key=lambda line: (line[1], line[3])):
        print(f"{-negative:7d} {kind:9s} {net} ({source}, {unit})", file=out)
    return {line[3] for line in lines}


def wide_nets(out, synth_netlist, buffered, least):
    """Nets of the synthesized netlist that drive many data or enable pins of registers."""
    netlist = Netlist(synth_netlist)
    loads = Counter()
    for instance in netlist.instances.values():
        if re.search(r"__e?df", instance.cell):
            for pin in ("D", "DE"):
                if pin in instance.pins:
                    loads[instance.pins[pin]] += 1
    wide = {net: count for net, count in loads.items() if count >= least}
    taken = sum(1 for net in wide if net in buffered)
    print(f"nets with {least} or more register data or enable pins in the synthesized netlist: {len(wide)}, "
          f"up to {max(wide.values()) if wide else 0} pins; {taken} of them buffered by slew and load repair",
          file=out)
    for net, count in sorted(wide.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:5d} {'buffered' if net in buffered else '-':8s} {net}", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--synth-notes", required=True, help="synthesis's notes on its estimate")
    parser.add_argument("--synth-paths", required=True, help="folder of the synthesized netlist's path reports")
    parser.add_argument("--flow", required=True, help="folder of the stage DEFs")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--steps", required=True, help="folder of the cell lists of area_steps.tcl")
    parser.add_argument("--units", required=True)
    parser.add_argument("--repaired", required=True)
    parser.add_argument("--place-slack", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--signoff-area", type=float, help="the sign-off cell area, which the total must equal")
    parser.add_argument("--setup-cells", type=int, default=300)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        require(arguments.liberty + arguments.lef + [arguments.units, arguments.synth_notes])
        areas = read_liberty_areas(arguments.liberty)
        physical_areas = {}
        for path in arguments.lef:
            physical_areas.update(read_lef_areas(path))
        ledger = Ledger(areas, physical_areas)
        final_cells = account(arguments, ledger)
        if ledger.missing_area:
            raise Failure("no Liberty area for " + " ".join(sorted(ledger.missing_area)))
        if ledger.unclassified:
            raise Failure(f"{len(ledger.unclassified)} changes of no known step, first: "
                          + "; ".join(ledger.unclassified[:5]))
        os.makedirs(arguments.out, exist_ok=True)
        rows = rows_of(ledger, final_cells)
        with open(os.path.join(arguments.out, "steps.txt"), "w") as out:
            total, direct, groups = write_steps(out, ledger, rows, final_cells, physical_areas,
                                                arguments.signoff_area)
            print("", file=out)
            write_removed(out, ledger)
        if abs(total - direct) > 0.005:
            raise Failure(f"the steps add up to {total:.2f} um2, the final layout's cells to {direct:.2f}")
        units = read_units(arguments.units)
        with open(os.path.join(arguments.out, "units.txt"), "w") as out:
            setup_cells = write_units(out, ledger, final_cells, units)

        endpoints = read_synth_paths([(clock, os.path.join(arguments.synth_paths, f"paths_{clock}.txt"))
                                      for clock in ("clk_hit", "clk_lnk")])
        data = [entry for entry in endpoints.values() if not entry["recovery"]]
        recovery = [entry for entry in endpoints.values() if entry["recovery"]]
        with open(os.path.join(arguments.out, "synth_slack.txt"), "w") as out:
            slack_table(out, data, "synthesized netlist at ss, data endpoints")
            print("", file=out)
            slack_table(out, recovery, "synthesized netlist at ss, recovery of reset and set pins")
            print("", file=out)
            with open(arguments.synth_notes) as notes:
                out.write(notes.read())
        with open(os.path.join(arguments.out, "paths.txt"), "w") as out:
            write_paths(out, data, setup_cells, arguments.setup_cells, 4)
        with open(os.path.join(arguments.out, "wire_delay.txt"), "w") as out:
            wire_delay(out, data, arguments.place_slack, 16)
        with open(os.path.join(arguments.out, "repaired_nets.txt"), "w") as out:
            buffered = repaired_nets(out, arguments.repaired, arguments.synth_netlist, units)
            print("", file=out)
            wide_nets(out, arguments.synth_netlist, buffered, 16)
    except Failure as failure:
        print(f"FAIL area-breakdown: {failure}")
        return 1

    print(f"PASS area-breakdown: {len(final_cells)} cells, steps add up to {total:.2f} um2, "
          f"the final layout's standard cells to {direct:.2f} um2")
    if arguments.signoff_area is not None:
        if abs(direct - arguments.signoff_area) > 0.01:
            print(f"FAIL area-breakdown: sign-off gives {arguments.signoff_area:.2f} um2")
            return 1
        print(f"PASS area-breakdown: equal to the sign-off figure {arguments.signoff_area:.2f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
