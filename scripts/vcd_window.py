"""Cut the idle window out of a VCD of the workload run.

The window opens at the first configuration word on stream 0 (valid with wire 255) and
closes at the first hit word on any stream (valid with another wire). In between, both
clocks run and the block sees configuration words alone. The cut file starts with every
signal's value at the opening, so a power tool reads duty and toggle rates over the window.
"""
import argparse
import sys

CONFIG_WIRE = 255
STREAMS = 4


def read_header(source, scope):
    """Header lines of the named scope and those around it, the codes of its wires and
    registers, and the codes of its stream ports. Other scopes and kinds are left out."""
    header = []
    path = []
    target = scope.split(".")
    kept = set()
    codes = {}
    wanted = {f"hit{stream}_valid": ("valid", stream) for stream in range(STREAMS)}
    wanted.update({f"hit{stream}_data": ("data", stream) for stream in range(STREAMS)})
    for line in source:
        words = line.split()
        if not words:
            continue
        inside = path[:len(target)] == target
        if words[0] == "$scope":
            path.append(words[2])
            if path[:len(target)] == target or target[:len(path)] == path:
                header.append(line)
        elif words[0] == "$upscope":
            if path[:len(target)] == target or target[:len(path)] == path:
                header.append(line)
            path.pop()
        elif words[0] == "$var":
            # the SRAM model's real-valued times are no signals
            if inside and words[1] in ("wire", "reg", "logic", "bit"):
                header.append(line)
                kept.add(words[3])
                if path == target and words[4] in wanted:
                    codes[words[3]] = wanted[words[4]]
        elif words[0] == "$enddefinitions":
            header.append(line)
            return header, kept, codes
        elif not path:
            header.append(line)
    raise SystemExit("vcd_window: the VCD ends inside its header")


def word_kind(valid, data):
    """'hit' or 'config' for the word on the ports, or None without valid."""
    if valid != "1":
        return None
    if len(data) < 32 or any(bit not in "01" for bit in data[:8]):
        return "hit"
    return "config" if int(data[:8], 2) == CONFIG_WIRE else "hit"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the block's scope, such as dedx_trigger_tb.dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.vcd) as source:
        header, kept_codes, codes = read_header(source, arguments.scope)
        if len(codes) != 2 * STREAMS:
            raise SystemExit(f"vcd_window: found {len(codes)} of {2 * STREAMS} stream ports in {arguments.scope}")
        values = {}
        ports = {(kind, stream): "x" for kind, stream in codes.values()}
        start = None
        end = None
        time = 0
        kept = []

        def check(at):
            nonlocal start, end
            for stream in range(STREAMS):
                kind = word_kind(ports[("valid", stream)], ports[("data", stream)].rjust(32, "0"))
                if kind == "config" and stream == 0 and start is None:
                    start = at
                elif kind == "hit" and start is not None and end is None:
                    end = at

        for line in source:
            if line.startswith("#"):
                check(time)
                if end is not None:
                    break
                time = int(line[1:])
                if start is not None:
                    kept.append(line)
                continue
            text = line.strip()
            if not text or text.startswith("$"):
                continue
            if text[0] in "bBrR":
                value, code = text[1:].split()
            else:
                value, code = text[0], text[1:]
            if code not in kept_codes:
                continue
            if start is None:
                values[code] = (text[0] if text[0] in "bBrR" else "", value)
            else:
                kept.append(line)
            if code in codes:
                ports[codes[code]] = value
        if start is None or end is None:
            raise SystemExit(f"vcd_window: no window found (opening {start}, closing {end})")

    with open(arguments.out, "w") as out:
        out.writelines(header)
        out.write(f"#{start}\n$dumpvars\n")
        for code, (prefix, value) in values.items():
            out.write(f"{prefix}{value} {code}\n" if prefix else f"{value}{code}\n")
        out.write("$end\n")
        out.writelines(kept)
        out.write(f"#{end}\n")
    print(f"vcd_window: {start / 1000:.1f} to {end / 1000:.1f} ns, {(end - start) / 1000:.1f} ns")


if __name__ == "__main__":
    sys.exit(main())
