#!/usr/bin/env python3
# Held-wire route of a metal-only ECO

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

TAP_SUFFIX = '__tap'


def log(message):
    print(f'eco_held: {message}', flush=True)


def fail(message):
    log(f'FAIL {message}')
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def place_point(x, y, width, height, orient):
    """A master point after the cell's placement, DEF orientation names."""
    return {
        'N': (x, y), 'S': (width - x, height - y), 'FN': (width - x, y), 'FS': (x, height - y),
        'W': (height - y, x), 'E': (y, width - x), 'FW': (y, x), 'FE': (height - y, width - x),
    }[orient]


def place_box(box, origin, size, orient):
    x0, y0 = place_point(box[0], box[1], size[0], size[1], orient)
    x1, y1 = place_point(box[2], box[3], size[0], size[1], orient)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def pin_box(box, origin, orient):
    """A top-level pin shape, which DEF rotates about the pin's own origin."""
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        corners.append({
            'N': (x, y), 'S': (-x, -y), 'FN': (-x, y), 'FS': (x, -y),
            'W': (-y, x), 'E': (y, -x), 'FW': (y, x), 'FE': (-y, -x),
        }[orient])
    (x0, y0), (x1, y1) = corners
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


# LEF

class Library:
    """Layers, vias and cell pins of the LEF files, in database units."""

    def __init__(self, paths, dbu):
        self.dbu = dbu
        self.layers = []
        self.layer_type = {}
        self.width = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)
        log(f'{len(paths)} LEF files: {len(self.layers)} layers, {len(self.vias)} vias, {len(self.macros)} masters')

    def units(self, value):
        return round(float(value) * self.dbu)

    def box(self, words):
        values = [self.units(v) for v in words if re.fullmatch(r'-?[\d.]+', v)]
        if len(values) != 4:
            fail(f'cannot read the rectangle {" ".join(words)}')
        return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r'"[^"]*"', '""', handle.read())
        lines = [line.split('#')[0].split() for line in text.split('\n')]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2:
                index = self.read_layer(lines, index, words[1])
            elif words[0] == 'VIA' and len(words) >= 2:
                index = self.read_via(lines, index, words[1])
            elif words[0] == 'MACRO' and len(words) == 2:
                index = self.read_macro(lines, index, words[1])
            elif words[0] in ('VIARULE', 'SITE', 'PROPERTYDEFINITIONS', 'UNITS', 'SPACING', 'NONDEFAULTRULE'):
                end = words[1] if len(words) > 1 and words[0] not in ('PROPERTYDEFINITIONS', 'UNITS', 'SPACING') \
                    else words[0]
                while index < len(lines) and lines[index][:2] != ['END', end]:
                    index += 1
                index += 1

    def read_layer(self, lines, index, name):
        if name not in self.layer_type:
            self.layers.append(name)
        while lines[index][:2] != ['END', name]:
            words = lines[index]
            if words[:1] == ['TYPE']:
                self.layer_type[name] = words[1]
            if len(words) == 3 and words[0] == 'WIDTH' and words[2] == ';' and name not in self.width:
                self.width[name] = self.units(words[1])
            index += 1
        return index + 1

    def read_via(self, lines, index, name):
        shapes = []
        layer = None
        while lines[index][:2] != ['END', name]:
            words = lines[index]
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                shapes.append((layer, self.box(words[1:])))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def read_macro(self, lines, index, name):
        macro = {'size': (0, 0), 'pins': {}}
        while lines[index][:2] != ['END', name]:
            words = lines[index]
            index += 1
            if words[:1] == ['SIZE']:
                macro['size'] = (self.units(words[1]), self.units(words[3]))
            elif words[:1] == ['ORIGIN'] and (float(words[1]) or float(words[2])):
                fail(f'{name} has its origin off zero, which the pin shapes do not follow')
            elif words[:1] == ['PIN']:
                pin = {'direction': 'INPUT', 'use': 'SIGNAL', 'shapes': []}
                layer = None
                while lines[index][:2] != ['END', words[1]]:
                    line = lines[index]
                    if line[:1] == ['DIRECTION']:
                        pin['direction'] = line[1]
                    elif line[:1] == ['USE']:
                        pin['use'] = line[1]
                    elif line[:1] == ['LAYER']:
                        layer = line[1]
                    elif line[:1] == ['RECT']:
                        pin['shapes'].append((layer, self.box(line[1:])))
                    elif line[:1] == ['POLYGON']:
                        fail(f'{name} pin {words[1]} has a polygon, which is not read')
                    index += 1
                index += 1
                macro['pins'][words[1]] = pin
            elif words[:1] == ['OBS']:
                while lines[index] != ['END']:
                    index += 1
                index += 1
        self.macros[name] = macro
        return index + 1

    def layer_index(self, name):
        return self.layers.index(name)


# DEF

def statements(body):
    """The statements of a DEF section, each with its name and exact text."""
    found = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(';'):
            text = ''.join(current)
            match = re.match(r'\s*-\s+(\S+)', text)
            if not match:
                fail(f'cannot read the statement {text[:80]!r}')
            found.append((match.group(1), text))
            current = []
    if current:
        fail(f'unfinished statement {"".join(current)[:80]!r}')
    return found


class Layout:
    """A DEF file as its sections, in order, with the exact text of each."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        match = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', self.text, re.M)
        if not match:
            fail(f'{path} gives no database units')
        self.dbu = int(match.group(1))
        self.parts = []
        position = 0
        pattern = re.compile(r'^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|GROUPS'
                             r'|FILLS|PINPROPERTIES|SCANCHAINS|STYLES)\s+\d+\s*;[^\n]*\n', re.M)
        for match in pattern.finditer(self.text):
            if match.start() < position:
                continue
            name = match.group(1)
            end = re.compile(rf'^END {name}\s*\n', re.M).search(self.text, match.end())
            if not end:
                fail(f'{path} has no END {name}')
            self.parts.append((None, self.text[position:match.start()]))
            self.parts.append((name, self.text[match.start():end.end()]))
            position = end.end()
        self.parts.append((None, self.text[position:]))
        self.sections = {name: text for name, text in self.parts if name}
        for name in ('COMPONENTS', 'NETS'):
            if name not in self.sections:
                fail(f'{path} has no {name} section')

    def statements(self, section):
        text = self.sections.get(section)
        if text is None:
            return []
        body = text.split('\n', 1)[1]
        body = body[:body.rindex(f'END {section}')]
        return statements(body)

    def components(self):
        placed = {}
        pattern = re.compile(r'-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', re.S)
        for name, text in self.statements('COMPONENTS'):
            match = pattern.match(text.strip())
            if match:
                placed[plain(name)] = (name, match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
        return placed

    def pins(self):
        """Top-level pins: net and shapes."""
        found = {}
        for name, text in self.statements('PINS'):
            net = re.search(r'\+\s*NET\s+(\S+)', text)
            where = re.search(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', text)
            shapes = []
            if where:
                origin = (int(where.group(1)), int(where.group(2)))
                for layer, x0, y0, x1, y1 in re.findall(
                        r'\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text):
                    box = (int(x0), int(y0), int(x1), int(y1))
                    shapes.append((layer, pin_box(box, origin, where.group(3))))
            found[plain(name)] = {'net': plain(net.group(1)) if net else None, 'shapes': shapes}
        return found

    def vias(self):
        """The DEF's own vias as shapes by layer, generated ones worked out from their rule's values."""
        found = {}
        for name, text in self.statements('VIAS'):
            shapes = []
            for layer, x0, y0, x1, y1 in re.findall(
                    r'\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text):
                shapes.append((layer, (int(x0), int(y0), int(x1), int(y1))))
            rule = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', text)
            if rule:
                bottom, cut, top = rule.groups()
                size = [int(v) for v in re.search(r'CUTSIZE\s+(\d+)\s+(\d+)', text).groups()]
                spacing = [int(v) for v in re.search(r'CUTSPACING\s+(\d+)\s+(\d+)', text).groups()]
                enclosure = [int(v) for v in re.search(r'ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)', text).groups()]
                grid = re.search(r'ROWCOL\s+(\d+)\s+(\d+)', text)
                rows, columns = (int(grid.group(1)), int(grid.group(2))) if grid else (1, 1)
                width = columns * size[0] + (columns - 1) * spacing[0]
                height = rows * size[1] + (rows - 1) * spacing[1]
                x0, y0 = -width // 2, -height // 2
                for row in range(rows):
                    for column in range(columns):
                        cx = x0 + column * (size[0] + spacing[0])
                        cy = y0 + row * (size[1] + spacing[1])
                        shapes.append((cut, (cx, cy, cx + size[0], cy + size[1])))
                shapes.append((bottom, (x0 - enclosure[0], y0 - enclosure[1],
                                        x0 + width + enclosure[0], y0 + height + enclosure[1])))
                shapes.append((top, (x0 - enclosure[2], y0 - enclosure[3],
                                     x0 + width + enclosure[2], y0 + height + enclosure[3])))
            found[name] = shapes
        return found

    def rules(self):
        """Layer widths of each non-default rule."""
        found = {}
        for name, text in self.statements('NONDEFAULTRULES'):
            found[name] = {layer: int(width) for layer, width in re.findall(r'\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)', text)}
        return found


class Net:
    """A regular net: its name as written, connections, properties and routing elements."""

    def __init__(self, name, text):
        self.name = name
        self.text = text
        body = text.strip()
        if body.endswith(';'):
            body = body[:-1]
        head, routed, wiring = body.partition('+ ROUTED')
        for keyword in ('+ FIXED', '+ COVER', '+ SHIELD', '+ NOSHIELD'):
            if keyword in wiring or keyword in head:
                fail(f'net {name} has {keyword} wiring, which is not read')
        head = head[head.index(name) + len(name):]
        properties = re.search(r'(?<![(\w])\+\s', head)
        connections = head[:properties.start()] if properties else head
        self.properties = ' '.join(head[properties.start():].split()) if properties else ''
        self.pins = [(plain(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections)]
        self.elements = [' '.join(part.split()) for part in re.split(r'\bNEW\b', wiring)] if routed else []
        self.elements = [element for element in self.elements if element]
        use = re.search(r'\+\s*USE\s+(\w+)', self.properties)
        self.use = use.group(1) if use else 'SIGNAL'
        rule = re.search(r'\+\s*NONDEFAULTRULE\s+(\S+)', self.properties)
        self.rule = rule.group(1) if rule else None


def parse_element(element):
    """One routing element: layer, taper, points with their extensions, via and patch."""
    tokens = re.findall(r'\([^)]*\)|\S+', element)
    layer = tokens[0]
    taper = False
    points = []
    via = None
    patch = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == 'TAPER':
            taper = True
        elif token.startswith('('):
            values = token.strip('()').split()
            if patch is None and len(values) == 4 and index > 0 and tokens[index - 1] == 'RECT':
                patch = tuple(int(v) for v in values)
            else:
                x = points[-1][0] if values[0] == '*' else int(values[0])
                y = points[-1][1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
        elif token == 'RECT':
            pass
        elif token in ('VIRTUAL', 'MASK', 'TAPERRULE', 'STYLE'):
            fail(f'routing element {element!r} uses {token}, which is not read')
        else:
            via = token
        index += 1
    return layer, taper, points, via, patch


class Geometry:
    """Shapes of routing elements and pins by layer."""

    def __init__(self, library, def_vias, rules):
        self.library = library
        self.def_vias = def_vias
        self.rules = rules

    def via_shapes(self, name):
        if name in self.def_vias:
            return self.def_vias[name]
        if name in self.library.vias:
            return self.library.vias[name]
        fail(f'via {name} is defined neither in the DEF nor in the LEF')

    def width(self, layer, taper, rule):
        if rule and not taper and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.library.width:
            fail(f'layer {layer} has no width in the LEF')
        return self.library.width[layer]

    def shapes(self, element, rule):
        """Shapes of one element: ('wire' | 'via' | 'patch', [(layer, box)], length)."""
        layer, taper, points, via, patch = parse_element(element)
        found = []
        width = self.width(layer, taper, rule) if len(points) > 1 else 0
        half = width // 2
        for first, second in zip(points, points[1:]):
            low, high = sorted([first, second], key=lambda point: point[:2])
            start = half if low[2] is None else low[2]
            end = half if high[2] is None else high[2]
            if low[1] == high[1]:
                box = (low[0] - start, low[1] - half, high[0] + end, low[1] + half)
            elif low[0] == high[0]:
                box = (low[0] - half, low[1] - start, low[0] + half, high[1] + end)
            else:
                fail(f'routing element {element!r} is not orthogonal')
            found.append(('wire', [(layer, box)], high[0] - low[0] + high[1] - low[1]))
        if via:
            x, y = points[-1][:2]
            found.append(('via', [(name, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                                  for name, box in self.via_shapes(via)], 0))
        if patch:
            x, y = points[-1][:2]
            found.append(('patch', [(layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3]))], 0))
        return found


# Connectivity

def contacts(nodes, metals):
    """Pairs of nodes whose shapes touch on a metal layer."""
    by_layer = defaultdict(list)
    for index, boxes in enumerate(nodes):
        for layer, box in boxes:
            if layer in metals:
                by_layer[layer].append((box, index))
    links = [set() for _ in nodes]
    for items in by_layer.values():
        items.sort()
        for position, (box, index) in enumerate(items):
            for other_box, other in items[position + 1:]:
                if other_box[0] > box[2]:
                    break
                if other != index and touches(box, other_box):
                    links[index].add(other)
                    links[other].add(index)
    return links


def dead_ends(links, kinds, alive, terminals):
    """Shapes that lead to no terminal, peeled from the ends inwards. A shape
    is an end when the shapes that it touches all touch each other, which
    holds at a junction where a wire, its neighbour and a via overlap."""
    alive = set(alive)
    removed = set()
    changed = True
    while changed:
        changed = False
        for node in sorted(alive):
            if kinds[node] in ('pin', 'patch') or links[node] & terminals:
                continue
            near = [other for other in links[node] if other in alive and kinds[other] != 'patch']
            if all(second in links[first] for number, first in enumerate(near) for second in near[number + 1:]):
                alive.discard(node)
                removed.add(node)
                changed = True
    return removed


def reach(links, starts, allowed):
    seen = set(starts)
    stack = list(starts)
    while stack:
        node = stack.pop()
        for other in links[node]:
            if other in allowed and other not in seen:
                seen.add(other)
                stack.append(other)
    return seen


def partition(links, allowed, terminals):
    groups = set()
    for terminal in terminals:
        groups.add(frozenset(reach(links, [terminal], allowed) & set(terminals)))
    return groups


def prune(shapes, pins, remaining, metals):
    """Shapes that only the lost pins needed. Returns the loose shapes and a
    fault, if the net would open or keep metal on a lost pin."""
    count = len(shapes)
    nodes = [boxes for _, boxes, _ in shapes] + [boxes for _, boxes in pins]
    kinds = [kind for kind, _, _ in shapes] + ['pin'] * len(pins)
    links = contacts(nodes, metals)
    everything = set(range(len(nodes)))
    base_terminals = set(range(count, len(nodes)))
    lost = {count + number for number, (pin, _) in enumerate(pins) if pin not in remaining}
    terminals = base_terminals - lost

    # Peel the stubs of the lost pins, leaving what dangled in the base
    base_dead = dead_ends(links, kinds, everything, base_terminals)
    loose = dead_ends(links, kinds, everything - lost - base_dead, terminals)

    # Patches and base dead ends that hung on the stubs alone go with them
    core = (set(range(count)) - base_dead - loose - {n for n in range(count) if kinds[n] == 'patch'}) | terminals
    kept = reach(links, core, everything - loose - lost)
    for node in sorted(set(range(count)) - kept - loose):
        island = reach(links, [node], set(range(count)) - kept - loose)
        if any(links[member] & (loose | lost) for member in island):
            loose |= island

    # A net left with one pin keeps no wiring: its tap joins that pin afresh,
    # and a via stack left on it would end dead below minimum area
    if len(terminals) == 1:
        loose |= set(range(count)) - base_dead

    # Check the pins that stay are joined as before, and nothing touches a lost pin
    survivors = everything - loose - lost
    before = {group & terminals for group in partition(links, everything, base_terminals)} - {frozenset()}
    after = partition(links, survivors, terminals)
    if before != after:
        return loose, 'the remaining pins would not stay joined as in the base'
    for node in lost:
        if links[node] & survivors:
            return loose, 'metal that stays touches a lost pin'
    return loose, None


class Design:
    """The base layout with the edits applied to its connectivity."""

    def __init__(self, def_path, lef_paths):
        log(f'reading {def_path}')
        self.layout = Layout(def_path)
        self.library = Library(lef_paths, self.layout.dbu)
        self.metals = {name for name in self.library.layers if self.library.layer_type.get(name) == 'ROUTING'}
        self.components = self.layout.components()
        self.top_pins = self.layout.pins()
        self.geometry = Geometry(self.library, self.layout.vias(), self.layout.rules())
        self.nets = {}
        for name, text in self.layout.statements('NETS'):
            key = plain(name)
            if key in self.nets:
                fail(f'two nets are named {key} once the escapes are taken off')
            self.nets[key] = Net(name, text)
        self.special = self.layout.statements('SPECIALNETS')
        self.net_of = {}
        for key, net in self.nets.items():
            for pin in net.pins:
                self.net_of[pin] = key
        log(f'{len(self.components)} components, {len(self.nets)} nets, {len(self.special)} special nets')

    def master(self, instance):
        if instance not in self.components:
            fail(f'no component {instance}')
        return self.library.macros.get(self.components[instance][1])

    def pin_shapes(self, pin):
        instance, name = pin
        if instance == 'PIN':
            return self.top_pins.get(name, {}).get('shapes', [])
        _, master_name, origin, orient = self.components[instance]
        macro = self.library.macros.get(master_name)
        if macro is None:
            fail(f'no LEF master {master_name} for {instance}')
        if name not in macro['pins']:
            fail(f'{instance} ({master_name}) has no pin {name}')
        return [(layer, place_box(box, origin, macro['size'], orient)) for layer, box in macro['pins'][name]['shapes']]

    def pin_centre(self, pin):
        shapes = self.pin_shapes(pin)
        if not shapes:
            fail(f'pin {pin[0]}/{pin[1]} has no shape')
        return ((min(b[0] for _, b in shapes) + max(b[2] for _, b in shapes)) / 2,
                (min(b[1] for _, b in shapes) + max(b[3] for _, b in shapes)) / 2)

    def pin_direction(self, pin):
        if pin[0] == 'PIN':
            return 'PORT'
        return self.master(pin[0])['pins'][pin[1]]['direction']

    def net_shapes(self, net):
        shapes = []
        for number, element in enumerate(net.elements):
            for kind, boxes, length in self.geometry.shapes(element, net.rule):
                shapes.append((kind, boxes, length, number))
        return shapes

    def apply(self, edits_path):
        """Pins of every net after the edits, and the nets that the edits created."""
        pins = {key: list(net.pins) for key, net in self.nets.items()}
        net_of = dict(self.net_of)
        created = []
        self.anchor_choice = {}
        with open(edits_path) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines, 1):
            fields = line.split('\t')
            if fields == ['']:
                continue
            if fields[0] == 'net' and len(fields) == 2:
                name = fields[1]
                if name in pins:
                    fail(f'{edits_path}:{number}: net {name} exists already')
                pins[name] = []
                created.append(name)
            elif fields[0] == 'connect' and len(fields) == 4:
                _, instance, pin, name = fields
                if name not in pins:
                    fail(f'{edits_path}:{number}: no net {name}')
                macro = self.master(instance)
                if macro is None or pin not in macro['pins']:
                    fail(f'{edits_path}:{number}: {instance} has no pin {pin}')
                old = net_of.get((instance, pin))
                if old == name:
                    continue
                if old is not None:
                    pins[old].remove((instance, pin))
                pins[name].append((instance, pin))
                net_of[(instance, pin)] = name
            elif fields[0] == 'anchor' and len(fields) == 4:
                _, name, instance, pin = fields
                self.anchor_choice[name] = (instance, pin)
            else:
                fail(f'{edits_path}:{number}: cannot read {line!r}')
        log(f'{len(lines)} edits read, {len(created)} nets created')
        return pins, created


# Scratch layout

def special_wiring(design, net, skip):
    """The held net's shapes as special wiring, each exactly the base shape.
    Special wires end flush, so each segment states its ends' extension,
    half the width as a regular wire has by default."""
    paths = []
    patches = []
    for number, element in enumerate(net.elements):
        if number in skip:
            continue
        layer, taper, points, via, patch = parse_element(element)
        if len(points) > 1:
            width = design.geometry.width(layer, taper, net.rule)
            half = width // 2
            for first, second in zip(points, points[1:]):
                start = half if first[2] is None else first[2]
                end = half if second[2] is None else second[2]
                if first[:2] == second[:2]:
                    box = design.geometry.shapes(f'{layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )',
                                                 None if taper else net.rule)[0][1][0][1]
                    patches.append(f'+ RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )')
                else:
                    paths.append(f'{layer} {width} ( {first[0]} {first[1]} {start} ) ( {second[0]} {second[1]} {end} )')
        if via:
            x, y = points[-1][:2]
            paths.append(f'{layer} 0 ( {x} {y} ) {via}')
        if patch:
            x, y = points[-1][:2]
            patches.append(f'+ RECT {layer} ( {x + patch[0]} {y + patch[1]} ) ( {x + patch[2]} {y + patch[3]} )')
    lines = []
    for number, path in enumerate(paths):
        lines.append(('      + ROUTED ' if number == 0 else '      NEW ') + path)
    lines.extend('      ' + patch for patch in patches)
    return lines


def connection_lines(name, pins, properties):
    words = [f'( {instance} {pin} )' for instance, pin in pins]
    lines = []
    for start in range(0, max(len(words), 1), 6):
        lines.append(' '.join(words[start:start + 6]))
    lines[0] = f'    - {name} ' + lines[0] if lines[0] else f'    - {name}'
    for number in range(1, len(lines)):
        lines[number] = '      ' + lines[number]
    if properties:
        lines[-1] += ' ' + properties
    return lines


def def_pin(design, pin):
    """A connection as the DEF writes it, with the instance's escapes."""
    if pin[0] == 'PIN':
        return ('PIN', pin[1])
    return (design.components[pin[0]][0], pin[1])


def scratch(options):
    design = Design(options.base, options.lef)
    pins, created = design.apply(options.edits)

    # Classify the nets
    new_nets = {name: pins[name] for name in created}
    tapped = {}
    cut = {}
    for key, net in design.nets.items():
        before = set(net.pins)
        after = set(pins[key])
        added = [pin for pin in pins[key] if pin not in before]
        lost = [pin for pin in net.pins if pin not in after]
        if added:
            tapped[key] = added
        if lost:
            cut[key] = lost
    log(f'{len(new_nets)} new nets, {len(tapped)} tapped, {len(cut)} cut')

    # Prune what the lost pins leave dangling, keeping what dangled in the base
    pruned = {}
    for key, lost in sorted(cut.items()):
        net = design.nets[key]
        shapes = design.net_shapes(net)
        kept_pins = set(pins[key])
        pin_nodes = [(pin, design.pin_shapes(pin)) for pin in net.pins]
        loose, fault = prune([shape[:3] for shape in shapes], pin_nodes, kept_pins, design.metals)
        if fault:
            fail(f'{key}: {fault}')
        elements = defaultdict(set)
        for index, (_, _, _, number) in enumerate(shapes):
            elements[number].add(index)
        gone = sorted(number for number, members in elements.items() if members <= loose)
        partial = sorted(number for number, members in elements.items() if members & loose and not members <= loose)
        if partial:
            log(f'{key}: {len(partial)} elements dangle only in part and are kept whole')
        kinds = defaultdict(int)
        for index in loose:
            if shapes[index][3] in gone:
                kinds[shapes[index][0]] += 1
        pruned[key] = gone
        log(f'{key}: loses {len(lost)} pins, {len(gone)} of {len(net.elements)} elements pruned '
            f'({", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items())) or "none"})')

    # Choose each tapped net's anchor: the nearest remaining pin, a sink's for a clock
    anchors = {}
    for key, added in sorted(tapped.items()):
        net = design.nets[key]
        after = set(pins[key])
        remaining = [pin for pin in net.pins if pin in after]
        candidates = [pin for pin in remaining if pin[0] != 'PIN']
        if net.use == 'CLOCK':
            candidates = [pin for pin in candidates if design.pin_direction(pin) == 'INPUT']
        if not candidates:
            candidates = remaining
        if not candidates:
            fail(f'tapped net {key} keeps no pin to start its tap from')
        targets = [design.pin_centre(pin) for pin in added]

        def distance(pin):
            x, y = design.pin_centre(pin)
            return min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
        anchor = min(candidates, key=lambda pin: (distance(pin), pin))

        # A pin that the edits name, where the nearest pin gives the router no access
        if key in design.anchor_choice:
            named = [pin for pin in remaining if (plain(pin[0]), pin[1]) == design.anchor_choice[key]]
            if not named:
                fail(f'anchor {"/".join(design.anchor_choice[key])} of {key} is no remaining pin of that net')
            anchor = named[0]
        anchors[key] = anchor
        log(f'{key}: {len(added)} new pins tapped from {anchor[0]}/{anchor[1]}, '
            f'{distance(anchor) / design.layout.dbu:.2f} um away')

    # Held nets as special wiring, the rest as nets to route
    held_statements = []
    routed_statements = []
    routed = []
    clock_routed = []
    for key, net in design.nets.items():
        after = set(pins[key])
        keep = [pin for pin in net.pins if pin in after]
        if key in anchors:
            keep.remove(anchors[key])
        header = connection_lines(net.name, [def_pin(design, pin) for pin in keep], f'+ USE {net.use}')
        wiring = special_wiring(design, net, set(pruned.get(key, [])))
        held_statements.append('\n'.join(header + wiring) + ' ;\n')
        if key in anchors:
            tap = net.name + TAP_SUFFIX
            if plain(tap) in design.nets or plain(tap) in new_nets:
                fail(f'the tap of {key} would take the name of net {plain(tap)}')
            members = [anchors[key]] + tapped[key]
            properties = f'+ USE {net.use}' + (f' + NONDEFAULTRULE {net.rule}' if net.rule else '')
            routed_statements.append('\n'.join(connection_lines(tap, [def_pin(design, pin) for pin in members],
                                                                properties)) + ' ;\n')
            routed.append(plain(tap))
            if net.use == 'CLOCK':
                clock_routed.append(plain(tap))
    for name in created:
        routed_statements.append('\n'.join(connection_lines(name, [def_pin(design, pin) for pin in new_nets[name]],
                                                            '+ USE SIGNAL')) + ' ;\n')
        routed.append(name)

    # Write the scratch DEF: the base with its nets split into held and routed
    power = [text for _, text in design.special]
    with open(options.scratch, 'w') as handle:
        for section, text in design.layout.parts:
            if section == 'SPECIALNETS':
                handle.write(f'SPECIALNETS {len(power) + len(held_statements)} ;\n')
                handle.writelines(power)
                handle.writelines(held_statements)
                handle.write('END SPECIALNETS\n')
            elif section == 'NETS':
                if 'SPECIALNETS' not in design.layout.sections:
                    handle.write(f'SPECIALNETS {len(held_statements)} ;\n')
                    handle.writelines(held_statements)
                    handle.write('END SPECIALNETS\n')
                handle.write(f'NETS {len(routed_statements)} ;\n')
                handle.writelines(routed_statements)
                handle.write('END NETS\n')
            else:
                handle.write(text)
    log(f'wrote {options.scratch}: {len(held_statements)} held nets as special wiring, {len(routed)} nets to route')

    plan = {
        'base': options.base,
        'base_sha256': digest(options.base),
        'edits': options.edits,
        'new': {name: [list(pin) for pin in new_nets[name]] for name in created},
        'tapped': {key: {'tap': plain(design.nets[key].name + TAP_SUFFIX), 'anchor': list(anchors[key]),
                         'pins': [list(pin) for pin in tapped[key]], 'use': design.nets[key].use}
                   for key in sorted(tapped)},
        'cut': {key: {'lost': [list(pin) for pin in cut[key]], 'pruned_elements': pruned[key]}
                for key in sorted(cut)},
        'pins': {key: [list(def_pin(design, pin)) for pin in pins[key]]
                 for key in sorted(set(tapped) | set(cut) | set(created))},
        'routed': routed,
        'clock_routed': clock_routed,
        'touched': sorted(set(tapped) | set(cut) | set(created)),
    }
    with open(options.plan, 'w') as handle:
        json.dump(plan, handle, indent=1)
    with open(options.clock_nets, 'w') as handle:
        handle.write(''.join(name + '\n' for name in clock_routed))
    log(f'wrote {options.plan}: touched nets ' + ' '.join(plan['touched']))


# Shape check

def shapes(options):
    """The scratch layout's held shapes against the base's, box for box, as the router read both."""
    with open(options.plan) as handle:
        plan = json.load(handle)
    listed = {}
    for label, path in (('base', options.base_shapes), ('scratch', options.scratch_shapes)):
        nets = defaultdict(lambda: defaultdict(int))
        with open(path) as handle:
            for line in handle:
                net, what, box = line.rstrip('\n').split('\t')
                nets[net][(what, box)] += 1
        listed[label] = nets
        log(f'{path}: {sum(sum(n.values()) for n in nets.values())} shapes of {len(nets)} nets')
    routed = set(plan['routed'])
    faults = 0
    pruned = 0
    for net in sorted(set(listed['base']) | set(listed['scratch'])):
        before = listed['base'].get(net, {})
        after = listed['scratch'].get(net, {})
        if net in routed:
            if after:
                log(f'FAIL {net} is to be routed but has wiring in the scratch layout')
                faults += 1
            continue
        extra = {key: count - before.get(key, 0) for key, count in after.items() if count > before.get(key, 0)}
        missing = {key: count - after.get(key, 0) for key, count in before.items() if count > after.get(key, 0)}
        if net in plan['cut'] and not extra:
            pruned += sum(missing.values())
            continue
        if extra or missing:
            log(f'FAIL {net}: {sum(missing.values())} base shapes missing, {sum(extra.values())} shapes added, '
                f'for example {next(iter(missing or extra))}')
            faults += 1
    if faults:
        fail(f'{faults} nets are not held exactly')
    log(f'PASS: every held shape is the base shape, {pruned} shapes pruned from the cut nets')


# Splice

def net_statement(name, pins, properties, elements):
    lines = connection_lines(name, pins, properties)
    for number, element in enumerate(elements):
        lines.append(('      + ROUTED ' if number == 0 else '      NEW ') + element)
    return '\n'.join(lines) + ' ;\n'


def splice(options):
    with open(options.plan) as handle:
        plan = json.load(handle)
    if digest(options.base) != plan['base_sha256']:
        fail(f'{options.base} is not the DEF that the plan was made from')
    log(f'reading {options.base} and {options.routed}')
    base = Layout(options.base)
    routed_layout = Layout(options.routed)
    if routed_layout.sections.get('VIAS') != base.sections.get('VIAS'):
        fail('the routed scratch layout has vias of its own, which the base does not define')
    routed = {plain(name): Net(name, text) for name, text in routed_layout.statements('NETS')}

    # Check that the router kept each routed net's pins and wired it
    for key in plan['routed']:
        if key not in routed:
            fail(f'net {key} is missing from the routed scratch layout')
        net = routed[key]
        if len(net.pins) > 1 and not net.elements:
            fail(f'net {key} was not routed')
    for key, tap in plan['tapped'].items():
        expected = {(plain(a), b) for a, b in [tap['anchor']] + tap['pins']}
        if set(routed[tap['tap']].pins) != expected:
            fail(f'the tap of {key} connects other pins than the plan gave')
    for key in plan['new']:
        if set(routed[key].pins) != {(plain(a), b) for a, b in plan['pins'][key]}:
            fail(f'new net {key} connects other pins than the plan gave')

    # Rewrite the touched nets, keep the rest as they are
    statements = []
    spliced = 0
    for name, text in base.statements('NETS'):
        key = plain(name)
        if key not in plan['pins']:
            statements.append(text)
            continue
        net = Net(name, text)
        pruned = set(plan['cut'].get(key, {}).get('pruned_elements', []))
        elements = [element for number, element in enumerate(net.elements) if number not in pruned]
        if key in plan['tapped']:
            added = routed[plan['tapped'][key]['tap']].elements
            elements += added
            spliced += len(added)
        statements.append(net_statement(name, plan['pins'][key], net.properties, elements))
        log(f'{key}: {len(net.pins)} pins to {len(plan["pins"][key])}, '
            f'{len(net.elements)} routing elements to {len(elements)}')
    for key in plan['new']:
        net = routed[key]
        statements.append(net_statement(net.name, plan['pins'][key], net.properties, net.elements))
        spliced += len(net.elements)
        log(f'{key}: new, {len(plan["pins"][key])} pins, {len(net.elements)} routing elements')

    with open(options.out, 'w') as handle:
        for section, text in base.parts:
            if section == 'NETS':
                handle.write(f'NETS {len(statements)} ;\n')
                handle.writelines(statements)
                handle.write('END NETS\n')
            else:
                handle.write(text)
    log(f'wrote {options.out}: {len(plan["pins"])} nets rewritten, {spliced} routing elements spliced in, '
        f'{len(statements)} nets in all')


# Comparison

def special_shapes(text, geometry):
    """Shapes of a special net's wiring: wires end flush unless an extension is given."""
    found = []
    body = text.strip().rstrip(';')
    for part in re.split(r'(?=\+\s*(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\b)', body)[1:]:
        keyword = part.split()[1]
        if keyword == 'RECT':
            layer, *values = re.findall(r'-?\d+|\S+', part.split(None, 2)[2].replace('(', ' ').replace(')', ' '))
            values = [int(v) for v in values[:4]]
            found.append(('patch', [(layer, (min(values[0], values[2]), min(values[1], values[3]),
                                             max(values[0], values[2]), max(values[1], values[3])))], 0))
            continue
        if keyword not in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
            fail(f'special wiring {keyword} is not read')
        wiring = part.split(None, 2)[2]
        if keyword == 'SHIELD':
            wiring = wiring.split(None, 1)[1]
        for element in re.split(r'\bNEW\b', wiring):
            tokens = re.findall(r'\([^)]*\)|\S+', element)
            if not tokens:
                continue
            layer, width = tokens[0], int(tokens[1])
            points = []
            via = None
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token in ('+', 'SHAPE', 'STYLE', 'MASK'):
                    index += 1 if token == '+' else 2
                    continue
                if token.startswith('('):
                    values = token.strip('()').split()
                    x = points[-1][0] if values[0] == '*' else int(values[0])
                    y = points[-1][1] if values[1] == '*' else int(values[1])
                    points.append((x, y, int(values[2]) if len(values) > 2 else 0))
                elif token == 'DO':
                    fail('special via arrays are not read')
                elif not re.fullmatch(r'N|S|E|W|FN|FS|FE|FW', token):
                    via = token
                index += 1
            half = width // 2
            for first, second in zip(points, points[1:]):
                low, high = sorted([first, second], key=lambda point: point[:2])
                if low[1] == high[1]:
                    box = (low[0] - low[2], low[1] - half, high[0] + high[2], low[1] + half)
                else:
                    box = (low[0] - half, low[1] - low[2], low[0] + half, high[1] + high[2])
                found.append(('wire', [(layer, box)], high[0] - low[0] + high[1] - low[1]))
            if via:
                x, y = points[-1][:2]
                found.append(('via', [(name, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                                      for name, box in geometry.via_shapes(via)], 0))
    return found


def net_shapes(text, special, geometry):
    """A net's pins and its shapes, each keyed by kind and boxes."""
    if special:
        head = re.split(r'(?<![(\w])\+\s', text.strip(), maxsplit=1)[0]
        pins = {(plain(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)}
        shapes = special_shapes(text, geometry)
    else:
        net = Net(re.match(r'\s*-\s+(\S+)', text).group(1), text)
        pins = set(net.pins)
        shapes = [shape for element in net.elements for shape in geometry.shapes(element, net.rule)]
    keyed = defaultdict(list)
    for kind, boxes, length in shapes:
        keyed[(kind, tuple(sorted(boxes)))].append(length)
    return pins, keyed


def layer_figures(keyed, keys, dbu):
    """Per layer: wire count and length in um, via and patch count."""
    figures = defaultdict(lambda: [0, 0.0, 0])
    for key in keys:
        kind, boxes = key
        for length in keyed[key]:
            for layer, box in boxes:
                entry = figures[layer]
                if kind == 'wire':
                    entry[0] += 1
                    entry[1] += length / dbu
                else:
                    entry[2] += 1
    return figures


def compare(options):
    log(f'reading {options.base} and {options.eco}')
    before = Layout(options.base)
    after = Layout(options.eco)
    library = Library(options.lef, before.dbu)
    if options.top not in library.layers:
        fail(f'layer {options.top} is not in the LEF')
    held = set(library.layers[library.layer_index(options.top) + 1:])
    touched = set()
    if options.plan:
        with open(options.plan) as handle:
            touched = set(json.load(handle)['touched'])
    if options.touched:
        with open(options.touched) as handle:
            touched |= {line.strip() for line in handle if line.strip()}
    faults = []

    # Everything but the nets must be the same. A group is a set of cells,
    # whose order the database does not keep.
    def normal(name, text):
        if name != 'GROUPS':
            return text
        groups = []
        for statement in text.split(';'):
            words = statement.split()
            if words and words[0] == '-':
                groups.append((words[1], tuple(sorted(word for word in words[2:] if not word.startswith('+')))))
        return sorted(groups)

    outside = lambda layout: [(name or 'header', normal(name, text)) for name, text in layout.parts
                              if name not in ('NETS', 'SPECIALNETS')]
    if outside(before) != outside(after):
        names = [name for (name, text), (_, other) in zip(outside(before), outside(after)) if text != other]
        faults.append('sections other than the nets differ: ' + ' '.join(names or ['order']))

    # Nets whose text differs are compared shape by shape
    changed = []
    geometries = {label: Geometry(library, layout.vias(), layout.rules())
                  for label, layout in (('base', before), ('eco', after))}
    for section in ('SPECIALNETS', 'NETS'):
        old = {plain(name): text for name, text in before.statements(section)}
        new = {plain(name): text for name, text in after.statements(section)}
        for key in sorted(set(old) | set(new)):
            if old.get(key) == new.get(key):
                continue
            pins_before, shapes_before = net_shapes(old[key], section == 'SPECIALNETS', geometries['base']) \
                if key in old else (set(), {})
            pins_after, shapes_after = net_shapes(new[key], section == 'SPECIALNETS', geometries['eco']) \
                if key in new else (set(), {})
            removed = [k for k in shapes_before if len(shapes_before[k]) > len(shapes_after.get(k, []))]
            added = [k for k in shapes_after if len(shapes_after[k]) > len(shapes_before.get(k, []))]
            if not added and not removed and pins_before == pins_after:
                log(f'{key}: text differs, shapes and pins are the same')
                continue
            changed.append((key, section, pins_before, pins_after, shapes_before, shapes_after, added, removed))
    log(f'{len(changed)} nets changed')

    # Each changed net, layer by layer
    summary = defaultdict(lambda: [set(), 0, 0, 0.0, 0.0])
    for key, section, pins_before, pins_after, shapes_before, shapes_after, added, removed in changed:
        label = 'touched' if key in touched else 'NOT TOUCHED'
        kind = 'special net' if section == 'SPECIALNETS' else 'net'
        print(f'{kind} {key} ({label}): pins {len(pins_before)} -> {len(pins_after)} '
              f'(+{len(pins_after - pins_before)} -{len(pins_before - pins_after)})')
        if key not in touched:
            faults.append(f'{kind} {key} changed but is not a touched net')
        figures_before = layer_figures(shapes_before, shapes_before, before.dbu)
        figures_after = layer_figures(shapes_after, shapes_after, after.dbu)
        figures_added = layer_figures(shapes_after, added, after.dbu)
        figures_removed = layer_figures(shapes_before, removed, before.dbu)
        for layer in sorted(set(figures_before) | set(figures_after), key=library.layer_index):
            old, new = figures_before[layer], figures_after[layer]
            plus, minus = figures_added[layer], figures_removed[layer]
            if not plus[0] + plus[2] and not minus[0] + minus[2]:
                continue
            wires = f'wires {old[0]:3} -> {new[0]:3} ({old[1]:6.2f} -> {new[1]:6.2f} um)' if old[0] or new[0] else ''
            print(f'  {layer:4} {wires:38} vias and patches {old[2]:3} -> {new[2]:3}   '
                  f'added {plus[0] + plus[2]:3}  removed {minus[0] + minus[2]:3}')
            entry = summary[layer]
            entry[0].add(key)
            entry[1] += plus[0] + plus[2]
            entry[2] += minus[0] + minus[2]
            entry[3] += plus[1]
            entry[4] += minus[1]
            if layer in held:
                faults.append(f'{kind} {key}: {plus[0] + plus[2]} shapes added and {minus[0] + minus[2]} '
                              f'removed on {layer}, which is held')

    print('layer   nets  shapes added  removed   wire added  removed (um)')
    for layer in sorted(summary, key=library.layer_index):
        names, plus, minus, length_plus, length_minus = summary[layer]
        print(f'{layer:5} {len(names):6} {plus:13} {minus:8} {length_plus:12.2f} {length_minus:8.2f}'
              + ('   held' if layer in held else ''))
    untouched = sorted(touched - {entry[0] for entry in changed})
    if untouched:
        log('touched nets whose wiring and pins stayed the same: ' + ' '.join(untouched))
    for fault in faults:
        log(f'FAIL {fault}')
    if faults:
        sys.exit(1)
    log(f'PASS: {len(changed)} nets changed, all of them touched, nothing changed above {options.top}')


def main():
    parser = argparse.ArgumentParser(description='Route a metal-only ECO with the base wires held.')
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('scratch', help='write the scratch DEF and the plan')
    command.add_argument('--base', required=True, help='routed base DEF')
    command.add_argument('--lef', nargs='+', required=True)
    command.add_argument('--edits', required=True, help='edits of the patch (TSV)')
    command.add_argument('--scratch', required=True, help='scratch DEF to write')
    command.add_argument('--plan', required=True, help='plan to write (JSON)')
    command.add_argument('--clock-nets', required=True, help='list of the clock taps to write, one a line')
    command = commands.add_parser('shapes', help='check the held shapes of the scratch layout against the base')
    command.add_argument('--base-shapes', required=True, help='shape list of the base')
    command.add_argument('--scratch-shapes', required=True, help='shape list of the scratch layout')
    command.add_argument('--plan', required=True, help='plan of the scratch step')
    command = commands.add_parser('splice', help='write the patched DEF from the base and the routed scratch DEF')
    command.add_argument('--base', required=True, help='routed base DEF')
    command.add_argument('--plan', required=True, help='plan of the scratch step')
    command.add_argument('--routed', required=True, help='routed scratch DEF')
    command.add_argument('--out', required=True, help='patched DEF to write')
    command = commands.add_parser('compare', help='compare the wiring of two DEFs net by net and layer by layer')
    command.add_argument('--base', required=True)
    command.add_argument('--eco', required=True)
    command.add_argument('--lef', nargs='+', required=True)
    command.add_argument('--top', default='M4', help='highest layer that may change')
    command.add_argument('--plan', help='plan whose touched nets may change')
    command.add_argument('--touched', help='file of further nets that may change, one a line')
    options = parser.parse_args()
    {'scratch': scratch, 'shapes': shapes, 'splice': splice, 'compare': compare}[options.command](options)


if __name__ == '__main__':
    main()
