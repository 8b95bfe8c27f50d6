#!/usr/bin/env python3
"""Hold the top of every hand-off view of one build to that build's name."""

import argparse
import os
import re
import sys

import klayout.db

failures = []


def say(text):
    print(f'check_view_names: {text}', flush=True)


def fail(reason):
    failures.append(reason)
    say(f'fail: {reason}')


def read_text(path):
    if not os.path.isfile(path):
        fail(f'missing {path}')
        return None
    with open(path, encoding='latin-1') as handle:
        return handle.read()


def expect(view, kind, found, name):
    if found == [name]:
        say(f'{view}: {kind} {name}')
    else:
        fail(f'{view}: {kind} {", ".join(found) if found else "none"}, not {name} alone')


def check_lef(path, name):
    text = read_text(path)
    if text is None:
        return
    view = os.path.basename(path)
    macros = list(re.finditer(r'^MACRO\s+(\S+)', text, re.M))
    expect(view, 'macro', [macro.group(1) for macro in macros], name)
    expect(view, 'foreign cell', re.findall(r'^\s*FOREIGN\s+(\S+)', text, re.M), name)

    # A macro ends at the first unindented END after it
    ends = []
    for macro in macros:
        end = re.compile(r'^END\s+(\S+)', re.M).search(text, macro.end())
        ends.append(end.group(1) if end else 'none')
    expect(view, 'macro end', ends, name)


def check_liberty(path, name, corner):
    text = read_text(path)
    if text is None:
        return
    view = os.path.basename(path)
    expect(view, 'library', re.findall(r'^\s*library\s*\(\s*"?([^")\s]+)', text, re.M), f'{name}_{corner}')
    expect(view, 'cell', re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)', text, re.M), name)


def check_netlist(path, name):
    text = read_text(path)
    if text is None:
        return
    modules = re.findall(r'^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)', text, re.M)
    placed = {module for module in modules if re.search(rf'^\s*{re.escape(module)}\s+\S+\s*\(', text, re.M)}
    expect(os.path.basename(path), 'top module', [module for module in modules if module not in placed], name)


def check_spef(path, name):
    if not os.path.isfile(path):
        fail(f'missing {path}')
        return
    designs = []
    with open(path, encoding='latin-1') as handle:
        for line in handle:
            if line.startswith('*DESIGN '):
                designs.append(line.split(None, 1)[1].strip().strip('"'))
    expect(os.path.basename(path), 'design', designs, name)


def check_sdc(path, name):
    text = read_text(path)
    if text is None:
        return
    designs = re.findall(r'^\s*current_design\s+(\S+)', text, re.M)
    expect(os.path.basename(path), 'current_design', sorted(set(designs)), name)


def check_gds(path, name, layout_path):
    if not os.path.isfile(path):
        fail(f'missing {path}')
        return
    view = os.path.basename(path)
    shipped = klayout.db.Layout()
    shipped.read(path)
    tops = [cell.name for cell in shipped.top_cells()]
    expect(view, 'top cell', tops, name)

    # Compare with the layout's GDS, its top renamed in memory, so that the
    # comparison maps every other cell by its own name
    layout = klayout.db.Layout()
    layout.read(layout_path)
    layout_tops = [cell.name for cell in layout.top_cells()]
    if len(layout_tops) != 1 or len(tops) != 1:
        fail(f'{os.path.basename(layout_path)} has top cells {layout_tops}, {view} has {tops}: not one each')
        return
    layout.top_cell().name = name
    expected = {layout.cell(index).name for index in range(layout.cells())}
    names = {shipped.cell(index).name for index in range(shipped.cells())}
    if names != expected:
        fail(f'{view}: cells {sorted(names - expected)} are new and {sorted(expected - names)} are missing '
             f'against {layout_path}')
    elif not klayout.db.LayoutDiff().compare(shipped, layout, klayout.db.LayoutDiff.Silent):
        fail(f'{view}: the layout differs from {layout_path}')
    else:
        say(f'{view}: {len(names)} cells, the layout of {layout_path} with its top {layout_tops[0]} named {name}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--views', required=True, help='folder of the views')
    parser.add_argument('--name', required=True, help='the name that the build ships under')
    parser.add_argument('--layout', required=True, help='GDS of the finished layout')
    options = parser.parse_args()

    stem = os.path.join(options.views, options.name)
    say(f'views {stem}.*, shipped as {options.name}')
    check_lef(stem + '.lef', options.name)
    for corner in ('ss', 'ff'):
        check_liberty(f'{stem}_{corner}.lib', options.name, corner)
    check_netlist(stem + '.v', options.name)
    check_spef(stem + '.spef', options.name)
    for mode in ('func', 'shift'):
        check_sdc(f'{stem}_{mode}.sdc', options.name)
    if not os.path.isfile(stem + '_power.rst'):
        fail(f'missing {stem}_power.rst')
    check_gds(stem + '.gds', options.name, options.layout)

    if failures:
        print(f'check_view_names: FAIL {"; ".join(failures)}')
        sys.exit(1)
    print('check_view_names: PASS')


if __name__ == '__main__':
    main()
