"""Power shares from the tables of scripts/power_breakdown.tcl.

The workload table gives each cell's power; the clock table, made with every pin off the
clock network held still, gives what the clock network and the clock pins alone draw.
"""
import argparse
import csv
import sys
from collections import defaultdict

SRAM_ALLOWANCE_MW = 4.0


def read_table(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise SystemExit(f"power_report: {path} has no rows")
    for row in rows:
        for field in ("internal_w", "switching_w", "leakage_w"):
            row[field] = float(row[field]) * 1e3
    return rows


def total(row):
    return row["internal_w"] + row["switching_w"] + row["leakage_w"]


def shares(rows, clocks):
    """Shares in mW, keyed as in the specification's table."""
    clock_pins = defaultdict(float)
    for row in clocks:
        if row["kind"] == "register":
            clock_pins[(row["domain"], row["gated"])] += row["internal_w"]
    result = defaultdict(float)
    for row in rows:
        kind = row["kind"]
        if kind == "sram":
            result["sram view"] += total(row) - row["leakage_w"]
        elif kind == "clock_tree" and row["domain"] == "clk_hit":
            result["clk_hit tree"] += total(row) - row["leakage_w"]
        elif kind in ("clock_tree", "clock_gate", "clock_controller", "clock_scan"):
            result["clock gates, controllers, other trees"] += total(row) - row["leakage_w"]
        elif kind == "register":
            result["registers"] += total(row) - row["leakage_w"]
        else:
            result[kind] += total(row) - row["leakage_w"]
        result["leakage"] += row["leakage_w"]
    srams = sum(1 for row in rows if row["kind"] == "sram")
    result["sram allowance"] = srams * SRAM_ALLOWANCE_MW
    ungated = clock_pins[("clk_hit", "no")]
    result["clock pins, ungated clk_hit flops"] = ungated
    result["registers"] -= ungated
    count = sum(1 for row in clocks if row["kind"] == "register" and row["domain"] == "clk_hit" and row["gated"] == "no")
    return result, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True, help="workload table")
    parser.add_argument("--clocks", required=True, help="clock table of the same layout and activity")
    parser.add_argument("--units", action="store_true", help="also list logic power by unit")
    parser.add_argument("--added", action="store_true", help="also count the cells that layout added, by unit")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    clocks = read_table(arguments.clocks)
    if len(rows) != len(clocks):
        raise SystemExit("power_report: the two tables hold different cells")
    result, ungated_count = shares(rows, clocks)
    everything = sum(result.values())
    print(f"{'share':44s} {'mW':>8s}")
    for key, value in sorted(result.items(), key=lambda item: -item[1]):
        print(f"{key:44s} {value:8.2f}")
    print(f"{'total':44s} {everything:8.2f}")
    print(f"ungated clk_hit flops: {ungated_count}")

    counts = defaultdict(int)
    for row in rows:
        counts[row["kind"]] += 1
    print("cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    if arguments.added:
        added_cells(rows)

    if arguments.units:
        units = defaultdict(lambda: [0, 0.0])
        for row in rows:
            if row["kind"] == "logic":
                units[row["unit"]][0] += 1
                units[row["unit"]][1] += total(row)
        print(f"{'logic by unit':24s} {'cells':>6s} {'mW':>8s}")
        for unit, (count, value) in sorted(units.items(), key=lambda item: -item[1][1]):
            print(f"{unit:24s} {count:6d} {value:8.2f}")


def added_cells(rows):
    kinds = ("setup_repair", "hold_repair", "design_repair", "clock_tree", "port_buffer", "scan_enable",
             "antenna_buffer", "scan_output")
    table = defaultdict(lambda: defaultdict(int))
    for row in rows:
        if row["kind"] in kinds:
            table[row["unit"]][row["kind"]] += 1
    print(f"{'added cells by unit':24s} " + " ".join(f"{kind[:12]:>12s}" for kind in kinds))
    for unit in sorted(table, key=lambda name: -sum(table[name].values())):
        print(f"{unit:24s} " + " ".join(f"{table[unit][kind]:12d}" for kind in kinds))


if __name__ == "__main__":
    sys.exit(main())
