"""Print a LEF with the first port rectangle of one pin moved up."""
import re
import sys

path, pin, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
inside = False
moved = False
for line in open(path):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif inside and words[:1] == ["RECT"] and not moved:
        x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?[0-9.]+", line))
        line = f"        RECT {x0:g} {y0 + shift:g} {x1:g} {y1 + shift:g} ;\n"
        moved = True
    elif words[:2] == ["END", pin]:
        inside = False
    sys.stdout.write(line)
if not moved:
    sys.exit(f"move_pin: no rectangle of {pin} in {path}")
