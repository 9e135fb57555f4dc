"""Compare the pin shapes of a block abstract with those of a reference abstract.

Every signal and supply pin must be present in both, with the same direction and the same
port rectangles on the same layers.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--reference", required=True, help="abstract of the released block")
    arguments = parser.parse_args()

    built = pin_shapes(arguments.lef)
    reference = pin_shapes(arguments.reference)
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
