#!/usr/bin/env python3
import math
import os
import shlex
import subprocess
import sys
import time
from collections import Counter

ECO_HOME = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(ECO_HOME)


class DefError(Exception):
    pass


def fail(message):
    sys.exit("held_route: " + message)


def flow_value(expression):
    """A value of the flow's setup and floorplan settings, from tclsh."""
    flow = os.path.join(ROOT, "flow")
    script = "source {%s/setup.tcl}; source {%s/settings/floorplan.tcl}; puts %s" % (flow, flow, expression)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail("flow settings: " + result.stderr.strip())
    return result.stdout.strip()


class Tech:
    """Layers from the bottom up, wire width, end extension and least spacing of each routing layer,
    and the metal of each via, in database units."""

    def __init__(self, path, units):
        self.layers, self.widths, self.extensions, self.spacings = [], {}, {}, {}
        self.vias = {}
        routing = set()
        block = name = None
        table = False
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if block is None:
                    if words[-1] != ";":
                        block, name = words[0], words[1] if len(words) > 1 else words[0]
                        table = False
                        if block == "LAYER":
                            self.layers.append(name)
                        elif block == "VIA":
                            self.vias[name] = []
                    continue
                if words[0] == "END" and (len(words) == 1 or words[1] == name):
                    block = None
                elif block == "LAYER":
                    value = words[1] if len(words) > 1 else ""
                    if words[:2] == ["TYPE", "ROUTING"]:
                        routing.add(name)
                    elif words[0] == "WIDTH" and words[-1] == ";" and len(words) == 3 and name not in self.widths:
                        self.widths[name] = round(float(value) * units)
                    elif words[0] == "WIREEXTENSION":
                        self.extensions[name] = round(float(value) * units)
                    elif words[0] == "SPACINGTABLE":
                        table = True
                    elif words[0] == "SPACING" and len(words) == 3 and name not in self.spacings:
                        self.spacings[name] = round(float(value) * units)
                    elif table and words[0] == "WIDTH" and name not in self.spacings:
                        self.spacings[name] = round(float(words[2]) * units)
                elif block == "VIA":
                    if words[0] == "LAYER":
                        via_layer = words[1]
                    elif words[0] == "RECT":
                        x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
                        self.vias[name].append((via_layer, x1, y1, x2, y2))
        self.widths = {layer: width for layer, width in self.widths.items() if layer in routing}

    def via_layers(self, name):
        if name not in self.vias:
            raise DefError("via %s is not in the technology LEF" % name)
        return sorted({shape[0] for shape in self.vias[name]}, key=self.layers.index)

    def via_metal(self, name, x, y):
        """Rectangles of a via's metal (not its cut) placed at x, y."""
        return [("rect", layer, x + x1, y + y1, x + x2, y + y2)
                for layer, x1, y1, x2, y2 in self.vias[name] if layer in self.widths]


# DEF sections and net entries
def section(lines, name):
    """Index of the head line 'NAME count ;' and of 'END NAME'."""
    head = None
    for index, line in enumerate(lines):
        if head is None and line.startswith(name + " ") and line.rstrip().endswith(";"):
            head = index
        elif head is not None and line.rstrip() == "END " + name:
            return head, index
    raise DefError("no %s section" % name)


def entries(lines, head, end):
    """Net entries of a section as (name, first line, line after)."""
    found = []
    index = head + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            raise DefError("line %d: expected a net: %s" % (index + 1, lines[index][:80]))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError("line %d: net without ';'" % (first + 1))
        index += 1
        found.append((lines[first].split()[1], first, index))
    return found


def net_texts(lines):
    head, end = section(lines, "NETS")
    return {name: "".join(lines[first:after]) for name, first, after in entries(lines, head, end)}


def parse_net(text):
    """Pins, attributes and route statements of one NETS entry."""
    tokens = text.split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError("not a net entry: %s" % text[:80])
    name = tokens[1]
    pins, attributes, statements = [], {}, []
    index = 2
    while tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise DefError("%s: pin not understood near %s" % (name, tokens[index:index + 5]))
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError("%s: unexpected %s" % (name, tokens[index]))
        keyword = tokens[index + 1]
        if keyword in ("USE", "NONDEFAULTRULE"):
            attributes[keyword] = tokens[index + 2]
            index += 3
        elif keyword == "ROUTED":
            index = parse_routing(name, tokens, index + 2, statements)
        else:
            raise DefError("%s: net attribute + %s is not handled" % (name, keyword))
    return name, pins, attributes, statements


def parse_routing(name, tokens, index, statements):
    """Statements 'layer [TAPER] ( x y )' followed by points, a via or a RECT."""
    while True:
        layer = tokens[index]
        index += 1
        taper = tokens[index] == "TAPER"
        if taper:
            index += 1
        elements = []
        while tokens[index] not in ("NEW", ";", "+"):
            word = tokens[index]
            if word == "(":
                if tokens[index + 3] != ")":
                    raise DefError("%s: point with extension or mask: %s" % (name, tokens[index:index + 5]))
                elements.append(("point", tokens[index + 1], tokens[index + 2]))
                index += 4
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError("%s: RECT not understood" % name)
                elements.append(("rect", *map(int, tokens[index + 2:index + 6])))
                index += 7
            elif word in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE", "SHAPE"):
                raise DefError("%s: %s in routing is not handled" % (name, word))
            else:
                elements.append(("via", word))
                index += 1
        statements.append((layer, taper, elements))
        if tokens[index] != "NEW":
            return index
        index += 1


def nondefault_rules(lines):
    """Width, wire extension and spacing of each layer of each rule in NONDEFAULTRULES."""
    rules = {}
    try:
        head, end = section(lines, "NONDEFAULTRULES")
    except DefError:
        return rules
    tokens = " ".join(lines[head + 1:end]).split()
    index = 0
    while index < len(tokens):
        if tokens[index] == "-":
            rule = tokens[index + 1]
            rules[rule] = {}
            index += 2
        elif tokens[index:index + 2] == ["+", "LAYER"]:
            layer = tokens[index + 2]
            values = {}
            index += 3
            while index < len(tokens) and tokens[index] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                values[tokens[index]] = int(tokens[index + 1])
                index += 2
            if "DIAGWIDTH" in values:
                raise DefError("rule %s: DIAGWIDTH is not handled" % rule)
            rules[rule][layer] = values
        else:
            index += 1
    return rules


def def_via_layers(lines):
    """Layers of each via of the VIAS section."""
    vias = {}
    try:
        head, end = section(lines, "VIAS")
    except DefError:
        return vias
    for line in lines[head + 1:end]:
        words = line.split()
        if words and words[0] == "-" and "LAYERS" in words:
            at = words.index("LAYERS")
            vias[words[1]] = words[at + 1:at + 4]
    return vias


class Geometry:
    def __init__(self, tech, rules, def_vias):
        self.tech = tech
        self.rules = rules
        self.def_vias = def_vias

    def via_layers(self, name):
        if name in self.def_vias:
            return sorted(self.def_vias[name], key=self.tech.layers.index)
        return self.tech.via_layers(name)

    def wire_size(self, layer, rule, taper):
        """Width and end extension of a regular wire."""
        values = self.rules.get(rule, {}).get(layer) if rule and not taper else None
        if values:
            return values["WIDTH"], values.get("WIREEXT", values["WIDTH"] // 2)
        width = self.tech.widths[layer]
        return width, self.tech.extensions.get(layer, width // 2)

    def shapes(self, name, rule, statements):
        """Rectangles ('rect', layer, x1, y1, x2, y2) and vias ('via', name, x, y) of a net's routing."""
        result = []
        for layer, taper, elements in statements:
            if layer not in self.tech.widths:
                raise DefError("%s: no width for layer %s" % (name, layer))
            width, extension = self.wire_size(layer, rule, taper)
            if width % 2:
                raise DefError("%s: odd wire width %d on %s" % (name, width, layer))
            half = width // 2
            if len(elements) < 2 or elements[0][0] != "point" or "*" in elements[0][1:]:
                raise DefError("%s: routing on %s is not a point followed by more" % (name, layer))
            x, y = int(elements[0][1]), int(elements[0][2])
            for position, element in enumerate(elements[1:], 1):
                if element[0] == "point":
                    nx = x if element[1] == "*" else int(element[1])
                    ny = y if element[2] == "*" else int(element[2])
                    if ny == y and nx != x:
                        result.append(("rect", layer, min(x, nx) - extension, y - half, max(x, nx) + extension, y + half))
                    elif nx == x and ny != y:
                        result.append(("rect", layer, x - half, min(y, ny) - extension, x + half, max(y, ny) + extension))
                    else:
                        raise DefError("%s: segment (%d %d) (%d %d) is no straight line" % (name, x, y, nx, ny))
                    x, y = nx, ny
                elif position != len(elements) - 1:
                    raise DefError("%s: routing goes on after a %s" % (name, element[0]))
                elif element[0] == "rect":
                    dx1, dy1, dx2, dy2 = element[1:]
                    result.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
                else:
                    result.append(("via", element[1], x, y))
        return result

    def metal(self, shapes):
        """Wire rectangles and the metal of the vias."""
        rects = []
        for shape in shapes:
            if shape[0] == "rect":
                rects.append(shape)
            elif shape[1] in self.def_vias:
                raise DefError("metal of generated via %s is not known" % shape[1])
            else:
                rects.extend(self.tech.via_metal(*shape[1:]))
        return rects


# held nets as special nets
def special_pieces(shapes):
    """Shapes as a special net can hold them."""
    # The DEF reader stores a special rectangle as a wire on its centre line, and
    # refuses one with two odd sides (75 by 95 on the clock nets). Such a patch
    # becomes two overlapping rectangles, each one unit narrower.
    pieces = []
    for shape in shapes:
        if shape[0] == "rect" and (shape[4] - shape[2]) % 2 and (shape[5] - shape[3]) % 2:
            kind, layer, x1, y1, x2, y2 = shape
            if x2 - x1 > 1:
                pieces += [(kind, layer, x1, y1, x2 - 1, y2), (kind, layer, x1 + 1, y1, x2, y2)]
            elif y2 - y1 > 1:
                pieces += [(kind, layer, x1, y1, x2, y2 - 1), (kind, layer, x1, y1 + 1, x2, y2)]
            else:
                raise DefError("rectangle of one unit on %s at (%d %d)" % (layer, x1, y1))
        else:
            pieces.append(shape)
    return pieces


def special_entry(name, pins, attributes, pieces, geometry):
    """A held net as a SPECIALNETS entry."""
    head = "    - %s" % name
    for component, pin in pins:
        head += " ( %s %s )" % (component, pin)
    lines = [head + "\n"]
    for piece in pieces:
        if piece[0] == "rect":
            lines.append("      + RECT %s ( %d %d ) ( %d %d )\n" % piece[1:])
    # special nets take vias only within routed wiring, on the via's bottom layer
    keyword = "+ ROUTED"
    for piece in pieces:
        if piece[0] == "via":
            bottom = geometry.via_layers(piece[1])[0]
            lines.append("      %s %s 0 ( %d %d ) %s\n" % (keyword, bottom, piece[2], piece[3], piece[1]))
            keyword = "NEW"
    if "USE" in attributes:
        lines.append("      + USE %s\n" % attributes["USE"])
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def special_shapes(lines, names):
    """Shapes of the named special nets, from RECT statements or flush-ended special wires."""
    head, end = section(lines, "SPECIALNETS")
    result = {}
    for name, first, after in entries(lines, head, end):
        if name not in names:
            continue
        tokens = "".join(lines[first:after]).split()
        shapes = Counter()
        index = tokens.index("+")
        while tokens[index] != ";":
            if tokens[index] in ("+", "NEW") and tokens[index + 1] == "USE":
                index += 3
            elif tokens[index:index + 2] == ["+", "RECT"]:
                x1, y1, x2, y2 = (int(tokens[index + k]) for k in (4, 5, 8, 9))
                shapes[("rect", tokens[index + 2], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
                index += 11
            elif tokens[index] == "NEW" or tokens[index:index + 2] == ["+", "ROUTED"]:
                index += 1 if tokens[index] == "NEW" else 2
                layer, width = tokens[index], int(tokens[index + 1])
                index += 2
                if tokens[index:index + 2] == ["+", "SHAPE"]:
                    index += 3
                points = []
                while tokens[index] == "(":
                    if tokens[index + 3] != ")":
                        raise DefError("special net %s: point not understood" % name)
                    points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                    index += 4
                if len(points) == 1 and tokens[index] not in ("+", "NEW", ";"):
                    shapes[("via", tokens[index], *points[0])] += 1
                    index += 1
                elif len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    half = width // 2
                    if y1 == y2 and x1 != x2:
                        shapes[("rect", layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)] += 1
                    elif x1 == x2 and y1 != y2:
                        shapes[("rect", layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))] += 1
                    else:
                        raise DefError("special net %s: wire %s not understood" % (name, points))
                else:
                    raise DefError("special net %s: wiring not understood near %s" % (name, tokens[index - 6:index + 2]))
            else:
                raise DefError("special net %s: %s not understood" % (name, tokens[index:index + 3]))
        result[name] = shapes
    return result


# non-default spacing of held nets
def rule_spacing(geometry, rule, layer):
    """Extra spacing that a rule asks for on a layer over the least spacing."""
    values = geometry.rules.get(rule, {}).get(layer, {})
    return max(0, values.get("SPACING", 0) - geometry.tech.spacings.get(layer, 0))


def gap(a, b):
    dx = max(0, a[2] - b[4], b[2] - a[4])
    dy = max(0, a[3] - b[5], b[3] - a[5])
    return math.hypot(dx, dy)


def run_layout(script, log, environment):
    command = os.environ.get("ECO_LAYOUT_RUN")
    if not command:
        fail("ECO_LAYOUT_RUN names no layout command")
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(command) + [script], stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}, cwd=ROOT).returncode
    if status != 0:
        with open(log) as text:
            sys.stderr.write("".join(text.readlines()[-20:]))
        fail("%s failed, see %s" % (os.path.basename(script), log))


def read_lines(path):
    with open(path) as text:
        return text.readlines()


def outside_nets(lines):
    head, end = section(lines, "NETS")
    return lines[:head] + lines[end:]


def upper_wiring(geometry, release_nets, touched, top_layer):
    """Shapes of each touched net above the top layer in the release."""
    layers = geometry.tech.layers
    upper = Counter()
    for name in sorted(touched & set(release_nets)):
        for shape in geometry.shapes(name, None, parse_net(release_nets[name])[3]):
            shape_layers = geometry.via_layers(shape[1]) if shape[0] == "via" else [shape[1]]
            if any(layers.index(layer) > layers.index(top_layer) for layer in shape_layers):
                upper[name] += 1
    return upper


def hold_nets(patched, touched, geometry, route_layers):
    """The scratch DEF, the shapes of each held net and the held metal under non-default rules."""
    nets_head, nets_end = section(patched, "NETS")
    special_head, special_end = section(patched, "SPECIALNETS")
    held_lines, free_lines, held_shapes, rule_metal = [], [], {}, []
    for name, first, after in entries(patched, nets_head, nets_end):
        name, pins, attributes, statements = parse_net("".join(patched[first:after]))
        if name in touched:
            if statements:
                raise DefError("touched net %s still has wiring in patched.def" % name)
            free_lines.extend(patched[first:after])
            continue
        shapes = geometry.shapes(name, attributes.get("NONDEFAULTRULE"), statements)

        # A special net has no non-default rule, so the router would keep only the
        # least spacing from a held clock wire. The net gets a copy of its metal
        # widened by the rule's extra spacing, which keeps new wires as far away
        # as the rule asks. The router counts the copy's overlaps with other held
        # nets as violations, so only violations of touched nets count.
        rule = attributes.get("NONDEFAULTRULE")
        widened = []
        if rule:
            for rect in geometry.metal(shapes):
                extra = rule_spacing(geometry, rule, rect[1])
                if extra and rect[1] in route_layers:
                    rule_metal.append((name, rule, rect))
                    widened.append(("rect", rect[1], rect[2] - extra, rect[3] - extra, rect[4] + extra, rect[5] + extra))

        pieces = special_pieces(shapes + widened)
        held_shapes[name] = Counter(pieces)
        held_lines.extend(special_entry(name, pins, attributes, pieces, geometry))

    special_count = int(patched[special_head].split()[1]) + len(held_shapes)
    scratch = (patched[:special_head]
               + ["SPECIALNETS %d ;\n" % special_count] + patched[special_head + 1:special_end] + held_lines
               + patched[special_end:nets_head]
               + ["NETS %d ;\n" % len(touched)] + free_lines + patched[nets_end:])
    return scratch, held_shapes, rule_metal


def router_violations(path, touched):
    """Violations left by the router, split by whether a touched net is among their sources."""
    violations = Counter()
    with open(path) as text:
        for line in text:
            if line.strip().startswith("srcs:"):
                sources = {word[4:] for word in line.split()[1:] if word.startswith("net:")}
                violations["touched" if sources & touched else "held"] += 1
    return violations


def splice(patched, routed, scratch, touched, held_shapes):
    """The patched DEF with the touched nets taken from the routed one."""
    routed_nets = net_texts(routed)
    patched_nets = net_texts(patched)
    if set(routed_nets) != touched:
        raise DefError("routed.def holds nets %s" % sorted(set(routed_nets) ^ touched))
    for name in touched:
        _, pins, attributes, _ = parse_net(routed_nets[name])
        _, patched_pins, patched_attributes, _ = parse_net(patched_nets[name])
        if sorted(pins) != sorted(patched_pins) or attributes != patched_attributes:
            raise DefError("net %s changed pins or attributes in the routing session" % name)
    scratch_components = section(scratch, "COMPONENTS")
    routed_components = section(routed, "COMPONENTS")
    if scratch[scratch_components[0]:scratch_components[1]] != routed[routed_components[0]:routed_components[1]]:
        raise DefError("the routing session changed the components")
    moved = [name for name, shapes in special_shapes(routed, set(held_shapes)).items() if shapes != held_shapes[name]]
    if moved:
        raise DefError("held nets changed in the routing session: %s" % sorted(moved)[:10])

    nets_head, nets_end = section(patched, "NETS")
    net_list = entries(patched, nets_head, nets_end)
    final = patched[:net_list[0][1]]
    for name, first, after in net_list:
        final.append(routed_nets[name] if name in touched else "".join(patched[first:after]))
    return final + patched[nets_end:]


def held_nets_kept(final, patched, release, touched):
    """Counts of nets identical to the patched DEF and to the release, failing on any other change."""
    final_nets = net_texts(final)
    patched_nets = net_texts(patched)
    if outside_nets(final) != outside_nets(patched) or set(final_nets) != set(patched_nets):
        raise DefError("final.def differs from patched.def outside the touched nets")
    changed = [name for name, text in patched_nets.items() if name not in touched and final_nets[name] != text]
    if changed:
        raise DefError("final.def changed held nets: %s" % changed[:10])
    counts = {"patched": len(patched_nets) - len(touched)}
    if release:
        release_nets = net_texts(release)
        changed = [name for name, text in release_nets.items() if name not in touched and final_nets.get(name) != text]
        if changed:
            raise DefError("nets that are not touched differ from the release: %s" % changed[:10])
        if outside_nets(release) != outside_nets(final):
            raise DefError("final.def differs from the release outside NETS")
        counts["release"] = len(release_nets) - len(touched & set(release_nets))
    return counts, final_nets


def main():
    if not os.environ.get("ECO_DIR"):
        fail("ECO_DIR names no folder")
    eco_dir = os.path.abspath(os.environ["ECO_DIR"])
    release_def = os.environ.get("ECO_RELEASE_DEF", os.path.join(ROOT, "build", "flow", "final.def"))
    top_layer = os.environ.get("ECO_TOP_LAYER", "met3")
    scratch_def = os.path.join(eco_dir, "scratch.def")
    routed_def = os.path.join(eco_dir, "routed.def")
    final_def = os.path.join(eco_dir, "final.def")
    with open(os.path.join(eco_dir, "patch.rpt")) as text:
        report = [line.strip() for line in text]
    with open(os.path.join(eco_dir, "touched_nets.txt")) as text:
        touched = set(text.read().split())
    if not touched:
        fail("no touched nets")
    times = {}
    began = time.time()

    # kit and rules
    patched = read_lines(os.path.join(eco_dir, "patched.def"))
    units = int(next(line.split()[3] for line in patched if line.startswith("UNITS DISTANCE MICRONS")))
    tech = Tech(flow_value("$tech_lef"), units)
    geometry = Geometry(tech, nondefault_rules(patched), def_via_layers(patched))
    bottom_layer = flow_value("[lindex $signal_layers 0]")
    route_layers = tech.layers[tech.layers.index(bottom_layer):tech.layers.index(top_layer) + 1]

    # Rerouting drops a touched net's wires above the top layer, which would
    # change those masks, so such a patch stops here unless that is accepted.
    release = read_lines(release_def) if os.path.exists(release_def) else None
    if release:
        upper = upper_wiring(geometry, net_texts(release), touched, top_layer)
        report.append("touched nets with wiring above %s in the release %d" % (top_layer, len(upper)))
        if upper and os.environ.get("ECO_UPPER_CHANGES") != "accept":
            fail("touched nets have wiring above %s in the release, which the reroute would remove: %s"
                 % (top_layer, ", ".join("%s (%d shapes)" % item for item in sorted(upper.items()))))
    else:
        report.append("no release DEF at %s, so nothing is compared with the release" % release_def)

    # scratch DEF
    # The router may move regular wires to make way and routes anew every net
    # with wire above its top layer, so every net but the touched ones becomes a
    # special net with its exact shapes, which the router leaves in place.
    start = time.time()
    scratch, held_shapes, rule_metal = hold_nets(patched, touched, geometry, route_layers)
    with open(scratch_def, "w") as text:
        text.writelines(scratch)
    times["scratch DEF"] = time.time() - start
    report.append("held nets %d, as %d shapes" % (len(held_shapes), sum(sum(shapes.values()) for shapes in held_shapes.values())))
    report.append("held wires widened for non-default spacing %d" % len(rule_metal))

    # routing session
    start = time.time()
    run_layout(os.path.join(ECO_HOME, "route_stage.tcl"), os.path.join(eco_dir, "route.log"),
               {"ECO_SCRATCH_DEF": scratch_def, "ECO_ROUTED_DEF": routed_def, "ECO_TOP_LAYER": top_layer})
    times["routing session"] = time.time() - start
    violations = router_violations(os.path.join(eco_dir, "route_drc.rpt"), touched)
    report.append("router violations of touched nets %d" % violations["touched"])
    report.append("router violations among held nets and their widened copies %d" % violations["held"])
    if violations["touched"]:
        fail("the router left %d violations on touched nets, see route_drc.rpt" % violations["touched"])

    # final DEF
    start = time.time()
    final = splice(patched, read_lines(routed_def), scratch, touched, held_shapes)
    report.append("held nets unchanged in the routing session %d" % len(held_shapes))
    with open(final_def, "w") as text:
        text.writelines(final)
    times["final DEF"] = time.time() - start

    counts, final_nets = held_nets_kept(read_lines(final_def), patched, release, touched)
    report.append("held nets identical to patched.def %d" % counts["patched"])
    if "release" in counts:
        report.append("untouched nets identical to the release %d" % counts["release"])

    # layers of the touched nets
    used = Counter()
    touched_metal = []
    for name in sorted(touched):
        _, _, attributes, statements = parse_net(final_nets[name])
        shapes = geometry.shapes(name, attributes.get("NONDEFAULTRULE"), statements)
        touched_metal.extend(geometry.metal(shapes))
        for shape in shapes:
            if shape[0] == "via":
                layers = geometry.via_layers(shape[1])
                used[layers[1] if len(layers) == 3 else shape[1]] += 1
            else:
                used[shape[1]] += 1
    report.append("layers of the touched nets (wires and patches, or vias)")
    for layer in sorted(used, key=tech.layers.index):
        report.append("  %-5s %d" % (layer, used[layer]))
    problems = []
    above = [layer for layer in used if tech.layers.index(layer) > tech.layers.index(top_layer)]
    if above:
        problems.append("touched nets use %s, above %s" % (" ".join(above), top_layer))

    # distance of the touched nets to held wires under non-default rules
    reach = max([values.get("SPACING", 0) for rule in geometry.rules.values() for values in rule.values()] + [0])
    near = (min(rect[2] for rect in touched_metal) - reach, min(rect[3] for rect in touched_metal) - reach,
            max(rect[4] for rect in touched_metal) + reach, max(rect[5] for rect in touched_metal) + reach)
    close = []
    for name, rule, held in rule_metal:
        if held[4] < near[0] or held[2] > near[2] or held[5] < near[1] or held[3] > near[3]:
            continue
        spacing = geometry.rules[rule][held[1]]["SPACING"]
        if any(rect[1] == held[1] and gap(rect, held) < spacing for rect in touched_metal):
            close.append("%s on %s at (%d %d)" % (name, held[1], held[2], held[3]))
    report.append("held wires of non-default rules nearer to touched nets than their spacing %d" % len(close))
    if close:
        problems.append("touched nets come too near non-default wires: %s" % ", ".join(close[:5]))

    # final database and checks
    start = time.time()
    check_log = os.path.join(eco_dir, "check.log")
    run_layout(os.path.join(ECO_HOME, "check_stage.tcl"), check_log, {"ECO_FINAL_DEF": final_def})
    times["final database and checks"] = time.time() - start

    # every line of the check stage and its hook that starts with 'eco:' ends in a fault count
    with open(check_log) as text:
        checks = [line[5:].strip() for line in text if line.startswith("eco: ")]
    report.extend(checks)
    problems.extend("final.def has %s, see check.log" % line for line in checks if line.split()[-1] != "0")

    for step, seconds in times.items():
        report.append("time of %s %.1f s" % (step, seconds))
    report.append("time in all %.1f s" % (time.time() - began))
    report.extend("FAIL " + problem for problem in problems)
    with open(os.path.join(eco_dir, "eco.rpt"), "w") as text:
        text.write("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        fail(str(error))
