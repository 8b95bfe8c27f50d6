#!/usr/bin/env python3
# Layers whose masks an ECO changes

import argparse
import re
import sys


def log(message):
    print(f'eco_layers: {message}', flush=True)


def via_layers(def_text, lef_paths):
    """Layers that each via of the DEF and the technology LEF draws on."""
    layers = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r'^VIA\s+(\S+).*?\n(.*?)^END\s+\1', text, re.M | re.S):
            layers[name] = set(re.findall(r'^\s*LAYER\s+(\S+)\s*;', body, re.M))
    section = re.search(r'^VIAS\s+\d+\s*;(.*?)^END VIAS', def_text, re.M | re.S)
    if section:
        for statement in section.group(1).split(';'):
            match = re.match(r'\s*-\s+(\S+)(.*)', statement, re.S)
            if not match:
                continue
            name, body = match.groups()
            found = set()
            listed = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', body)
            if listed:
                found.update(listed.groups())
            found.update(re.findall(r'\+\s*RECT\s+(\S+)', body))
            layers[name] = found
    return layers


def routed_shapes(def_text, vias):
    """Wire segments and vias of each regular net, by layer."""
    section = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', def_text, re.M | re.S)
    if not section:
        sys.exit('eco_layers: no NETS section')
    nets = {}
    for statement in section.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', statement, re.S)
        if not match:
            continue
        name, body = match.groups()
        shapes = set()
        for part in re.split(r'\+\s*ROUTED|\bNEW\b', body)[1:]:
            tokens = re.findall(r'\(\s*[^()]*\)|[^\s()]+', part)
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            for token in tokens[1:]:
                if token.startswith('('):
                    values = token.strip('()').split()
                    x = values[0] if values[0] != '*' else points[-1][0]
                    y = values[1] if len(values) > 1 and values[1] != '*' else points[-1][1]
                    points.append((x, y))
                elif token in vias:
                    for via_layer in vias[token]:
                        shapes.add((via_layer, 'via', token, points[-1] if points else None))
                elif token in ('+', 'SHAPE', 'RECT', 'VIRTUAL', 'MASK', 'STYLE', 'TAPER', 'TAPERRULE'):
                    break
            for first, second in zip(points, points[1:]):
                shapes.add((layer, 'wire', first, second))
            if len(points) == 1:
                shapes.add((layer, 'point', points[0]))
        nets[name.replace('\\', '')] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description='Compare the routing of two DEFs layer by layer.')
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    options = parser.parse_args()

    texts = {}
    for label, path in (('base', options.base), ('eco', options.eco)):
        with open(path) as handle:
            texts[label] = handle.read()
    vias = via_layers(texts['base'] + texts['eco'], options.lef)
    base = routed_shapes(texts['base'], vias)
    eco = routed_shapes(texts['eco'], vias)
    log(f'{len(base)} nets in the base, {len(eco)} in the ECO layout')

    # Count per layer the nets and shapes that differ
    changed = {}
    nets_changed = set()
    for name in set(base) | set(eco):
        before = base.get(name, set())
        after = eco.get(name, set())
        if before == after:
            continue
        nets_changed.add(name)
        for shape in before ^ after:
            entry = changed.setdefault(shape[0], [set(), 0, 0])
            entry[0].add(name)
            if shape in after:
                entry[1] += 1
            else:
                entry[2] += 1
    log(f'{len(nets_changed)} nets routed differently')
    for layer in sorted(changed, key=lambda n: (re.sub(r'\d', '', n), int(re.sub(r'\D', '', n) or 0))):
        names, added, removed = changed[layer]
        log(f'{layer}: {len(names)} nets, {added} shapes added, {removed} removed')
    log('masks that change: ' + ' '.join(sorted(changed, key=lambda n: (int(re.sub(r'\D', '', n) or 0), n))))


if __name__ == '__main__':
    main()
