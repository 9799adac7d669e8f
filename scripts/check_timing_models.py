#!/usr/bin/env python3
# ==========================================================================
# check_timing_models.py : timing models of a level, fast below slow
# ==========================================================================

import argparse
import re
import sys

TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*);'
    r'|(?P<complex>\w+)\s*\((?P<items>(?:"[^"]*"|[^)])*)\)\s*;',
    re.S)

TABLES = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')

# Delays and the period and pulse limits are compared as they are.  A
# setup or hold value is a data delay less a clock insertion, or the other
# way round, and need not fall with the corner.  Each is therefore taken
# with the latest insertion of its own model (setup plus insertion,
# insertion less hold), which leaves a sum of delays.
KINDS = {
    'rising_edge': 'clock-to-output',
    'falling_edge': 'clock-to-output',
    'combinational': 'combinational',
    'combinational_rise': 'combinational',
    'combinational_fall': 'combinational',
    'min_clock_tree_path': 'clock insertion',
    'max_clock_tree_path': 'clock insertion',
    'minimum_period': 'period and pulse width',
    'min_pulse_width': 'period and pulse width',
    'setup_rising': 'setup',
    'setup_falling': 'setup',
    'recovery_rising': 'setup',
    'recovery_falling': 'setup',
    'hold_rising': 'hold',
    'hold_falling': 'hold',
    'removal_rising': 'hold',
    'removal_falling': 'hold',
}


def first_value(items):
    number = re.search(r'[-+0-9.eE]+', items)
    if number is None:
        raise ValueError(f'no value in {items[:40]}')
    return float(number.group(0))


def read_model(path):
    """Arcs of the one cell of a model, keyed by pin, related pin, timing
    type, early or late group and table, with the value at the first
    index of each table (no transition, least load)."""
    with open(path) as handle:
        text = handle.read().replace('\\\n', ' ')
    arcs = {}
    cells = []
    stack = []
    for match in TOKEN.finditer(text):
        if match.group(0).startswith('/*'):
            continue
        if match.group('group'):
            name = match.group('name').strip().strip('"')
            stack.append((match.group('group'), name, {}))
            if match.group('group') == 'cell':
                cells.append(name)
        elif match.group('close'):
            if not stack:
                raise ValueError(f'{path}: unbalanced braces')
            group, name, attributes = stack.pop()
            if group in TABLES and stack and stack[-1][0] == 'timing':
                stack[-1][2].setdefault('tables', {})[group] = first_value(attributes['values'])
            elif group == 'timing':
                pins = [entry[1] for entry in stack if entry[0] == 'pin']
                if not pins:
                    raise ValueError(f'{path}: timing group outside a pin')
                side = 'early' if 'sdf_cond' in attributes else 'late'
                base = (pins[-1], attributes.get('related_pin', ''),
                        attributes.get('timing_type', 'combinational'), side)
                for table, value in attributes.get('tables', {}).items():
                    key = base + (table,)
                    count = 1
                    while key in arcs:
                        count += 1
                        key = base + (f'{table} {count}',)
                    arcs[key] = value
        elif match.group('key') and stack:
            stack[-1][2][match.group('key')] = match.group('value').strip().strip('"')
        elif match.group('complex') and stack:
            stack[-1][2][match.group('complex')] = match.group('items')
    if stack:
        raise ValueError(f'{path}: {len(stack)} groups left open')
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells, a model holds one')
    return cells[0], arcs


def latest_insertion(arcs, clock, table):
    edge = 'cell_fall' if 'fall' in table else 'cell_rise'
    values = [value for (pin, related, kind, side, name), value in arcs.items()
              if pin == clock and kind == 'max_clock_tree_path' and name.split()[0] == edge]
    if not values:
        raise ValueError(f'no max_clock_tree_path arc on {clock}')
    return max(values)


def compared(arcs, key):
    pin, related, kind, side, table = key
    value = arcs[key]
    group = KINDS.get(kind)
    if group == 'setup':
        return value + latest_insertion(arcs, related, table)
    if group == 'hold':
        return latest_insertion(arcs, related, table) - value
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('models', nargs='+', help='Liberty models, slowest corner first')
    options = parser.parse_args()
    if len(options.models) < 2:
        print(f'model-check {options.level} FAIL: two models at least')
        return 1

    loaded = []
    for path in options.models:
        try:
            loaded.append((path, *read_model(path)))
        except (OSError, ValueError) as error:
            print(f'model-check {options.level} FAIL: {error}')
            return 1

    failures = 0
    for (slow_path, slow_cell, slow), (fast_path, fast_cell, fast) in zip(loaded, loaded[1:]):
        pair = f'{fast_path.rsplit("/", 1)[-1]} below {slow_path.rsplit("/", 1)[-1]}'
        if slow_cell != fast_cell:
            print(f'model-check {options.level} {pair}: cells {slow_cell} and {fast_cell} differ')
            failures += 1
            continue
        missing = sorted(set(slow) ^ set(fast))
        for key in missing[:5]:
            print(f'model-check {options.level} {pair}: arc in one model only: {" ".join(key)}')
        failures += len(missing)

        counts = {}
        shown = 0
        for key in sorted(set(slow) & set(fast)):
            group = KINDS.get(key[2])
            if group is None:
                print(f'model-check {options.level} {pair}: no rule for timing type {key[2]}')
                failures += 1
                continue
            try:
                slow_value = compared(slow, key)
                fast_value = compared(fast, key)
            except ValueError as error:
                print(f'model-check {options.level} {pair}: {error}')
                return 1
            total, wrong = counts.get(group, (0, 0))
            below = fast_value < slow_value
            counts[group] = (total + 1, wrong + (not below))
            if not below and shown < 10:
                print(f'model-check {options.level} {pair}: {" ".join(key)} '
                      f'{fast_value:.2f} against {slow_value:.2f} ps')
                shown += 1
        for group, (total, wrong) in sorted(counts.items()):
            verdict = 'pass' if wrong == 0 else 'FAIL'
            print(f'model-check  {options.level:<10} {pair:<40} {group:<24} '
                  f'{total:5d} arcs {wrong:5d} not below  {verdict}')
            failures += wrong

    if failures:
        print(f'model-check {options.level} FAIL: {failures} arcs do not fall from slow to fast')
        return 1
    print(f'model-check {options.level} PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
