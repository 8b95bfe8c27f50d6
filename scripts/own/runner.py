# Simulator and layout tool runs

import shlex
import subprocess


def run(command, log_path, echo=None):
    """Run a command, keep its output in a log, and return its exit code and lines."""
    lines = []
    with open(log_path, 'w') as log:
        log.write('# ' + ' '.join(shlex.quote(word) for word in command) + '\n')
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors='replace')
        except OSError as error:
            log.write(f'{error}\n')
            return 127, [str(error)]
        for line in process.stdout:
            log.write(line)
            line = line.rstrip('\n')
            lines.append(line)
            if echo and echo(line):
                print(f'    {line}', flush=True)
        code = process.wait()
    return code, lines


def simulate(simulator, top, sources, plusargs, log_path, echo=None):
    """The simulator command takes the top module first, then the sources and plusargs."""
    if not simulator.strip():
        return 127, ['no simulator command given (SIMULATE is empty)']
    command = shlex.split(simulator) + [top] + list(sources) + list(plusargs)
    return run(command, log_path, echo)
