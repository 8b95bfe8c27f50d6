#!/usr/bin/env python3
# Kit cell models from Liberty

import argparse
import gzip
import os
import re
import sys

GROUP = re.compile(r'^([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{$')
ATTRIBUTE = re.compile(r'^([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*?)\s*;')


def log(message):
    print(f'cell_models: {message}', flush=True)


def parse_library(path, wanted):
    """Collect pins, flops, latches and clock gates of the wanted cells."""
    opener = gzip.open if path.endswith('.gz') else open
    cells = {}
    depth = 0
    cell = None
    group = None
    group_depth = 0
    with opener(path, 'rt', errors='replace') as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('/*'):
                continue

            # Group openings and closings, one a line in the kit's files
            if line.endswith('{'):
                depth += 1
                match = GROUP.match(line)
                if not match:
                    continue
                kind = match.group(1)
                args = [a.strip().strip('"') for a in match.group(2).split(',')]
                if kind == 'cell' and depth == 2:
                    name = args[0]
                    cell = {'name': name, 'pins': {}, 'order': [], 'storage': [], 'gate': None} \
                        if wanted is None or name in wanted else None
                elif cell is not None and depth == 3:
                    group_depth = depth
                    if kind in ('pin', 'bus'):
                        group = {'kind': kind, 'name': args[0]}
                        cell['pins'][args[0]] = group
                        cell['order'].append(args[0])
                    elif kind in ('ff', 'latch'):
                        group = {'kind': kind, 'names': args}
                        cell['storage'].append(group)
                continue
            if line.startswith('}'):
                if depth == group_depth:
                    group = None
                    group_depth = 0
                if depth == 2 and cell is not None:
                    cells[cell['name']] = cell
                    cell = None
                depth -= 1
                continue

            # Attributes of the cell and of its pins and storage
            if cell is None or ':' not in line:
                continue
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            name, value = match.group(1), match.group(2).strip('"')
            if depth == 2 and name == 'clock_gating_integrated_cell':
                cell['gate'] = value
            elif depth == 3 and group is not None:
                group[name] = value
    if depth != 0:
        raise ValueError(f'{path}: unbalanced braces')
    return cells


class Expression:
    """Liberty boolean function to a Verilog expression."""

    def __init__(self, text, pins, constant=None):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.pins = pins
        self.constant = constant

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f'unexpected {self.peek()!r}')
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == '^':
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ('+', '|', '^', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_unary(self):
        if self.peek() == '!':
            self.take()
            result = '~' + self.parse_unary()
        else:
            result = self.parse_atom()
        while self.peek() == "'":
            self.take()
            result = '~' + result
        return result

    def parse_atom(self):
        token = self.take()
        if token == '(':
            result = self.parse_or()
            if self.take() != ')':
                raise ValueError('missing )')
            return result
        if token in ('0', '1'):
            return "1'b" + token
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise ValueError(f'unexpected {token!r}')
        if token not in self.pins:
            raise ValueError(f'unknown name {token}')
        return self.constant or token


def evaluate(expression, values):
    """Value of an expression from Expression on 0 and 1 inputs."""
    text = expression.replace("1'b0", '0').replace("1'b1", '1')
    return eval(text, {'__builtins__': {}}, dict(values)) & 1


def edge_of(clock, pins):
    """Edge keyword and signal of a Liberty clock expression."""
    inverted = clock.startswith('!')
    signal = clock.lstrip('!').strip()
    if signal not in pins:
        raise ValueError(f'clock {clock!r} is not a plain pin')
    return ('negedge' if inverted else 'posedge'), signal


def declare_state(lines, storage, pins, start_from, used):
    """Declare the state, optionally starting where all-zero inputs would leave it."""
    state, inverse = storage['names'][0], storage['names'][1]
    if start_from == 'zero':
        function = storage['next_state'] if storage['kind'] == 'ff' else storage['data_in']
        value = evaluate(Expression(function, pins, constant="1'b0").parse(), {})
        lines.append(f"  reg {state} = 1'b{value};")
    else:
        lines.append(f'  reg {state};')
    if inverse in used:
        lines.append(f'  wire {inverse} = ~{state};')


def write_flop(lines, storage, pins, start_from, used):
    state = storage['names'][0]
    edge, clock = edge_of(storage['clocked_on'], pins)
    data = Expression(storage['next_state'], pins).parse()
    before, after = ("1'b0", "1'b1") if edge == 'posedge' else ("1'b1", "1'b0")
    controls = [(Expression(storage[name], pins).parse(), value)
                for name, value in (('clear', "1'b0"), ('preset', "1'b1")) if name in storage]
    declare_state(lines, storage, pins, start_from, used)

    # From a known start every edge is a full edge. From X, an edge from or
    # to X keeps the state only where the data agrees with it.
    if start_from == 'zero':
        capture = [f'    {state} <= {data};']
    else:
        lines.append(f'  reg {state}_clock = {before};')
        lines.append(f'  always @({clock}) {state}_clock <= {clock};')
        capture = [f'    if ({state}_clock === {before} && {clock} === {after}) {state} <= {data};',
                   f"    else if ({state} !== {data}) {state} <= 1'bx;"]
    lines.append(f'  always @({edge} {clock})')
    for condition, value in controls:
        lines.append(f"    if ({condition} === 1'b1) {state} <= {value}; else")
    lines.extend(capture)
    for condition, value in controls:
        lines.append(f"  always @* if ({condition} === 1'b1) {state} <= {value};")


def write_latch(lines, storage, pins, start_from, used):
    state = storage['names'][0]
    enable = Expression(storage['enable'], pins).parse()
    data = Expression(storage['data_in'], pins).parse()
    declare_state(lines, storage, pins, start_from, used)

    # Nonblocking, so that a flop clocked on the opening edge takes the old value
    lines.append('  always @*')
    lines.append(f"    if ({enable} === 1'b1) {state} <= {data};")
    lines.append(f"    else if ({enable} !== 1'b0 && {state} !== {data}) {state} <= 1'bx;")


def write_gate(lines, cell, start_from):
    pins = cell['pins']
    clock = next(p for p, g in pins.items() if g.get('clock_gate_clock_pin') == 'true')
    enable = next(p for p, g in pins.items() if g.get('clock_gate_enable_pin') == 'true')
    test = [p for p, g in pins.items() if g.get('clock_gate_test_pin') == 'true']
    output = next(p for p, g in pins.items() if g.get('clock_gate_out_pin') == 'true')
    if cell['gate'] not in ('latch_posedge', 'latch_posedge_precontrol'):
        raise ValueError(f'clock gate style {cell["gate"]} is not modelled')
    open_value = ' | '.join([enable] + test)
    lines.append("  reg enable_latched = 1'b0;" if start_from == 'zero' else '  reg enable_latched;')
    lines.append('  always @*')
    lines.append(f"    if ({clock} === 1'b0) enable_latched <= {open_value};")
    lines.append(f"    else if ({clock} !== 1'b1 && enable_latched !== ({open_value})) enable_latched <= 1'bx;")
    lines.append(f'  assign {output} = {clock} & enable_latched;')


def write_cell(cell, start_from):
    pins = cell['pins']
    ports = []
    for name in cell['order']:
        pin = pins[name]
        direction = pin.get('direction')
        if direction in ('input', 'output', 'inout'):
            if pin['kind'] == 'bus':
                raise ValueError('bus pins are not modelled')
            ports.append(f'{direction} {name}')
    lines = [f'module {cell["name"]} (', '  ' + ',\n  '.join(ports), ');']
    names = set(pins)
    for storage in cell['storage']:
        names.update(storage['names'])
    used = set()
    for pin in pins.values():
        used.update(re.findall(r'\w+', pin.get('function', '')))
    if cell['gate']:
        write_gate(lines, cell, start_from)
    else:
        for storage in cell['storage']:
            if storage['kind'] == 'ff':
                write_flop(lines, storage, names, start_from, used)
            else:
                write_latch(lines, storage, names, start_from, used)
        for name in cell['order']:
            pin = pins[name]
            if pin.get('direction') == 'output':
                if 'function' not in pin:
                    raise ValueError(f'output {name} has no function')
                lines.append(f'  assign {name} = {Expression(pin["function"], names).parse()};')
    lines.append('endmodule')
    return '\n'.join(lines)


def used_cells(netlists):
    """Modules that the netlists instantiate but do not define, and those of
    them that are only ever instantiated with no connection (fill, taps)."""
    defined = set()
    used = set()
    connected = set()
    instance = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)?)', re.M)
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r'^\s*module\s+([A-Za-z_][\w$]*)', text, re.M))
        for name, empty in instance.findall(text):
            used.add(name)
            if not empty.strip():
                connected.add(name)
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}
    used -= defined | keywords
    return used, used - connected


def write_models(liberty_files, output_path, start_from='unknown', netlists=(), external=()):
    """Write a model of every Liberty cell, and check that the netlists need no other."""
    for path in list(liberty_files) + list(netlists):
        if not os.path.isfile(path):
            raise ValueError(f'{path} is missing')

    # Read the libraries
    cells = {}
    for path in liberty_files:
        found = parse_library(path, None)
        for name in external:
            found.pop(name, None)
        cells.update(found)

    # Every cell of the netlists needs a model. Cells without connections
    # (fill, taps) get an empty one when Liberty has none.
    used, unconnected = used_cells(netlists)
    empty = sorted(unconnected - set(cells) - set(external))
    missing = sorted(used - set(cells) - set(external) - set(empty))
    if missing:
        raise ValueError(f'no Liberty cell for {", ".join(missing[:10])}')

    # Write the models
    problems = []
    with open(output_path, 'w') as output:
        output.write('`timescale 1ns/1ps\n\n')
        for name in sorted(cells):
            try:
                output.write(write_cell(cells[name], start_from) + '\n\n')
            except (ValueError, StopIteration, KeyError) as error:
                problems.append(f'{name}: {error}')
        for name in empty:
            output.write(f'module {name};\nendmodule\n\n')
    if problems:
        raise ValueError('; '.join(problems[:5]))
    log(f'{len(cells) + len(empty)} models written to {output_path}')


def main():
    parser = argparse.ArgumentParser(description='Write Verilog models of the kit cells from their Liberty files.')
    parser.add_argument('--netlist', action='append', default=[], help='netlist whose every cell needs a model')
    parser.add_argument('--external', action='append', default=[], help='module modelled elsewhere (a macro)')
    parser.add_argument('--start', choices=('unknown', 'zero'), default='unknown',
                        help='state of every flop and latch at time 0')
    parser.add_argument('--output', required=True)
    parser.add_argument('liberty', nargs='+')
    options = parser.parse_args()
    try:
        write_models(options.liberty, options.output, options.start, options.netlist, options.external)
    except (OSError, ValueError) as error:
        log(f'FAIL {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
