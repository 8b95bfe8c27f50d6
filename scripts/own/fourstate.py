#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import sys

from cell_models import write_models
from runner import simulate

HARNESS = 'tests/own/grebe_fourstate_tb.sv'
TOP = 'grebe_fourstate_tb'
FLATTEN_BEATS = 128
ID_VALUE = '47524542'
SUMMARY = re.compile(r'FOURSTATE END samples (\d+) unknown (\d+) beats (\d+) last (\d+) id (\S+)')


def log(message):
    print(f'fourstate: {message}', flush=True)


def run(label, sources, options):
    """Simulate one design from X and judge its control outputs."""
    log(f'{label}: simulating from X through reset and traffic')
    log_path = os.path.join(options.build, f'{label}.log')
    code, lines = simulate(options.simulate, TOP, sources + [HARNESS], [], log_path,
                           echo=lambda line: line.startswith('FOURSTATE') and 'END' not in line)
    summary = next((SUMMARY.match(line) for line in lines if SUMMARY.match(line)), None)
    if code != 0 or summary is None:
        return None, f'{label} simulation ended with code {code} and no summary (see {log_path})'
    samples, unknown, beats, last, read = summary.groups()
    problems = []
    if int(unknown):
        problems.append(f'{unknown} samples unknown')
    if int(beats) != FLATTEN_BEATS or int(last) != 1:
        problems.append(f'{beats} flattened beats with {last} marked last, not {FLATTEN_BEATS} and 1')
    if read.lower() != ID_VALUE:
        problems.append(f'ID read as {read}')
    figure = f'{unknown} of {samples} control output samples unknown'
    return figure, '; '.join(problems)


def main():
    parser = argparse.ArgumentParser(description='Start a netlist and the RTL from X and check their control outputs.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--design', default='design.json', help='design description with the RTL file list')
    parser.add_argument('--macro', action='append', default=[], help='macro with a model of its own')
    parser.add_argument('--macro-model', action='append', default=[], help='model of a macro')
    parser.add_argument('--simulate', default=os.environ.get('SIMULATE', ''))
    parser.add_argument('--build', required=True)
    parser.add_argument('liberty', nargs='+', help='Liberty files of the kit cells')
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    if not options.simulate.strip():
        log('FAIL no simulator command is set (SIMULATE)')
        return 1
    with open(options.design) as handle:
        rtl = json.load(handle)['files']
    for path in [options.netlist] + options.macro_model + rtl:
        if not os.path.isfile(path):
            log(f'FAIL {path} is missing')
            return 1

    # Model the kit cells from X
    models = os.path.join(options.build, 'cells.v')
    try:
        write_models(options.liberty, models, 'unknown', [options.netlist], options.macro)
    except (OSError, ValueError) as error:
        log(f'FAIL cell models: {error}')
        return 1

    # Run the netlist, then the RTL
    results = []
    failures = []
    common = [models] + options.macro_model
    for label, sources in (('netlist', common + [options.netlist]), ('rtl', common + rtl)):
        figure, problem = run(label, sources, options)
        if figure is None or problem:
            failures.append(f'{label}: {problem}')
        results.append(f'{label} {figure or "not run"}')
        log(f'{label}: {figure or "not run"}{", " + problem if problem else ""}')
    summary = f'{"; ".join(results)} ({options.netlist} and the RTL)'
    if failures:
        log(f'FAIL {summary}: {"; ".join(failures)}')
        return 1
    log(f'PASS {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
