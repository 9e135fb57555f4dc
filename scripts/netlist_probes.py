#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design  # noqa: E402

CONTROLLERS = {"hit_out": "u_occ_hit", "lnk_out": "u_occ_lnk"}
CONTROL_NAMES = re.compile(r"valid|ready|state|stop|clear|_ptr|_gray|_sync")
FIFO_CONTROL = re.compile(r"^u_trigger_fifo\.(?!g_entry)")


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return "dut." + name
    return "dut.\\" + name + " "


def controller_outputs(design, out):
    for signal, controller in CONTROLLERS.items():
        mux = design.netlist.instances.get(controller + ".u_mux.u_cell")
        if mux is None or "Y" not in mux.pins:
            raise SystemExit("FAIL %s: no clock select %s.u_mux.u_cell in %s"
                             % (controller, controller, design.netlist.path))
        net = mux.pins["Y"]
        print("%s output: net %s" % (controller, net))
        out.write("assign %s = %s;\n" % (signal, reference(net)))


def control_registers(design, out):
    count = 0
    reasons = {"asynchronous reset": 0, "controller": 0, "FIFO control": 0, "name": 0}
    for instance in sorted(design.netlist.instances.values(), key=lambda item: item.name):
        if not instance.pins:
            continue
        cell = design.cells[instance.cell]
        if cell.kind != "flop":
            continue
        constants = ("1'b0", "1'b1")
        if any(instance.pins.get(pin) not in (None,) + constants for pin in cell.asynchronous):
            reasons["asynchronous reset"] += 1
        elif instance.name.startswith(("u_occ_hit.", "u_occ_lnk.")):
            reasons["controller"] += 1
        elif FIFO_CONTROL.match(instance.name):
            reasons["FIFO control"] += 1
        elif CONTROL_NAMES.search(instance.name):
            reasons["name"] += 1
        else:
            continue
        # the connected output, or Q of a spare register whose outputs are open
        output = "Q" if "Q" in instance.pins or "Q" in cell.directions else "Q_N"
        label = instance.name.replace("\\", "\\\\").replace('"', '\\"')
        out.write('probe("%s", %s.%s);\n' % (label, reference(instance.name), output))
        count += 1
    print("control registers: %d (%s)" % (count, ", ".join("%d by %s" % (value, key) for key, value in reasons.items())))
    if count == 0:
        raise SystemExit("FAIL no control register found in %s" % design.netlist.path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["occ", "reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.pdk_root)
    with open(arguments.output, "w") as out:
        if arguments.what == "occ":
            controller_outputs(design, out)
        else:
            control_registers(design, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
