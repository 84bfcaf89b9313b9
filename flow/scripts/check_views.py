#!/usr/bin/env python3
"""Clock tree paths of a level's Liberty views.

Each view's clk pin must carry one min_clock_tree_path and one
max_clock_tree_path arc, each with a rise and a fall value, and the shortest
path must not exceed the longest for either edge. A missing view, pin, arc or
value fails, as does a value that does not parse.

Usage: check_views.py VIEW.lib [VIEW.lib ...]
"""
import re
import sys

ARC = re.compile(
    r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*'
    r'cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*\}\s*'
    r'cell_fall\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*\}')


def pin_section(text, name):
    """The text of pin(NAME) { ... }, by brace count."""
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    return None


def check(path):
    """Problems found in one view, and its figures."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return [f'{path}: {error.strerror}'], {}
    section = pin_section(text, 'clk')
    if section is None:
        return [f'{path}: no complete clk pin'], {}
    arcs = {}
    problems = []
    for side, rise, fall in ARC.findall(section):
        if side in arcs:
            problems.append(f'{path}: more than one {side}_clock_tree_path on clk')
        try:
            arcs[side] = {'rise': float(rise), 'fall': float(fall)}
        except ValueError:
            problems.append(f'{path}: {side}_clock_tree_path values do not parse: {rise!r}, {fall!r}')
    if len(re.findall(r'_clock_tree_path', section)) != len(ARC.findall(section)):
        problems.append(f'{path}: a clock tree path arc on clk does not parse')
    for side in ('min', 'max'):
        if side not in arcs:
            problems.append(f'{path}: no {side}_clock_tree_path on clk')
    if problems:
        return problems, arcs
    for edge in ('rise', 'fall'):
        if arcs['min'][edge] > arcs['max'][edge]:
            problems.append(f'{path}: clk {edge}: min_clock_tree_path {arcs["min"][edge]:.5f} ns '
                            f'above max_clock_tree_path {arcs["max"][edge]:.5f} ns')
    return problems, arcs


def main(paths):
    if not paths:
        print('check_views.py: no view named', file=sys.stderr)
        return 1
    failed = False
    for path in paths:
        problems, arcs = check(path)
        for problem in problems:
            print('FAIL', problem)
        if problems:
            failed = True
            continue
        print(f'pass {path}: clk tree path min {arcs["min"]["rise"]:.3f}/{arcs["min"]["fall"]:.3f} ns, '
              f'max {arcs["max"]["rise"]:.3f}/{arcs["max"]["fall"]:.3f} ns (rise/fall)')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
