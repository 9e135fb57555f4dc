import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("hit streams", r"hit\d_(valid|data\[\d+\])"),
    ("track records", r"trk_\w+(\[\d+\])?"),
    ("trigger words", r"trg_\w+(\[\d+\])?"),
    ("resets", r"rst_(hit|lnk)_n"),
    ("scan and test", r"scan_(in|out)\[\d+\]|scan_en|test_mode"),
    ("clocks", r"clk_hit|clk_lnk|scan_clk"),
]

# Positive where the model promises the top more than the block gives: a
# smaller setup, hold, pulse or period, an earlier late output or a later
# early output. Insertion only steers the top's clock tree, so its error
# counts either way.
OPTIMISM = {
    "setup": -1, "hold": -1, "late": -1, "early": 1, "pulse": -1, "period": -1,
    "insertion_min": 0, "insertion_max": 0,
}

# Limits in ns, optimistic and pessimistic. The model's pulse width leaves out
# the reconvergence credit of the block's tree, which costs the top nothing
# while its half period is several times the requirement.
LIMITS = {
    "setup": (0.010, 0.050), "hold": (0.010, 0.050), "late": (0.010, 0.050), "early": (0.010, 0.050),
    "period": (0.010, 0.050), "pulse": (0.010, 0.500), "insertion_min": (0.020, 0.020),
    "insertion_max": (0.020, 0.020),
}

SECTIONS = ("pins", "ports", "insertion", "pulses")
ROW = re.compile(r"(\w+)\s+(\S+)\s+(\S+)\s+(-?\d+\.\d+)(?:\s+(.*))?")

failures = []


def fail(text):
    print(f"FAIL {text}")
    failures.append(text)


def read_report(path, side, corner, mode):
    """Rows by (kind, port, clock), or None where the report can't be used."""
    if not path.is_file():
        fail(f"{side} {corner}: no report {path}")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[1:] != [side, corner, mode]:
        fail(f"{side} {corner}: {path} is not the {side} report at {corner} in {mode} mode")
        return None
    rows, section, count, seen = {}, None, 0, set()
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] == "section" and len(words) == 2 and section is None:
            section, count = words[1], 0
        elif words[0] == "end" and len(words) == 3 and words[1] == section:
            if words[2] != str(count):
                fail(f"{side} {corner}: section {section} can't be parsed, {count} rows for {words[2]} written")
                return None
            seen.add(section)
            section = None
        elif section and (match := ROW.fullmatch(line.strip())):
            kind, port, clock, value, detail = match.groups()
            rows[kind, port, clock] = (float(value), detail or "")
            count += 1
        else:
            fail(f"{side} {corner}: section {section or '(none)'} can't be parsed at: {line.strip()}")
            return None
    missing = [name for name in SECTIONS if name not in seen]
    if missing:
        fail(f"{side} {corner}: section {', '.join(missing)} missing or unfinished in {path}")
        return None
    return rows


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def describe(optimism, sign):
    if not sign:
        return f"off by {optimism:.3f}"
    if abs(optimism) < 0.0005:
        return "equal"
    return f"{'optimistic' if optimism > 0 else 'pessimistic'} by {abs(optimism):.3f}"


def compare(corner, block, model):
    """Arcs by group, kind and clock; the model's arcs where the block has a bound; ports without arcs."""
    pins = {port: detail for (kind, port, _), (_, detail) in block.items() if kind == "pin"}
    model_pins = {port: detail for (kind, port, _), (_, detail) in model.items() if kind == "pin"}
    if pins != model_pins:
        odd = sorted(set(pins.items()) ^ set(model_pins.items()))
        fail(f"{corner}: ports of model and block differ: {' '.join(f'{p} {d}' for p, d in odd[:6])}")
    loose = sorted(port for port in pins if group_of(port) is None)
    if loose:
        fail(f"{corner}: ports in no group: {' '.join(loose[:6])}")

    bounds = {(port, clock): value for (kind, port, clock), (value, _) in block.items() if kind == "bound"}
    arcs, exceptions = {}, {}
    timed = {port for (kind, port, _) in set(block) | set(model) if kind != "pin"}
    for key in sorted(set(block) | set(model)):
        kind, port, clock = key
        if kind not in OPTIMISM:
            continue
        group = group_of(port) or "no group"
        if key not in model:
            fail(f"{group} {corner} {kind}: arc missing for {port} from {clock}, the block needs {block[key][0]:.3f} ns")
            continue
        if key not in block:
            if (port, clock) in bounds:
                exceptions.setdefault((group, kind), []).append((port, clock, model[key][0], bounds[port, clock]))
            else:
                fail(f"{group} {corner} {kind}: the model has an arc for {port} from {clock} where the block has no path")
            continue
        ours, theirs = model[key][0], block[key][0]
        sign = OPTIMISM[kind]
        optimistic, pessimistic = LIMITS[kind]
        if sign:
            optimism = sign * (ours - theirs)
            over = optimism > optimistic or -optimism > pessimistic
            limits = f"limits {optimistic:.3f} optimistic, {pessimistic:.3f} pessimistic"
        else:
            optimism = abs(ours - theirs)
            over = optimism > optimistic
            limits = f"limit {optimistic:.3f}"
        arcs.setdefault((group, kind, clock), []).append((port, ours, theirs, optimism, sign))
        if over:
            fail(f"{group} {corner} {kind}: {port} model {ours:.3f}, block {theirs:.3f} ns, "
                 f"{describe(optimism, sign)} ns ({limits})")
    silent = sorted(port for port in pins if port not in timed)
    return arcs, exceptions, silent


def print_corner(corner, block, arcs, exceptions, silent):
    print(f"\n{corner}: tightest figure of each group, and its worst difference, model against block (ns)")
    print(f"{'group':<14} {'arc':<14} {'clock':<8} {'arcs':>5} {'model':>8} {'block':>8}  "
          f"{'worst port':<14} {'model':>8} {'block':>8}  for the top")
    for name, _ in GROUPS:
        keys = sorted(key for key in arcs if key[0] == name)
        if not keys:
            print(f"{name:<14} {'-':<14} {'-':<8} {0:5d}")
        for key in keys:
            rows = arcs[key]
            tightest = min if key[1] in ("early", "insertion_min") else max
            port, ours, theirs, optimism, sign = max(rows, key=lambda row: abs(row[3]))
            print(f"{name:<14} {key[1]:<14} {key[2]:<8} {len(rows):5d} {tightest(row[1] for row in rows):8.3f} "
                  f"{tightest(row[2] for row in rows):8.3f}  {port:<14} {ours:8.3f} {theirs:8.3f}  {describe(optimism, sign)}")
    for (group, kind), entries in sorted(exceptions.items()):
        ports = sorted({re.sub(r"\[\d+\]", "[*]", port) for port, *_ in entries})
        clocks = sorted({clock for _, clock, _, _ in entries})
        values = [ours for _, _, ours, _ in entries]
        print(f"note: {group} {corner}: {' '.join(ports)} has {kind} arcs from {' '.join(clocks)} "
              f"({min(values):.3f} to {max(values):.3f} ns) in the model, and only a set_max_delay bound "
              f"in the block ({min(slack for *_, slack in entries):.3f} ns of slack or more)")
    if silent:
        print(f"note: {corner}: no arc in model or block for {' '.join(silent)}")
    for clock in sorted({clock for (kind, _, clock) in block if kind == "derated_min"}):
        early, late = block["derated_min", clock, clock][0], block["derated_max", clock, clock][0]
        print(f"note: {clock} {corner}: the block's insertion with its derates spans {early:.3f} to {late:.3f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, type=Path, help="folder of block_CORNER.rpt")
    parser.add_argument("--model", required=True, type=Path, help="folder of model_CORNER.rpt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--mode", default="func", help="the block's mode; the model is written in func mode")
    args = parser.parse_args()

    total = 0
    for corner in args.corners:
        block = read_report(args.block / f"block_{corner}.rpt", "block", corner, args.mode)
        model = read_report(args.model / f"model_{corner}.rpt", "model", corner, "func")
        if block is None or model is None:
            continue
        arcs, exceptions, silent = compare(corner, block, model)
        total += sum(len(rows) for rows in arcs.values())
        print_corner(corner, block, arcs, exceptions, silent)

    print(f"\nmodel-arcs: {total} arcs compared, {len(failures)} failed")
    if failures or not total:
        print("FAIL model-arcs" + ("" if total else ": nothing compared"))
        return 1
    print("PASS model-arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
