import argparse
import re
import sys
from pathlib import Path

failures = []


def report(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures.append(name)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    ports, nets = {}, {}
    units, die = 1000, None
    section, net = None, None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[6]) - int(words[2])) / units, (int(words[7]) - int(words[3])) / units
            elif words[0] in ("PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section and words[0] == "-":
                name = unescape(words[1])
                if section == "PINS":
                    ports[name] = "USE POWER" in line or "USE GROUND" in line
                else:
                    net = name
                    nets[net] = line.count("(")
            elif section == "NETS" and net and not line.lstrip().startswith("+"):
                nets[net] += line.count("(")
            elif section == "NETS" and words[0] == "+":
                net = None
    return ports, nets, die


def check_lef(path, ports, die, signal_layers, power_layer):
    text = path.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    report(size is not None and abs(float(size[1]) - die[0]) < 0.001 and abs(float(size[2]) - die[1]) < 0.001,
           "lef size", f"{size[1]} x {size[2]} um, die {die[0]} x {die[1]} um" if size else "no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match[1]] = set(re.findall(r"LAYER\s+(\S+)\s*;", re.sub(r"ANTENNA.*", "", match[2])))
    missing = sorted(set(ports) - set(pins))
    report(not missing, "lef ports", f"{len(pins)} of {len(ports)}" + (f", missing {' '.join(missing[:5])}" if missing else ""))
    wrong = []
    for name, layers in sorted(pins.items()):
        allowed = {power_layer} if ports.get(name) else signal_layers
        if not layers or not layers <= allowed:
            wrong.append(f"{name} on {' '.join(sorted(layers))}")
    report(not wrong, "lef pin layers", f"signals on {' '.join(sorted(signal_layers))}, supplies on {power_layer}"
           + (f", but {'; '.join(wrong[:5])}" if wrong else ""))
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", text.split("  OBS", 1)[1])) if "  OBS" in text else set()
    report(blocked and power_layer not in blocked and signal_layers <= blocked, "lef obstructions", " ".join(sorted(blocked)))


def parse_liberty(text):
    """Nested groups as [name, argument, attributes, children]."""
    root = ["root", "", {}, []]
    stack = [root]
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", "")
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*([{;])|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);', text):
        if match[3] == "{":
            group = [match[1], match[2].strip('" '), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match[3] == ";":
            stack[-1][2][match[1]] = match[2]
        elif match[0] == "}":
            stack.pop()
        else:
            stack[-1][2][match[4]] = match[5].strip('" ')
    return root


def clock_to_output(pin, clocks):
    delays = []
    for timing in pin[3]:
        kind = timing[2].get("timing_type", "")
        if timing[0] == "timing" and kind in ("rising_edge", "falling_edge") and timing[2].get("related_pin") in clocks:
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    delays.append(float(re.findall(r"[-\d.eE+]+", table[2].get("values", "nan"))[0]))
    return min(delays) if delays else None


def check_liberty(path, corner, ports):
    library = parse_liberty(path.read_text())[3][0]
    cells = [group for group in library[3] if group[0] == "cell"]
    pins = {group[1]: group for cell in cells for group in cell[3] if group[0] == "pin"}
    for cell in cells:
        for bus in (group for group in cell[3] if group[0] == "bus"):
            pins.update({group[1]: group for group in bus[3] if group[0] == "pin"})
    signals = [name for name, supply in ports.items() if not supply]
    missing = sorted(set(signals) - set(pins))
    report(not missing, f"lib {corner} ports", f"{len(pins)} of {len(signals)}"
           + (f", missing {' '.join(missing[:5])}" if missing else ""))
    clocks = sorted(name for name, pin in pins.items() if pin[2].get("clock") == "true")
    related = {timing[2].get("related_pin") for pin in pins.values() for timing in pin[3] if timing[0] == "timing"}
    unused = [clock for clock in clocks if clock not in related]
    report(clocks and not unused, f"lib {corner} clock arcs", f"clocks {' '.join(clocks)}"
           + (f", no arc from {' '.join(unused)}" if unused else ""))
    sign, degrees, volts, decimals = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner).groups()
    temperature = -float(degrees) if sign else float(degrees)
    volts = float(f"{volts}.{decimals}")
    nominal = float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan"))
    report(nominal == (volts, temperature), f"lib {corner} conditions", f"{nominal[0]} V, {nominal[1]} C")
    outputs = {name: clock_to_output(pin, clocks) for name, pin in pins.items()}
    return {name: delay for name, delay in outputs.items() if delay is not None}


def check_spef(path, corner, design, nets):
    names, found = {}, set()
    found_design = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                word = line.split()[1]
                found.add(names.get(word, unescape(word)))
            elif line.startswith("*DESIGN "):
                found_design = line.split()[1].strip('"')
            elif re.match(r"\*\d+\s", line):
                number, name = line.split()[:2]
                names[number] = unescape(name)
    wired = [name for name, pins in nets.items() if pins > 1]
    missing = sorted(set(wired) - found)
    report(found_design == design and not missing, f"spef {corner}",
           f"{len(found)} nets for {len(wired)} with two or more pins, design {found_design}"
           + (f", missing {' '.join(missing[:5])}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", default="dedx_trigger")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first, fastest last")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signal-layers", default="met1 met2 met3 met4")
    parser.add_argument("--power-layer", default="met5")
    args = parser.parse_args()
    views = Path(args.views)
    ports, nets, die = read_def(args.def_file)

    names = [f"{args.design}.gds", f"{args.design}.v", f"{args.design}.lef", "pin_order.txt"]
    names += [f"{args.design}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    names += [f"{args.design}_{mode}.sdc" for mode in args.modes]
    empty = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    report(not empty, "files", f"{len(names) - len(empty)} of {len(names)}" + (f", empty or missing {' '.join(empty)}" if empty else ""))
    if empty:
        return 1

    check_lef(views / f"{args.design}.lef", ports, die, set(args.signal_layers.split()), args.power_layer)

    delays = {corner: check_liberty(views / f"{args.design}_{corner}.lib", corner, ports) for corner in args.corners}
    pairs = [(slower, faster) for at, slower in enumerate(args.corners) for faster in args.corners[at + 1:]]
    for slower, faster in pairs:
        common = sorted(set(delays[slower]) & set(delays[faster]))
        late = [name for name in common if delays[faster][name] >= delays[slower][name]]
        worst = max(common, key=lambda name: delays[faster][name] / delays[slower][name], default=None)
        report(common and not late, f"lib clock-to-output {faster} below {slower}",
               f"{len(common)} outputs" + (f", worst {worst} {delays[faster][worst]:.3f} against {delays[slower][worst]:.3f} ns" if worst else "")
               + (f", not below at {' '.join(late[:5])}" if late else ""))

    for corner in args.corners:
        check_spef(views / f"{args.design}_{corner}.spef", corner, args.design, nets)

    for mode in args.modes:
        text = (views / f"{args.design}_{mode}.sdc").read_text()
        clocks = re.findall(r"create_clock -name (\S+)", text)
        report(clocks and "-library" not in text, f"sdc {mode}", f"clocks {' '.join(clocks)}")

    order = (views / "pin_order.txt").read_text().split()
    missing = sorted(name for name, supply in ports.items() if not supply and name not in order)
    report(not missing, "pin order", f"{len([name for name in ports if not ports[name]]) - len(missing)} signal ports"
           + (f", missing {' '.join(missing[:5])}" if missing else ""))

    print(f"check_views: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
