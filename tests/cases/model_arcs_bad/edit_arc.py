import re
import sys
from pathlib import Path

# The hold constraint of hit1_valid lowered by 0.1 ns, so that the model
# promises the top more hold margin than the block has.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
pin = text.index('pin("hit1_valid")')
kind = text.index("timing_type : hold_rising;", pin)
start = text.rindex("timing()", pin, kind)
depth, end = 0, text.index("{", start)
for end in range(end, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break


def lower(match):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number[0]) - 0.1:.5f}", match[0])


group = re.sub(r'values\(([^)]*)\)', lower, text[start:end])
if group == text[start:end]:
    sys.exit("no hold values found for hit1_valid")
target.write_text(text[:start] + group + text[end:])
