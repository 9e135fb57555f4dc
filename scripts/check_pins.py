"""Compare the pin shapes of a block abstract with those of a reference abstract.

Every signal and supply pin must be present in both, with the same direction and the same
port rectangles on the same layers. With --order, which suits a layout of another outline,
each signal pin must instead stand on the same edge and layer, in the same order along it.
"""
import argparse
import re
import sys


def pin_shapes(path):
    """{pin: (direction, sorted (layer, rectangle) pairs)} from a LEF macro."""
    pins = {}
    name = None
    direction = None
    layer = None
    shapes = []
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and name is None:
                name = words[1]
                direction = None
                shapes = []
            elif name is None:
                continue
            elif words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                numbers = re.findall(r"-?[0-9.]+", line)
                if len(numbers) != 4:
                    raise SystemExit(f"check_pins: {path}: unreadable line: {line.strip()}")
                shapes.append((layer, tuple(round(float(number), 3) for number in numbers)))
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                pins[name] = (direction, sorted(shapes))
                name = None
    if not pins:
        raise SystemExit(f"check_pins: {path} has no pins")
    return pins


def block_size(path):
    """(width, height) from the LEF macro's SIZE line."""
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                return float(words[1]), float(words[3])
    raise SystemExit(f"check_pins: {path} has no SIZE line")


def edge_order(path, pins):
    """{edge: [pin, ...]} along each edge, west and east from the south, south from the west."""
    width, height = block_size(path)
    edges = {}
    for pin, (direction, shapes) in pins.items():
        if not shapes:
            raise SystemExit(f"check_pins: {path}: pin {pin} has no shape")
        layer, (x0, y0, x1, y1) = shapes[0]
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            continue
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        edges.setdefault(edge, []).append((position, pin, layer))
    return {edge: [(pin, layer) for _, pin, layer in sorted(rows)] for edge, rows in edges.items()}


def compare_order(built_path, built, reference_path, reference):
    failures = 0
    built_edges = edge_order(built_path, built)
    reference_edges = edge_order(reference_path, reference)
    for edge in sorted(set(built_edges) | set(reference_edges)):
        ours = built_edges.get(edge, [])
        theirs = reference_edges.get(edge, [])
        if ours == theirs:
            continue
        failures += 1
        for index, (mine, other) in enumerate(zip(ours + [None] * len(theirs), theirs + [None] * len(ours))):
            if mine != other:
                print(f"FAIL pin order {edge}: position {index} holds {mine}, reference {other}")
                break
    pins = sum(len(rows) for rows in reference_edges.values())
    if failures:
        print(f"FAIL pin-order: {failures} edges differ from the reference")
        return 1
    counts = ", ".join(f"{edge} {len(rows)}" for edge, rows in sorted(reference_edges.items()))
    print(f"PASS pin-order: {pins} edge pins in the reference's order and layers ({counts})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--reference", required=True, help="abstract of the released block")
    parser.add_argument("--order", action="store_true", help="compare edges, layers and order only")
    arguments = parser.parse_args()

    built = pin_shapes(arguments.lef)
    reference = pin_shapes(arguments.reference)
    if arguments.order:
        missing = sorted(set(built) ^ set(reference))
        if missing:
            print(f"FAIL pin-order: pins in one abstract only: {missing[:4]}")
            return 1
        return compare_order(arguments.lef, built, arguments.reference, reference)
    failures = 0
    for pin in sorted(set(built) | set(reference)):
        if pin not in built:
            print(f"FAIL pin {pin}: missing from {arguments.lef}")
        elif pin not in reference:
            print(f"FAIL pin {pin}: not in the reference")
        elif built[pin][0] != reference[pin][0]:
            print(f"FAIL pin {pin}: direction {built[pin][0]}, reference {reference[pin][0]}")
        elif built[pin][1] != reference[pin][1]:
            print(f"FAIL pin {pin}: shapes differ, {built[pin][1][:2]} against {reference[pin][1][:2]}")
        else:
            continue
        failures += 1
    shapes = sum(len(value[1]) for value in reference.values())
    if failures:
        print(f"FAIL pin-shapes: {failures} of {len(reference)} pins differ from the reference")
        return 1
    print(f"PASS pin-shapes: {len(reference)} pins and {shapes} shapes equal to the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
