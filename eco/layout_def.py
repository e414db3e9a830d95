# ------------------------------------------------------------------------------
# layout_def.py: cells, ports and nets of a routed DEF
# ------------------------------------------------------------------------------

import re


class DefError(Exception):
    pass


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    """A DEF kept as text around its NETS section, with each net's entry
    whole, so that nets can be replaced and the rest written back unchanged."""

    def __init__(self, path):
        self.path = path
        self.head = []
        self.order = []
        self.entries = {}
        self.tail = []
        self.components = {}
        self.ports = {}
        self.units = None
        self.read()

    def read(self):
        section = None
        pending = []
        with open(self.path) as source:
            for line in source:
                if section == "NETS":
                    if line.startswith("END NETS"):
                        if pending:
                            raise DefError(f"{self.path}: net entry without its ';'")
                        section = "after"
                        self.tail.append(line)
                        continue
                    pending.append(line)
                    if line.rstrip().endswith(";"):
                        entry = "".join(pending)
                        match = re.match(r"\s*-\s+(\S+)", entry)
                        if not match:
                            raise DefError(f"{self.path}: unreadable net entry {entry[:80]!r}")
                        self.order.append(match.group(1))
                        self.entries[match.group(1)] = entry
                        pending = []
                    continue
                if section == "after":
                    self.tail.append(line)
                    continue
                self.head.append(line)
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS") and section is None:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    self.close(section, pending)
                    pending = []
                    section = None
                elif words[0] == "NETS":
                    section = "NETS"
                elif section in ("COMPONENTS", "PINS"):
                    pending.append(line)
        if section != "after":
            raise DefError(f"{self.path} has no complete NETS section")

    def close(self, section, lines):
        for entry in " ".join(lines).split(";"):
            words = entry.split()
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                self.components[words[1]] = component(words)
            else:
                self.ports[words[1]] = port(words)

    def connections(self, name):
        entry = self.entries[name]
        body = entry.split("+", 1)[0] if "+" in entry else entry.rstrip().rstrip(";")
        return CONNECTION.findall(body)

    def pin_nets(self):
        nets = {}
        for name in self.order:
            for owner, pin in self.connections(name):
                nets[(owner, pin)] = name
        return nets

    def layers(self, name):
        """Layers that a net's wires and vias use."""
        entry = self.entries[name]
        return sorted(set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", entry)))

    def write(self, path, entries=None):
        entries = entries if entries is not None else self.entries
        order = list(self.order) + sorted(name for name in entries if name not in self.entries)
        head = list(self.head)
        if not head[-1].startswith("NETS "):
            raise DefError(f"{self.path}: the NETS line is not where it was read")
        head[-1] = f"NETS {len(order)} ;\n"
        with open(path, "w") as out:
            out.writelines(head)
            out.writelines(entries[name] for name in order)
            out.writelines(self.tail)


def component(words):
    """Master, place and orientation of a component entry."""
    master = words[2]
    x = y = orient = status = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 4 < len(words) and words[index - 1] == "+":
            status = word
            x = int(words[index + 2])
            y = int(words[index + 3])
            orient = words[index + 5]
    return {"master": master, "x": x, "y": y, "orient": orient, "status": status}


def port(words):
    """Net, place and shape of a pin entry; the shape is relative to the
    place, in the orientation N."""
    found = {"net": None, "x": None, "y": None, "layer": None, "box": None, "orient": None}
    for index, word in enumerate(words):
        if word == "NET" and words[index - 1] == "+":
            found["net"] = words[index + 1]
        if word == "LAYER" and words[index - 1] == "+" and found["layer"] is None:
            found["layer"] = words[index + 1]
            numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
            found["box"] = tuple(numbers[:4])
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            found["x"] = int(words[index + 2])
            found["y"] = int(words[index + 3])
            found["orient"] = words[index + 5]
    return found


def cell_sizes(lef_paths):
    """Width and height of each LEF macro in microns."""
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def via_layers(tech_lef, layout):
    """Layers of each via: the technology LEF's and the DEF's own."""
    vias = {}
    name = None
    with open(tech_lef) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif words[0] == "LAYER" and name is not None:
                vias[name].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    inside = False
    for line in layout.head:
        words = line.split()
        if not words:
            continue
        if words[0] == "VIAS":
            inside = True
        elif words[0] == "END" and words[1:2] == ["VIAS"]:
            inside = False
        elif inside and words[0] == "-":
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                    layers.add(words[index + 1])
            vias[words[1]] = layers
    return vias


STATEMENT = re.compile(r"(?:\+\s*ROUTED|NEW)\s+(.*?)(?=\s+NEW\s|\s*;\s*$|\s+\+\s)", re.S)


def wiring(entry, vias):
    """Wire length by layer in database units, the longest straight wire, and
    the layers of wires and vias, of one net entry."""
    lengths = {}
    longest = 0
    layers = set()
    for layer, first, second in segments(entry, vias, layers):
        length = abs(second[0] - first[0]) + abs(second[1] - first[1])
        lengths[layer] = lengths.get(layer, 0) + length
        longest = max(longest, length)
    return lengths, longest, layers


def held_shapes(entry, vias, held):
    """Wires on the held layers as merged spans on each line, and the vias
    that touch a held layer, of one net entry."""
    spans = {}
    placed_vias = []
    patches = []
    for layer, first, second in segments(entry, vias, set(), placed_vias, patches):
        if layer not in held:
            continue
        if first[1] == second[1]:
            key = (layer, "y", first[1])
            low, high = sorted((first[0], second[0]))
        else:
            key = (layer, "x", first[0])
            low, high = sorted((first[1], second[1]))
        spans.setdefault(key, []).append((low, high))
    merged = {}
    for key, intervals in spans.items():
        joined = []
        for low, high in sorted(intervals):
            if joined and low <= joined[-1][1]:
                joined[-1] = (joined[-1][0], max(joined[-1][1], high))
            else:
                joined.append((low, high))
        merged[key] = joined
    touching = sorted((name, x, y) for name, x, y in placed_vias if vias[name] & set(held))
    touching += sorted(patch for patch in patches if patch[0] in held)
    return merged, touching


def segments(entry, vias, layers, placed_vias=None, patches=None):
    """Straight wires of a net entry as (layer, start, end), adding the layers
    of wires and vias to layers, each via with its place to placed_vias and
    each rectangle patch to patches."""
    found = []
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return found
    for statement in STATEMENT.findall("+ ROUTED" + routing[1]):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        layers.add(layer)
        points = []
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                coordinates = words[position + 1:end]
                if len(coordinates) < 2:
                    raise DefError(f"unreadable point in {statement[:80]!r}")
                last = points[-1] if points else None
                x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                points.append((x, y))
                if len(points) > 1 and points[-2][0] != x and points[-2][1] != y:
                    raise DefError(f"a diagonal wire in {statement[:80]!r}")
                position = end + 1
            elif word == "RECT":
                end = words.index(")", position)
                if patches is not None and points:
                    x1, y1, x2, y2 = (int(value) for value in words[position + 2:end])
                    patches.append((layer, points[-1][0] + x1, points[-1][1] + y1,
                                    points[-1][0] + x2, points[-1][1] + y2))
                position = end + 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                position += 2
            elif word in ("TAPER", "VIRTUAL"):
                position += 1
            else:
                if word not in vias:
                    raise DefError(f"unknown via {word} in {statement[:80]!r}")
                layers.update(vias[word])
                if placed_vias is not None and points:
                    placed_vias.append((word, points[-1][0], points[-1][1]))
                if position + 1 < len(words) and words[position + 1] == "(":
                    raise DefError(f"a wire goes on after via {word} in {statement[:80]!r}")
                position += 1
        for first, second in zip(points, points[1:]):
            if first != second:
                found.append((layer, first, second))
    return found


# ------------------------------------------------------------------------------
# Pins and stubs
# ------------------------------------------------------------------------------

def lef_pins(lef_paths):
    """Shapes of each signal pin of each macro: {master: {pin: [(layer,
    x1, y1, x2, y2)]}} in microns, with the macro's size."""
    pins = {}
    for path in lef_paths:
        macro = pin = layer = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None and layer is not None:
                    values = words[1:]
                    if values[0] == "MASK":
                        values = values[2:]
                    pins[macro].setdefault(pin, []).append((layer, *(float(value) for value in values[:4])))
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = layer = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return pins


def placed_shapes(shapes, component, size, units):
    """A pin's shapes in database units at a component's place."""
    width, height = size
    x0, y0 = component["x"], component["y"]
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        orient = component["orient"]
        if orient == "N":
            xs, ys = (x1, x2), (y1, y2)
        elif orient == "FS":
            xs, ys = (x1, x2), (height - y2, height - y1)
        elif orient == "S":
            xs, ys = (width - x2, width - x1), (height - y2, height - y1)
        elif orient == "FN":
            xs, ys = (width - x2, width - x1), (y1, y2)
        else:
            raise DefError(f"orientation {orient} is not read")
        placed.append((layer, x0 + round(xs[0] * units), y0 + round(ys[0] * units),
                       x0 + round(xs[1] * units), y0 + round(ys[1] * units)))
    return placed


def port_shape(entry):
    """A pin entry's shape in database units at its place."""
    if entry["layer"] is None or entry["box"] is None or len(entry["box"]) != 4:
        raise DefError("a pin without a readable LAYER shape")
    x1, y1, x2, y2 = entry["box"]
    turns = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "E": (-y2, x1, -y1, x2), "W": (y1, -x2, y2, -x1)}
    if entry["orient"] not in turns:
        raise DefError(f"pin orientation {entry['orient']} is not read")
    a, b, c, d = turns[entry["orient"]]
    return (entry["layer"], entry["x"] + min(a, c), entry["y"] + min(b, d), entry["x"] + max(a, c),
            entry["y"] + max(b, d))


class Element:
    """One routing statement: a straight wire, a via or a patch, with the
    metal that it lies on and its extent."""

    def __init__(self, text, layer, kind, box, metals, name=None):
        self.text = text
        self.layer = layer
        self.kind = kind
        self.box = box
        self.metals = metals
        self.name = name

    def touches(self, other):
        if not (self.metals & other.metals):
            return False
        return overlaps(self.box, other.box)

    def touches_shape(self, shape):
        layer, x1, y1, x2, y2 = shape
        return layer in self.metals and overlaps(self.box, (x1, y1, x2, y2))


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def routing_statements(entry):
    """An entry's text before its wiring, its wiring statements and the rest."""
    if "+ ROUTED" not in entry:
        return entry, [], ""
    prefix, wiring_text = entry.split("+ ROUTED", 1)
    body = wiring_text.rstrip()
    if not body.endswith(";"):
        raise DefError("a net entry without its ';'")
    body = body[:-1].rstrip()
    if re.search(r"\s\+\s", body):
        raise DefError("a net entry with attributes after its wiring")
    return prefix, [part.strip() for part in re.split(r"\s+NEW\s+", body.strip())], ""


def elements(statements, vias):
    found = []
    for text in statements:
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        position = 1
        via = patch = None
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                last = points[-1] if points else (None, None)
                points.append((last[0] if values[0] == "*" else int(values[0]),
                               last[1] if values[1] == "*" else int(values[1])))
                position = end + 1
            elif word == "RECT":
                end = words.index(")", position)
                patch = tuple(int(value) for value in words[position + 2:end])
                position = end + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif word in ("TAPER", "VIRTUAL"):
                position += 1
            else:
                if word not in vias:
                    raise DefError(f"unknown via {word}")
                via = word
                position += 1
        if via is not None:
            if len(points) != 1:
                raise DefError(f"a via statement that is not read: {text[:80]!r}")
            x, y = points[0]
            metals = {name for name in vias[via] if name.startswith(("met", "li"))}
            found.append(Element(text, layer, "via", (x, y, x, y), metals, via))
        elif patch is not None:
            x, y = points[0]
            found.append(Element(text, layer, "patch", (x + patch[0], y + patch[1], x + patch[2], y + patch[3]),
                                 {layer}))
        elif len(points) == 2:
            (x1, y1), (x2, y2) = points
            if x1 != x2 and y1 != y2:
                raise DefError(f"a diagonal wire: {text[:80]!r}")
            found.append(Element(text, layer, "wire", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)),
                                 {layer}))
        else:
            raise DefError(f"a wiring statement that is not read: {text[:80]!r}")
    return found


def trim_stubs(entry, vias, kept_pins, left_pins):
    # kept_pins holds the shapes of each kept pin, left_pins every shape of
    # the pins that left.
    """An entry whose wiring reaches only the pins that stay on the net.
    What lands on a pin that left goes first. Then a wire or via that
    touches no kept pin and meets at most one other is a dead end and goes,
    until none is left; a patch goes with the last part that it touched, and
    a wire that runs past its last contact is cut back to it. Returns the new
    entry and the count of statements taken out, or None where what is left
    does not join every kept pin in one piece."""
    prefix, statements, rest = routing_statements(entry)
    parts = elements(statements, vias)
    live = {index for index in range(len(parts))
            if not any(parts[index].touches_shape(shape) for shape in left_pins)}
    kept_shapes = [shape for shapes in kept_pins for shape in shapes]
    anchored = {index for index in live if any(parts[index].touches_shape(shape) for shape in kept_shapes)}

    def neighbours(index):
        return [other for other in live if other != index and parts[other].kind != "patch"
                and parts[index].touches(parts[other])]

    def dead_end(index):
        part = parts[index]
        near = neighbours(index)
        if part.kind == "patch":
            return not near
        if index in anchored:
            return False
        if part.kind == "via":
            return len({metal for other in near for metal in part.metals & parts[other].metals}) < 2
        spans = [contact_span(part, parts[other].box) for other in near]
        return not spans or max(span[1] for span in spans) == min(span[0] for span in spans) \
            and all(span[0] == span[1] for span in spans)

    changed = True
    while changed:
        changed = False
        for index in sorted(live):
            if dead_end(index):
                live.discard(index)
                changed = True

    # What is left must join every kept pin in one piece.
    solid = [index for index in live if parts[index].kind != "patch"]
    if kept_pins and solid:
        reached = {solid[0]}
        queue = [solid[0]]
        while queue:
            current = queue.pop()
            for other in neighbours(current):
                if other not in reached:
                    reached.add(other)
                    queue.append(other)
        if len(reached) != len(solid):
            return None
        for shapes in kept_pins:
            if not any(parts[index].touches_shape(shape) for index in solid for shape in shapes):
                return None

    kept = []
    for index in sorted(live):
        part = parts[index]
        if part.kind == "wire":
            part = shortened(part, [parts[other] for other in live if other != index], kept_shapes)
        kept.append(part.text)
    removed = len(parts) - len(live)
    if not kept:
        return prefix.rstrip() + " ;\n", removed
    lines = [prefix.rstrip() + "\n", f"      + ROUTED {kept[0]}\n"]
    lines += [f"      NEW {text}\n" for text in kept[1:]]
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines), removed


def contact_span(part, box):
    """Where a box meets a wire, along the wire."""
    x1, y1, x2, y2 = part.box
    if y1 == y2:
        return max(x1, box[0]), min(x2, box[2])
    return max(y1, box[1]), min(y2, box[3])


def shortened(part, others, kept_pins):
    """A wire cut to the span between its outermost contacts."""
    x1, y1, x2, y2 = part.box
    horizontal = y1 == y2
    contacts = []
    for other in others:
        if other.kind != "patch" and part.touches(other):
            contacts += contact_span(part, other.box)
    for shape in kept_pins:
        if part.touches_shape(shape):
            contacts += contact_span(part, shape[1:])
    if len(contacts) < 2:
        return part
    low, high = min(contacts), max(contacts)
    if horizontal and (low, high) != (x1, x2) or not horizontal and (low, high) != (y1, y2):
        text = f"{part.layer} ( {low} {y1} ) ( {high} * )" if horizontal else f"{part.layer} ( {x1} {low} ) ( * {high} )"
        return Element(text, part.layer, "wire", (low, y1, high, y1) if horizontal else (x1, low, x1, high),
                       part.metals)
    return part
