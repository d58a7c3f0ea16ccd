#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRE_STARTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
BRANCH_PREFIX = "eco_branch_"


class Technology:
    """Layers in stack order, default widths, via shapes and cell pins from LEF files."""

    def __init__(self, lefs, units):
        self.units = units
        self.layers = []
        self.kind = {}
        self.width = {}
        self.vias = {}
        self.macros = {}
        for lef in lefs:
            self.read(lef)

    def dbu(self, value):
        return int(round(float(value) * self.units))

    def read(self, path):
        block = None
        shapes = None
        layer = None
        pin = None
        macro = None
        in_port = False
        for raw in Path(path).read_text().splitlines():
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key == "LAYER" and len(words) >= 2:
                    block = ("layer", words[1])
                    self.layers.append(words[1])
                elif key == "VIA" and len(words) >= 2:
                    block = ("via", words[1])
                    shapes = self.vias.setdefault(words[1], [])
                elif key == "MACRO":
                    block = ("macro", words[1])
                    macro = {"size": (0, 0), "pins": {}}
                    self.macros[words[1]] = macro
                elif key in ("VIARULE", "SITE"):
                    block = ("skip", words[1])
                elif key in ("PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE", "SPACING"):
                    block = ("skip", key if key != "NONDEFAULTRULE" else words[1])
                continue
            kind, name = block
            if key == "END" and len(words) >= 2 and words[1] == name:
                block = None
                continue
            if kind == "layer":
                if key == "TYPE":
                    self.kind[name] = words[1]
                elif key == "WIDTH" and len(words) == 3 and name not in self.width:
                    self.width[name] = self.dbu(words[1])
            elif kind == "via":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    numbers = [word for word in words[1:] if word not in (";", "MASK")][-4:]
                    shapes.append((layer, self.rect(numbers)))
            elif kind == "macro":
                if key == "SIZE":
                    macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
                elif key == "PIN" and pin is None:
                    pin = words[1]
                    shapes = macro["pins"].setdefault(pin, [])
                elif key == "PORT" and pin is not None:
                    in_port = True
                elif key == "END" and in_port and len(words) == 1:
                    in_port = False
                elif key == "END" and pin is not None and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif in_port and key == "LAYER":
                    layer = words[1]
                elif in_port and key in ("RECT", "POLYGON"):
                    numbers = [word for word in words[1:] if word not in (";",)]
                    if numbers and numbers[0] == "MASK":
                        numbers = numbers[2:]
                    values = [self.dbu(value) for value in numbers]
                    xs, ys = values[0::2], values[1::2]
                    shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))

    def rect(self, numbers):
        x1, y1, x2, y2 = (self.dbu(value) for value in numbers)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def index(self, layer):
        return self.layers.index(layer)

    def routing(self, layer):
        return self.kind.get(layer) == "ROUTING"


def orient_point(orient, x, y, width, height):
    """A point of a cell in its own frame, placed with the orientation and its lower left at the origin."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_point(orient, x, y):
    """A point of a port's shape turned about the port's own origin."""
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def transform(rect, place, turn):
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + place[0], min(y1, y2) + place[1], max(x1, x2) + place[0], max(y1, y2) + place[1])


class Entry:
    """One net of the NETS section, its text kept exactly as read."""

    def __init__(self, text):
        self.text = text
        lines = text.split("\n")
        split = len(lines)
        for number, line in enumerate(lines):
            if line.strip().startswith(WIRE_STARTS):
                split = number
                break
        header = "\n".join(lines[:split]).rstrip()
        if split == len(lines):
            if not header.endswith(";"):
                raise ValueError(f"net entry without an end: {lines[0][:80]}")
            header = header[:-1].rstrip()
        self.header = header
        words = header.split()
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"unread net entry: {lines[0][:80]}")
        self.name = words[1]
        self.pins = [tuple(pair) for pair in re.findall(r"\( (\S+) (\S+) \)", header)]
        use = re.search(r"\+ USE (\S+)", header)
        self.use = use.group(1) if use else "SIGNAL"
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        self.rule = rule.group(1) if rule else None
        self.wiring = []
        for number, line in enumerate(lines[split:]):
            body = line.lstrip()
            if number == len(lines) - split - 1:
                if not body.endswith(" ;"):
                    raise ValueError(f"net {self.name}: wiring without an end")
                body = body[:-2]
            if body.startswith("NEW "):
                body = body[4:]
            elif body.startswith("+ ROUTED "):
                body = body[9:]
            else:
                raise ValueError(f"net {self.name}: unread wiring line '{line.strip()[:60]}'")
            self.wiring.append(body)


def render(header, wiring):
    """Net entry text in the layout writer's own form."""
    if not wiring:
        return f"{header} ;"
    lines = [header, f"      + ROUTED {wiring[0]}"] + [f"      NEW {body}" for body in wiring[1:]]
    return "\n".join(lines) + " ;"


class Design:
    """A DEF split into the text around its nets, and the parts of it that the wiring needs."""

    def __init__(self, path, read_cells=True):
        self.path = path
        text = Path(path).read_text()
        nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
        if not nets:
            raise ValueError(f"{path} has no NETS section")
        self.before = text[:nets.start()]
        self.after = text[nets.end():]
        self.count = int(nets.group(1))
        body = nets.group(2)
        chunks = re.split(r"\n(?=    - )", body.rstrip("\n")) if body.strip() else []
        self.entries = [Entry(chunk) for chunk in chunks]
        if len(self.entries) != self.count:
            raise ValueError(f"{path}: NETS says {self.count} but holds {len(self.entries)}")
        self.nets = {entry.name: entry for entry in self.entries}
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.vias = self.read_vias()
        self.rules = self.read_rules()
        self.components = self.read_components() if read_cells else {}
        self.ports = self.read_ports() if read_cells else {}

    def statements(self, name, separator=";"):
        """The statements of one section ahead of NETS, each with its words."""
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", self.before, re.S | re.M)
        for statement in (found.group(1) if found else "").split(separator):
            words = statement.split()
            if words:
                yield statement, words

    def read_vias(self):
        vias = {}
        for statement, words in self.statements("VIAS"):
            name = words[1]
            shapes = []
            for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                x1, y1, x2, y2 = map(int, values)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+) +\+ LAYERS (\S+) (\S+) (\S+) +\+ CUTSPACING (\d+) (\d+) +"
                             r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?: +\+ ROWCOL (\d+) (\d+))?", statement)
            if rule:
                cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
                rows, columns = int(rows or 1), int(columns or 1)
                width = columns * int(cut_x) + (columns - 1) * int(space_x)
                height = rows * int(cut_y) + (rows - 1) * int(space_y)
                half_x, half_y = width // 2, height // 2
                shapes.append((cut, (-half_x, -half_y, width - half_x, height - half_y)))
                shapes.append((bottom, (-half_x - int(bx), -half_y - int(by), width - half_x + int(bx),
                                        height - half_y + int(by))))
                shapes.append((top, (-half_x - int(tx), -half_y - int(ty), width - half_x + int(tx),
                                     height - half_y + int(ty))))
            vias[name] = shapes
        return vias

    def read_rules(self):
        rules = {}
        for statement, words in self.statements("NONDEFAULTRULES"):
            layers = {}
            for layer, width, extension in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING \d+)?(?: WIREEXT (\d+))?",
                                                      statement):
                layers[layer] = (int(width), int(extension) if extension else None)
            rules[words[1]] = layers
        return rules

    def read_components(self):
        components = {}
        for statement, words in self.statements("COMPONENTS"):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
        return components

    def read_ports(self):
        ports = {}
        for statement, words in self.statements("PINS", " ;\n"):
            if "+ SPECIAL" in statement:
                continue
            shapes = []
            for port in re.split(r"\+ PORT", statement):
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    continue
                origin = (int(place.group(1)), int(place.group(2)))
                turn = lambda x, y, orient=place.group(3): pin_point(orient, x, y)
                for layer, *values in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?"
                                                 r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    shapes.append((layer, transform(tuple(map(int, values)), origin, turn)))
            ports[words[1]] = shapes
        return ports

    def pin_shapes(self, technology, pin):
        """Shapes of one net connection, an instance pin or a port, in the design's frame."""
        owner, name = pin
        if owner == "PIN":
            return self.ports.get(name, [])
        master, x, y, orient = self.components[owner]
        cell = technology.macros[master]
        width, height = cell["size"]
        turn = lambda px, py: orient_point(orient, px, py, width, height)
        return [(layer, transform(rect, (x, y), turn)) for layer, rect in cell["pins"].get(name, [])]

    def text(self, entries):
        return self.before + f"NETS {len(entries)} ;\n" + "".join(entry + "\n" for entry in entries) + \
            "END NETS\n" + self.after


class Wiring:
    """The segments, vias and patches of one net's regular wiring."""

    def __init__(self, bodies, design, technology, rule=None):
        self.bodies = list(bodies)
        self.segments = []
        self.vias = []
        self.patches = []
        self.design = design
        self.technology = technology
        rule_layers = design.rules.get(rule, {}) if rule else {}
        for index, body in enumerate(self.bodies):
            self.parse(index, body, rule_layers)

    def via_shapes(self, name):
        if name in self.design.vias:
            return self.design.vias[name]
        if name in self.technology.vias:
            return self.technology.vias[name]
        raise ValueError(f"via {name} is defined neither in the DEF nor in the LEF files")

    def via_layers(self, name):
        metals = sorted({layer for layer, _ in self.via_shapes(name) if self.technology.routing(layer)},
                        key=self.technology.index)
        if len(metals) != 2:
            raise ValueError(f"via {name} does not join two routing layers")
        return metals

    def parse(self, index, body, rule_layers):
        tokens = body.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        position = 1
        taper = False
        while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            taper = taper or tokens[position].startswith("TAPER")
            position += 2 if tokens[position] != "TAPER" else 1
        previous = None
        virtual_step = False
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if previous is not None and not virtual_step:
                    width, wire_extension = self.width_of(layer, taper, rule_layers)
                    self.segments.append({"element": index, "layer": layer, "width": width,
                                          "start": previous, "end": point, "extension": wire_extension})
                previous = point
                virtual_step = False
                position = end + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[position + 2:position + 6]]
                x, y = previous[0], previous[1]
                self.patches.append({"element": index, "layer": layer,
                                     "rect": (x + values[0], y + values[1], x + values[2], y + values[3])})
                position += 7
            elif token == "VIRTUAL":
                virtual_step = True
                position += 1
            elif token == "MASK":
                position += 2
            elif token in ORIENTS:
                position += 1
            else:
                bottom, top = self.via_layers(token)
                self.vias.append({"element": index, "name": token, "x": previous[0], "y": previous[1],
                                  "bottom": bottom, "top": top})
                layer = top if layer == bottom else bottom
                position += 1
        if previous is not None and not any(item["element"] == index for item in self.segments + self.vias +
                                            self.patches):
            width, wire_extension = self.width_of(layer, taper, rule_layers)
            self.segments.append({"element": index, "layer": layer, "width": width, "start": previous,
                                  "end": previous, "extension": wire_extension})

    def segments_of(self, element):
        return [segment for segment in self.segments if segment["element"] == element]

    def width_of(self, layer, taper, rule_layers):
        if not taper and layer in rule_layers:
            width, extension = rule_layers[layer]
            return width, extension if extension is not None else width // 2
        width = self.technology.width[layer]
        return width, width // 2

    @staticmethod
    def segment_rect(segment, start=None, end=None):
        """A segment's metal with its end extensions, or a part of it between two points on its line."""
        (x1, y1, e1), (x2, y2, e2) = segment["start"], segment["end"]
        e1 = segment["extension"] if e1 is None else e1
        e2 = segment["extension"] if e2 is None else e2
        if start is not None:
            x1, y1, x2, y2 = start[0], start[1], end[0], end[1]
            e1 = e2 = segment["extension"]
        half = segment["width"] // 2
        if (x1, y1) > (x2, y2):
            x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
        if y1 == y2 and x1 != x2:
            return (x1 - e1, y1 - half, x2 + e2, y2 + half)
        if x1 == x2 and y1 != y2:
            return (x1 - half, y1 - e1, x2 + half, y2 + e2)
        if x1 == x2 and y1 == y2:
            return (x1 - max(e1, half), y1 - half, x1 + max(e1, half), y1 + half)
        raise ValueError(f"diagonal wire segment at ({x1} {y1})")

    def element_shapes(self, elements=None):
        """Every metal and cut shape of each element, or of the elements given."""
        shapes = defaultdict(list)
        for segment in self.segments:
            shapes[segment["element"]].append((segment["layer"], self.segment_rect(segment)))
        for via in self.vias:
            for layer, (x1, y1, x2, y2) in self.via_shapes(via["name"]):
                shapes[via["element"]].append((layer, (x1 + via["x"], y1 + via["y"], x2 + via["x"], y2 + via["y"])))
        for patch in self.patches:
            shapes[patch["element"]].append((patch["layer"], patch["rect"]))
        if elements is not None:
            return {element: items for element, items in shapes.items() if element in elements}
        return shapes

    def layers(self, elements=None):
        """Routing and cut layers that the elements use."""
        return {layer for shapes in self.element_shapes(elements).values() for layer, _ in shapes}


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Groups:
    """Union-find over shapes that touch on one layer, bucketed on a coarse grid."""

    def __init__(self, step=2000):
        self.step = step
        self.parent = {}
        self.buckets = defaultdict(list)

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def add(self, item, layer, rect):
        self.parent.setdefault(item, item)
        cells = [(layer, i, j) for i in range(rect[0] // self.step, rect[2] // self.step + 1)
                 for j in range(rect[1] // self.step, rect[3] // self.step + 1)]
        for cell in cells:
            for other, other_rect in self.buckets[cell]:
                if other != item and touches(rect, other_rect):
                    self.union(item, other)
        for cell in cells:
            self.buckets[cell].append((item, rect))


def net_groups(wiring, pin_shapes):
    """Connected groups of a net's elements and pins, by metal alone."""
    groups = Groups()
    for element, shapes in wiring.element_shapes().items():
        for layer, rect in shapes:
            groups.add(("element", element), layer, rect)
    for pin, shapes in pin_shapes.items():
        groups.parent.setdefault(("pin", pin), ("pin", pin))
        for layer, rect in shapes:
            groups.add(("pin", pin), layer, rect)
    return groups


def prune(wiring, rule, kept_shapes, lost_shapes, held=()):
    """Drop the wiring on lost pins and what then leads to no kept pin, and return what stays.

    The wiring becomes a graph of points, each segment cut where another segment, a via or a crossing meets
    it, so that a junction of three pieces is one point. Vias and wires on a lost pin go first, then every
    point that is no pin and has one piece left, until none is left. Wire and vias on a held layer count as
    pins, so that dead metal there stays as a stub with the wire under it. Patches and single points of
    metal stay where they still touch metal that stays.
    """
    points_on = defaultdict(set)
    lines = defaultdict(list)
    for number, segment in enumerate(wiring.segments):
        if segment["start"][:2] == segment["end"][:2]:
            continue
        lines[segment["layer"]].append(number)
        for end in (segment["start"], segment["end"]):
            points_on[segment["layer"]].add(end[:2])
    for via in wiring.vias:
        points_on[via["bottom"]].add((via["x"], via["y"]))
        points_on[via["top"]].add((via["x"], via["y"]))
    for layer, numbers in lines.items():
        across = [wiring.segments[number] for number in numbers if wiring.segments[number]["start"][1] ==
                  wiring.segments[number]["end"][1]]
        upright = [wiring.segments[number] for number in numbers if wiring.segments[number]["start"][0] ==
                   wiring.segments[number]["end"][0]]
        for a in across:
            for b in upright:
                x, y = b["start"][0], a["start"][1]
                if min(a["start"][0], a["end"][0]) <= x <= max(a["start"][0], a["end"][0]) and \
                        min(b["start"][1], b["end"][1]) <= y <= max(b["start"][1], b["end"][1]):
                    points_on[layer].add((x, y))

    edges = []
    for layer, numbers in lines.items():
        for number in numbers:
            segment = wiring.segments[number]
            (x1, y1, _), (x2, y2, _) = segment["start"], segment["end"]
            on_line = sorted(point for point in points_on[layer]
                             if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
                             and (point[0] == x1 if x1 == x2 else point[1] == y1))
            for start, end in zip(on_line, on_line[1:]):
                rect = Wiring.segment_rect(segment, start, end)
                edges.append({"element": segment["element"], "segment": number, "from": start, "to": end,
                              "nodes": [(layer, *start), (layer, *end)], "shapes": [(layer, rect)]})
    for via in wiring.vias:
        shapes = [(layer, (x1 + via["x"], y1 + via["y"], x2 + via["x"], y2 + via["y"]))
                  for layer, (x1, y1, x2, y2) in wiring.via_shapes(via["name"])]
        edges.append({"element": via["element"], "via": True, "shapes": shapes,
                      "nodes": [(via["bottom"], via["x"], via["y"]), (via["top"], via["x"], via["y"])]})

    def pin_layers(edge, pins):
        return {layer for layer, rect in edge["shapes"] for shapes in pins.values()
                for pin_layer, pin_rect in shapes if pin_layer == layer and touches(rect, pin_rect)}

    alive = [not pin_layers(edge, lost_shapes) for edge in edges]
    cut_elements = {edge["element"] for edge, flag in zip(edges, alive) if not flag}
    incident = defaultdict(set)
    terminals = set()
    held_nodes = set()
    for number, edge in enumerate(edges):
        if not alive[number]:
            continue
        for node in edge["nodes"]:
            incident[node].add(number)
        layers = pin_layers(edge, kept_shapes)
        terminals.update(node for node in edge["nodes"] if node[0] in layers)
        if any(layer in held for layer, _ in edge["shapes"]):
            held_nodes.update(edge["nodes"])
    terminals |= held_nodes
    # The wire under a held via stays too, since the via's own pad is short of the minimum area.
    for node in [node for node in held_nodes if node[0] not in held]:
        for number in incident.get(node, ()):
            if not any(layer in held for layer, _ in edges[number]["shapes"]):
                terminals.update(edges[number]["nodes"])
    queue = [node for node in incident if node not in terminals and len(incident[node]) <= 1]
    while queue:
        node = queue.pop()
        for number in list(incident.get(node, ())):
            alive[number] = False
            for other in edges[number]["nodes"]:
                incident[other].discard(number)
                if other not in terminals and len(incident[other]) <= 1:
                    queue.append(other)

    parts = defaultdict(list)
    for number, edge in enumerate(edges):
        parts[edge["element"]].append(number)
    staying = [shape for number, edge in enumerate(edges) if alive[number] for shape in edge["shapes"]]
    decorations = defaultdict(list)
    for segment in wiring.segments:
        if segment["start"][:2] == segment["end"][:2]:
            decorations[segment["element"]].append((segment["layer"], Wiring.segment_rect(segment)))
    for patch in wiring.patches:
        decorations[patch["element"]].append((patch["layer"], patch["rect"]))
    bodies = []
    for index, body in enumerate(wiring.bodies):
        numbers = parts.get(index, [])
        if not numbers:
            if any(layer == other_layer and touches(rect, other_rect) for layer, rect in decorations[index]
                   for other_layer, other_rect in staying):
                bodies.append(body)
            continue
        if all(alive[number] for number in numbers):
            bodies.append(body)
            continue
        if not any(alive[number] for number in numbers):
            continue
        if any(edges[number].get("via") for number in numbers) or len(wiring.segments_of(index)) != 1:
            return None, len(cut_elements)
        segment = wiring.segments[edges[numbers[0]]["segment"]]
        taper = " TAPER" if " TAPER " in f" {body} " else ""
        for start, end in runs([edges[number] for number in numbers if alive[number]]):
            bodies.append(f"{segment['layer']}{taper} {point_text(start)} {point_text(end, start)}")
    return Wiring(bodies, wiring.design, wiring.technology, rule), len(cut_elements)


def runs(edges):
    """Maximal straight runs of the surviving parts of one segment."""
    ordered = sorted((tuple(edge["from"]), tuple(edge["to"])) for edge in edges)
    merged = []
    for start, end in ordered:
        if merged and merged[-1][1] == start:
            merged[-1] = (merged[-1][0], end)
        else:
            merged.append((start, end))
    return merged


def point_text(point, previous=None):
    x = "*" if previous is not None and point[0] == previous[0] else str(point[0])
    y = "*" if previous is not None and point[1] == previous[1] else str(point[1])
    return f"( {x} {y} )"


def special_wiring(wiring):
    """Regular wiring as special wiring of the same metal: segments and patches as flush-ended paths of
    exactly their rectangle, vias by name."""
    lines = []
    for segment in wiring.segments:
        lines.append(flush_path(segment["layer"], Wiring.segment_rect(segment)))
    for patch in wiring.patches:
        lines.append(flush_path(patch["layer"], patch["rect"]))
    for via in wiring.vias:
        lines.append(f"{via['bottom']} 0 + SHAPE STRIPE ( {via['x']} {via['y']} ) {via['name']}")
    return lines


def flush_path(layer, rect):
    x1, y1, x2, y2 = rect
    across = (y2 - y1) % 2 == 0 and ((x2 - x1) % 2 or x2 - x1 >= y2 - y1)
    if across:
        width, middle = y2 - y1, (y1 + y2) // 2
        start, end = f"( {x1} {middle} )", f"( {x2} {middle} )"
    elif (x2 - x1) % 2 == 0:
        width, middle = x2 - x1, (x1 + x2) // 2
        start, end = f"( {middle} {y1} )", f"( {middle} {y2} )"
    else:
        raise ValueError(f"{layer} shape {rect} is odd in both directions, which a special path cannot hold")
    return f"{layer} {width} + SHAPE STRIPE {start} {end}"


def read_touched(path):
    touched = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            name, kind = line.split("\t")
            touched[name] = kind
    return touched


def pin_text(pin):
    return f"( {pin[0]} {pin[1]} )"


def centre(shapes):
    xs = [value for _, rect in shapes for value in (rect[0], rect[2])]
    ys = [value for _, rect in shapes for value in (rect[1], rect[3])]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def scratch(args):
    base = Design(args.base)
    patched = Design(args.patched)
    technology = Technology(args.lef, patched.units)
    top_index = technology.index(args.top_layer)
    held_layers = {layer for layer in technology.layers if technology.index(layer) > top_index}
    touched = read_touched(args.touched)
    if [entry.name for entry in base.entries if entry.name not in touched] != \
            [entry.name for entry in patched.entries if entry.name not in touched]:
        raise SystemExit("the patched layout has other untouched nets than the base")

    def reachable(shapes):
        return any(technology.index(layer) <= top_index for layer, _ in shapes)

    plan = {"level": args.level, "top_layer": args.top_layer, "nets": {}}
    held = []
    routed = []
    branch_count = 0
    for name, kind in touched.items():
        entry = patched.nets[name]
        old = base.nets.get(name)
        old_pins = set(old.pins) if old else set()
        new_pins = set(entry.pins)
        gained = [pin for pin in entry.pins if pin not in old_pins]
        lost = [pin for pin in old.pins if pin not in new_pins] if old else []
        derived = "new" if old is None else "loses" if lost else "gains"
        if derived != kind:
            raise SystemExit(f"net {name}: the patch stage calls it '{kind}', the pins say '{derived}'")
        for pin in gained:
            if not reachable(patched.pin_shapes(technology, pin)):
                raise SystemExit(f"net {name}: pin {pin_text(pin)} lies above {args.top_layer}")
        kept_pins = [pin for pin in entry.pins if pin in old_pins]
        record = {"kind": kind, "gained": [list(pin) for pin in gained], "lost": [list(pin) for pin in lost],
                  "routed": [], "kept": [], "removed_on_pins": 0}
        plan["nets"][name] = record
        if old is None or not old.wiring:
            record["treatment"] = "route whole" if len(entry.pins) > 1 else "none"
            if len(entry.pins) > 1:
                routed.append((name, entry.pins, entry))
                record["routed"].append(name)
            continue
        wiring = Wiring(old.wiring, base, technology, old.rule)
        kept_shapes = {pin: patched.pin_shapes(technology, pin) for pin in kept_pins}
        lost_shapes = {pin: base.pin_shapes(technology, pin) for pin in lost}
        if lost:
            kept_wiring, removed = prune(wiring, old.rule, kept_shapes, lost_shapes)
            record["removed_on_pins"] = removed
            if args.keep_stubs and kept_wiring is not None:
                stubbed, _ = prune(wiring, old.rule, kept_shapes, lost_shapes, held_layers)
                # A dead stub stays only whole: where its lowest via would lose the wire under it, the dead
                # wire goes on the held layers too.
                landing = unlanded_via(stubbed, held_layers, kept_shapes) if stubbed else "a via was cut"
                if landing:
                    record["held_removed"] = landing
                else:
                    record["held_stub"] = [body for body in stubbed.bodies if body not in set(kept_wiring.bodies)]
                    kept_wiring = stubbed
            if kept_wiring is None:
                problem = "a piece of wiring that holds a via was cut in two"
            else:
                problem = wiring_problem(kept_wiring, kept_shapes, lost_shapes)
            if problem:
                record["treatment"] = "reroute"
                record["reason"] = problem
                routed.append((name, entry.pins, entry))
                record["routed"].append(name)
                continue
        else:
            kept_wiring = wiring
        record["kept"] = kept_wiring.bodies
        if gained and kept_wiring.bodies:
            anchors = [pin for pin in kept_pins if reachable(kept_shapes[pin])]
            if not anchors:
                raise SystemExit(f"net {name}: no kept pin lies on {args.top_layer} or below")
            gained_centres = [centre(patched.pin_shapes(technology, pin)) for pin in gained]

            def distance(pin):
                x, y = centre(kept_shapes[pin])
                return min(abs(x - gx) + abs(y - gy) for gx, gy in gained_centres)

            anchor = min(anchors, key=distance)
            branch = f"{BRANCH_PREFIX}{branch_count}"
            while branch in patched.nets:
                branch_count += 1
                branch = f"{BRANCH_PREFIX}{branch_count}"
            branch_count += 1
            record["treatment"] = "branch"
            record["anchor"] = list(anchor)
            record["routed"].append(branch)
            routed.append((branch, gained + [anchor], entry))
            held.append((name, [pin for pin in kept_pins if pin != anchor], entry.use, kept_wiring))
        elif gained:
            record["treatment"] = "route whole"
            record["kept"] = []
            routed.append((name, entry.pins, entry))
            record["routed"].append(name)
        else:
            record["treatment"] = "trim" if lost else "none"
            held.append((name, kept_pins, entry.use, kept_wiring))

    for entry in patched.entries:
        if entry.name not in touched:
            held.append((entry.name, entry.pins, entry.use, Wiring(entry.wiring, patched, technology, entry.rule)))
    write_scratch(args.scratch, patched, held, routed)
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    for name, record in plan["nets"].items():
        print(f"{name}: {record['kind']}, {record['treatment']}, routed as {' '.join(record['routed']) or '-'}")
    print(f"wrote {args.scratch} with {len(held)} held and {len(routed)} routed nets")


def unlanded_via(wiring, held, pin_shapes):
    """The first via up into the held layers whose lower pad no longer touches wire or a pin."""
    shapes = wiring.element_shapes()
    for via in wiring.vias:
        if via["bottom"] in held or not any(layer in held for layer, _ in wiring.via_shapes(via["name"])):
            continue
        pads = [rect for layer, rect in shapes[via["element"]] if layer == via["bottom"]]
        others = [rect for element, items in shapes.items() if element != via["element"]
                  for layer, rect in items if layer == via["bottom"]]
        others += [rect for items in pin_shapes.values() for layer, rect in items if layer == via["bottom"]]
        if not any(touches(pad, other) for pad in pads for other in others):
            return f"{via['name']} at ( {via['x']} {via['y']} ) would stand on nothing"
    return None


def wiring_problem(wiring, kept_shapes, lost_shapes):
    """Why a trimmed net is not whole: a kept pin cut off, metal left apart, or metal left on a lost pin."""
    shapes = [shape for items in wiring.element_shapes().values() for shape in items]
    for pin, pin_items in lost_shapes.items():
        if any(layer == pin_layer and touches(rect, pin_rect) for layer, rect in shapes
               for pin_layer, pin_rect in pin_items):
            return f"wiring still touches the lost pin {pin_text(pin)}"
    if not wiring.bodies:
        return None
    groups = net_groups(wiring, kept_shapes)
    roots = {groups.find(item) for item in groups.parent}
    if len(roots) > 1:
        return f"the trimmed wiring falls into {len(roots)} pieces"
    return None


def write_scratch(path, design, held, routed):
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", design.before, re.S | re.M)
    if not special:
        raise SystemExit(f"{design.path} has no SPECIALNETS section")
    with open(path, "w") as scratch_file:
        scratch_file.write(design.before[:special.start()])
        scratch_file.write(f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n")
        scratch_file.write(special.group(2))
        for name, pins, use, wiring in held:
            header = " ".join(["    -", name] + [pin_text(pin) for pin in pins] + ["+ USE", use])
            scratch_file.write(render(header, special_wiring(wiring)) + "\n")
        scratch_file.write("END SPECIALNETS\n")
        scratch_file.write(design.before[special.end():])
        scratch_file.write(f"NETS {len(routed)} ;\n")
        for name, pins, entry in routed:
            rule = f" + NONDEFAULTRULE {entry.rule}" if entry.rule else ""
            words = ["    -", name] + [pin_text(pin) for pin in pins] + ["+ USE", entry.use]
            scratch_file.write(" ".join(words) + f"{rule} ;\n")
        scratch_file.write("END NETS\n")
        scratch_file.write(design.after)


def splice(args):
    patched = Design(args.patched, read_cells=False)
    routed = Design(args.routed, read_cells=False)
    technology = Technology(args.lef, patched.units)
    plan = json.loads(Path(args.plan).read_text())
    entries = []
    boxes = []
    for entry in patched.entries:
        record = plan["nets"].get(entry.name)
        if record is None:
            entries.append(entry.text)
            continue
        wiring = list(record["kept"])
        for name in record["routed"]:
            if name not in routed.nets:
                raise SystemExit(f"net {name} is missing from the routed scratch layout")
            if not routed.nets[name].wiring:
                raise SystemExit(f"net {name} has no wiring in the routed scratch layout")
            wiring += routed.nets[name].wiring
        entries.append(render(entry.header, wiring))
        added, removed = differences(entry.wiring, wiring)
        rects = [rect for bodies, indices in ((wiring, added), (entry.wiring, removed)) for items in
                 Wiring(bodies, patched, technology, entry.rule).element_shapes(indices).values()
                 for _, rect in items]
        if rects:
            margin = args.margin
            boxes.append((min(rect[0] for rect in rects) - margin, min(rect[1] for rect in rects) - margin,
                          max(rect[2] for rect in rects) + margin, max(rect[3] for rect in rects) + margin))
    Path(args.output).write_text(patched.text(entries))
    Path(args.boxes).write_text("".join(" ".join(map(str, box)) + "\n" for box in boxes))
    print(f"wrote {args.output} with the wiring of {len(plan['nets'])} touched nets, changed in {len(boxes)} areas")


def differences(old, new):
    """Indices of the new elements that the old wiring lacks, and of the old ones that the new lacks."""
    return unmatched(new, old), unmatched(old, new)


def unmatched(bodies, others):
    pool = list(others)
    missing = set()
    for index, body in enumerate(bodies):
        if body in pool:
            pool.remove(body)
        else:
            missing.add(index)
    return missing


def wire_length(wiring, elements):
    lengths = defaultdict(int)
    for segment in wiring.segments:
        if segment["element"] in elements:
            (x1, y1, _), (x2, y2, _) = segment["start"], segment["end"]
            lengths[segment["layer"]] += abs(x2 - x1) + abs(y2 - y1)
    return lengths


def check(args):
    base = Design(args.base)
    eco = Design(args.eco)
    plan = json.loads(Path(args.plan).read_text())
    technology = Technology(args.lef, eco.units)
    touched = set(plan["nets"])
    failures = []
    lines = []

    # differences from the base
    problems = []
    if base.before != eco.before:
        problems.append("the text ahead of NETS differs")
    if base.after != eco.after:
        problems.append("the text after NETS differs")
    base_order = [entry.name for entry in base.entries if entry.name not in touched]
    eco_order = [entry.name for entry in eco.entries if entry.name not in touched]
    if base_order != eco_order:
        problems.append("untouched nets were added, dropped or reordered")
    changed = [entry.name for entry in eco.entries
               if entry.name not in touched and entry.name in base.nets and entry.text != base.nets[entry.name].text]
    if changed:
        problems.append(f"{len(changed)} untouched nets differ, first {changed[0]}")
    missing = [name for name in touched if name not in eco.nets]
    if missing:
        problems.append(f"touched nets missing: {' '.join(missing)}")
    lines.append(result("only the touched nets differ from the base", problems, failures))

    # held layers
    top_index = technology.index(plan["top_layer"])
    problems = []
    changes = []
    for name in sorted(touched):
        if name not in eco.nets:
            continue
        old_entry = base.nets.get(name)
        new_entry = eco.nets[name]
        old_bodies = list(old_entry.wiring) if old_entry else []
        old_wiring = Wiring(old_bodies, base, technology, old_entry.rule if old_entry else None)
        new_wiring = Wiring(new_entry.wiring, eco, technology, new_entry.rule)
        added, removed = differences(old_bodies, new_entry.wiring)
        new_layers = new_wiring.layers(added)
        held_new = sorted(layer for layer in new_layers - old_wiring.layers()
                          if technology.index(layer) > top_index)
        if held_new:
            problems.append(f"{name} gained wire on {' '.join(held_new)}")
        changes.append((name, old_wiring, removed, new_wiring, added))
    lines.append(result(f"no touched net gained a layer above {plan['top_layer']}", problems, failures))

    # router markers
    # In the scratch layout a branch and its net are two nets that meet on the anchor pin, so the router marks
    # the net's own via there as a short with the pin and as too small a piece of metal. Those markers, and
    # only those, are left out here. The router's check of the spliced layout, where the two are one net,
    # must then be clean.
    problems = []
    markers = read_markers(Path(args.drc), eco.units, problems)
    owners = {}
    anchors = defaultdict(list)
    for name, record in plan["nets"].items():
        for routed_name in record["routed"]:
            owners[routed_name] = name
        owners[name] = name
        if record.get("anchor"):
            anchors[name] += eco.pin_shapes(technology, tuple(record["anchor"]))
    artefacts = 0
    for marker in markers:
        nets = {owners.get(net, net) for net in marker["nets"]}
        only_nets = len(marker["nets"]) == len(marker["sources"])
        if only_nets and len(nets) == 1 and nets <= set(anchors) and any(
                layer == marker["layer"] and touches(rect, marker["box"]) for layer, rect in anchors[nets.pop()]):
            artefacts += 1
        else:
            problems.append(f"{marker['type']} on {marker['layer']} ({' '.join(marker['nets'])})")
    boxes = Path(args.boxes)
    count = len(boxes.read_text().splitlines()) if boxes.is_file() else 0
    if not count:
        problems.append(f"{boxes} names no area for the check of the spliced layout")
    for index in range(count):
        for marker in read_markers(boxes.with_name(f"drc_{index}.rpt"), eco.units, problems):
            problems.append(f"{marker['type']} on {marker['layer']} in the spliced layout ({' '.join(marker['nets'])})")
    title = "the router left no violation"
    if artefacts:
        title += f" ({artefacts} markers where a branch meets its net on the anchor pin left out)"
    lines.append(result(title, problems, failures))

    # connectivity
    problems = []
    for name in sorted(touched):
        if name not in eco.nets:
            continue
        entry = eco.nets[name]
        wiring = Wiring(entry.wiring, eco, technology, entry.rule)
        shapes = {pin: eco.pin_shapes(technology, pin) for pin in entry.pins}
        empty = [pin for pin, items in shapes.items() if not items]
        if empty:
            problems.append(f"{name}: no shape for {' '.join(pin_text(pin) for pin in empty)}")
            continue
        if not entry.pins:
            if entry.wiring:
                problems.append(f"{name}: wiring on a net without pins")
            continue
        groups = net_groups(wiring, shapes)
        roots = {groups.find(item) for item in groups.parent}
        if len(roots) > 1:
            pins_apart = len({groups.find(("pin", pin)) for pin in entry.pins})
            problems.append(f"{name}: {len(roots)} groups of metal, pins in {pins_apart}")
        lost = [pin for pin in base.nets.get(name, entry).pins if pin not in entry.pins]
        wire_shapes = [shape for items in wiring.element_shapes().values() for shape in items]
        for pin in lost:
            if any(layer == pin_layer and touches(rect, pin_rect) for layer, rect in wire_shapes
                   for pin_layer, pin_rect in eco.pin_shapes(technology, pin)):
                problems.append(f"{name}: wiring still touches its lost pin {pin_text(pin)}")
    lines.append(result("every touched net is one piece of metal with all its pins", problems, failures))

    if args.report:
        write_report(args, plan, changes, lines, technology)
    print("\n".join(lines))
    if failures:
        sys.exit(1)


def read_markers(path, units, problems):
    """Violations in one of the router's reports."""
    if not path.is_file():
        problems.append(f"{path} is missing")
        return []
    markers = []
    for block in re.split(r"^(?=violation type:)", path.read_text(), flags=re.M):
        if not block.strip():
            continue
        kind = re.match(r"violation type: (.*)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not kind or not box:
            problems.append(f"unread violation in {path}: {block.strip()[:60]}")
            continue
        corners = [int(round(float(value) * units)) for value in box.groups()[:4]]
        sources = re.search(r"srcs:(.*)", block)
        markers.append({"type": kind.group(1).strip(), "layer": box.group(5), "box": tuple(corners),
                        "nets": re.findall(r"net:(\S+)", block),
                        "sources": sources.group(1).split() if sources else []})
    return markers


def result(title, problems, failures):
    if problems:
        failures.append(title)
        return f"FAIL {title}: " + "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
    return f"PASS {title}"


def via_counts(wiring, elements):
    counts = defaultdict(int)
    for via in wiring.vias:
        if via["element"] in elements:
            for layer, _ in wiring.via_shapes(via["name"]):
                if not wiring.technology.routing(layer):
                    counts[layer] += 1
    return counts


def write_report(args, plan, changes, lines, technology):
    micron = 1000.0
    width = max([len(name) for name, *_ in changes] + [3])
    out = [f"ECO of {plan['level']}: new wire on M1 to {plan['top_layer']}, every layer above it held", ""]
    out.append(f"{'net':{width}}  {'kind':5}  {'treatment':11}  {'added um':>8}  {'removed um':>10}  masks added / removed")
    added_length = defaultdict(int)
    removed_length = defaultdict(int)
    added_vias = defaultdict(int)
    removed_vias = defaultdict(int)
    nets_adding = defaultdict(int)
    nets_removing = defaultdict(int)
    removers = defaultdict(set)
    notes = []
    for name, old_wiring, removed, new_wiring, added in changes:
        record = plan["nets"][name]
        add = wire_length(new_wiring, added)
        cut = wire_length(old_wiring, removed)
        for layer, value in add.items():
            added_length[layer] += value
        for layer, value in cut.items():
            removed_length[layer] += value
        for layer, value in via_counts(new_wiring, added).items():
            added_vias[layer] += value
        for layer, value in via_counts(old_wiring, removed).items():
            removed_vias[layer] += value
        gained = sorted(new_wiring.layers(added), key=technology.index)
        lost = sorted(old_wiring.layers(removed), key=technology.index)
        for layer in gained:
            nets_adding[layer] += 1
        for layer in lost:
            nets_removing[layer] += 1
            removers[layer].add(name)
        out.append(f"{name:{width}}  {record['kind']:5}  {record['treatment']:11}  {sum(add.values()) / micron:8.3f}  "
                   f"{sum(cut.values()) / micron:10.3f}  {' '.join(gained) or '-'} / {' '.join(lost) or '-'}")
        if record.get("anchor"):
            notes.append(f"{name}: branch from {pin_text(record['anchor'])} to "
                         f"{' '.join(pin_text(pin) for pin in record['gained'])}")
        if record.get("removed_on_pins"):
            pieces = "piece" if record["removed_on_pins"] == 1 else "pieces"
            notes.append(f"{name}: {record['removed_on_pins']} {pieces} of wiring on "
                         f"{' '.join(pin_text(pin) for pin in record['lost'])} removed, with the dead wire behind")
        if record.get("held_removed"):
            notes.append(f"{name}: dead wire removed on held layers too, since {record['held_removed']}")
        if record.get("held_stub"):
            stub = Wiring(record["held_stub"], old_wiring.design, technology, None)
            length = sum(wire_length(stub, set(range(len(stub.bodies)))).values())
            notes.append(f"{name}: dead wire of {length / micron:.3f} um kept, since it reaches a held layer")
        if record.get("reason"):
            notes.append(f"{name}: routed anew, {record['reason']}")
    out += ["", f"{'mask':5}  {'added':>12}  {'removed':>12}  nets adding / removing"]
    for layer in sorted(set(nets_adding) | set(nets_removing), key=technology.index):
        if technology.routing(layer):
            figures = f"{added_length[layer] / micron:9.3f} um  {removed_length[layer] / micron:9.3f} um"
        else:
            figures = f"{added_vias[layer]:7} cuts  {removed_vias[layer]:7} cuts"
        out.append(f"{layer:5}  {figures}  {nets_adding[layer]} / {nets_removing[layer]}")
    held = [f"{layer} ({', '.join(sorted(removers[layer]))})" for layer in sorted(removers, key=technology.index)
            if technology.index(layer) > technology.index(plan["top_layer"])]
    out += ["", f"held masks changed by dead wire removed: {', '.join(held) or 'none'}"]
    if args.started:
        started = float(Path(args.started).read_text())
        out.append(f"run time: {time.time() - started:.0f} s")
    out += [""] + notes + [""] + lines
    Path(args.report).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    required = {
        "scratch": ["level", "base", "patched", "touched", "top-layer", "scratch", "plan"],
        "splice": ["patched", "routed", "plan", "output", "boxes"],
        "check": ["base", "eco", "plan", "drc", "boxes"],
    }
    subparsers = {}
    for command, names in required.items():
        subparsers[command] = commands.add_parser(command)
        for name in names:
            subparsers[command].add_argument(f"--{name}", required=True)
        subparsers[command].add_argument("--lef", nargs="+", required=True)
    subparsers["scratch"].add_argument("--keep-stubs", action="store_true")
    subparsers["splice"].add_argument("--margin", type=int, default=1000)
    subparsers["check"].add_argument("--report")
    subparsers["check"].add_argument("--started")
    args = parser.parse_args()
    {"scratch": scratch, "splice": splice, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
