#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, live_input  # noqa: E402

CONTROLLERS = {"u_occ_hit": "clk_hit", "u_occ_lnk": "clk_lnk"}
CAPTURE = {"test_mode": 1, "scan_en": 0}
SPARE = re.compile(r"^spare_c\d+_")
KIND_NAMES = {"flop": "flops", "latch": "latches", "clock gate": "clock gates", "macro": "macro clock pins"}


class Tracer:
    def __init__(self, design, constants, roots, clock_inputs=None):
        self.design = design
        self.constants = constants
        self.roots = roots
        self.clock_inputs = clock_inputs or {}
        self.memo = {}

    def trace(self, net, depth=0):
        """Root of a clock net and the cells passed on the way, or None and a reason."""
        if net in self.memo:
            return self.memo[net]
        result = self.step(net, depth)
        self.memo[net] = result
        return result

    def step(self, net, depth):
        if depth > 200:
            return None, [], "loop in the clock path"
        if net in self.constants:
            return None, [], "constant %d in capture mode" % self.constants[net]
        kind, source = self.design.driver(net)
        if kind == "port":
            return "port " + source, [], ""
        if kind != "cell":
            return None, [], "%s net %s" % (kind, net)
        instance, pin = source
        if instance.name in self.roots:
            return self.roots[instance.name], [instance.name], ""
        cell = self.design.cells[instance.cell]
        if instance.name in self.clock_inputs:
            follow = instance.pins.get(self.clock_inputs[instance.name])
        elif cell.kind == "clock gate":
            clock = sorted(cell.clocks)[0]
            follow = instance.pins.get(clock)
        elif cell.kind == "logic" and pin in cell.functions:
            known = {name: self.constants.get(value) for name, value in instance.pins.items()}
            live, _, reason = live_input(cell.functions[pin], known)
            if live is None:
                return None, [], "%s (%s) has %s" % (instance.name, instance.cell, reason)
            follow = instance.pins.get(live)
        else:
            return None, [], "output %s of %s %s" % (pin, cell.kind, instance.name)
        if follow is None:
            return None, [], "%s has an open input" % instance.name
        root, path, reason = self.trace(follow, depth + 1)
        return root, [instance.name] + path, reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.pdk_root)
    instances = design.netlist.instances
    constants = design.propagate(CAPTURE)
    failures = []

    # the controllers themselves
    roots = {}
    for controller, pll in CONTROLLERS.items():
        output = instances.get(controller + ".u_mux.u_cell")
        gate = instances.get(controller + ".u_mux.u_clk0_nand")
        scan = instances.get(controller + ".u_mux.u_clk1_nand")
        if output is None or gate is None or scan is None:
            failures.append("%s: no clock select cells of that name" % controller)
            continue
        roots[output.name] = controller
        select = constants.get(scan.pins.get("B"))
        if select != 0:
            failures.append("%s: select is %s in capture mode, not 0" % (controller, select))
        if constants.get(scan.pins.get("Y")) != 1:
            failures.append("%s: the scan_clk side is not held off in capture mode" % controller)
        # the gate's nand3 also sees the latched enable, which is no clock
        tracer = Tracer(design, constants, {}, {gate.name: "A"})
        functional, path, reason = tracer.trace(output.pins.get("A"))
        if functional != "port " + pll or gate.name not in path:
            failures.append("%s: functional input comes from %s %s, not %s through %s"
                            % (controller, functional, reason, pll, gate.name))
        shift, _, reason = Tracer(design, {}, {}).trace(scan.pins.get("A"))
        print("%s: output net %s, select %s in capture, functional input from %s through %d cells, "
              "shift input from %s" % (controller, output.pins.get("Y"), select, functional, len(path), shift))

    # every clock pin of every register, latch, clock gate and macro
    tracer = Tracer(design, constants, roots)
    counts = Counter()
    spares = 0
    used_spares = []
    own = Counter()
    own_names = {controller: [] for controller in CONTROLLERS}
    for instance in sorted(instances.values(), key=lambda item: item.name):
        if not instance.pins:
            continue
        cell = design.cells[instance.cell]
        if cell.kind == "logic":
            continue
        owner = instance.name.split(".")[0]
        for clock in sorted(cell.clocks):
            net = instance.pins.get(clock)
            if net is None:
                failures.append("%s %s: clock pin open" % (instance.name, clock))
                continue
            if owner in CONTROLLERS:
                root, _, reason = Tracer(design, {}, {}).trace(net)
                if root != "port " + CONTROLLERS[owner]:
                    failures.append("%s %s: controller cell clocked from %s %s" % (instance.name, clock, root, reason))
                own[(owner, cell.kind)] += 1
                own_names[owner].append(instance.name)
                continue
            root, _, reason = tracer.trace(net)
            if root in CONTROLLERS:
                counts[(root, cell.kind)] += 1
                if SPARE.match(instance.name):
                    used_spares.append("%s behind %s" % (instance.name, root))
            elif root is None and SPARE.match(instance.name) and reason.startswith("constant 0"):
                # an unused spare register is never clocked
                spares += 1
            elif root is None:
                failures.append("%s %s: %s" % (instance.name, clock, reason))
            else:
                failures.append("%s %s: reaches %s without a controller" % (instance.name, clock, root))

    for controller in CONTROLLERS:
        listed = ", ".join("%d %s" % (counts[(controller, kind)], name) for kind, name in KIND_NAMES.items())
        print("through %s: %s" % (controller, listed))
    for controller, pll in CONTROLLERS.items():
        listed = ", ".join("%d %s" % (own[(controller, kind)], name)
                           for kind, name in KIND_NAMES.items() if own[(controller, kind)])
        print("controller %s on %s: %s" % (controller, pll, listed))
        for name in own_names[controller]:
            print("  " + name)

    print("spare registers with the clock tied low: %d" % spares)
    print("spare registers in use, clocked through a controller: %d" % len(used_spares))
    for name in used_spares:
        print("  " + name)
    total = sum(counts.values())
    if total == 0:
        failures.append("no clock pin traced to a controller")
    if failures:
        for failure in failures[:arguments.show]:
            print("FAIL " + failure)
        if len(failures) > arguments.show:
            print("FAIL ... %d more" % (len(failures) - arguments.show))
        print("FAIL capture-trace: %d clock pins not clocked through their controller in capture mode"
              % len(failures))
        return 1
    print("PASS capture-trace: %d clock pins, each through u_occ_hit or u_occ_lnk in capture mode" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
