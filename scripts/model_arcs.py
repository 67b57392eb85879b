#!/usr/bin/env python3
"""Port arcs of the macro's timing models, for the integration notes.

    scripts/model_arcs.py LIB [LIB ...]

For each Liberty model of the cell dmr, prints the clk pin's capacitance and, by port group,
the worst setup and hold constraint of the inputs and the latest and earliest clock-to-output
delay of the outputs, at 3 fF on the east outputs and 10 fF on the south outputs:

    clk_capacitance LIB FF
    input_arcs LIB GROUP SETUP_PS HOLD_PS PINS
    output_arcs LIB GROUP LOAD_FF LATEST_PS EARLIEST_PS PINS

A group without a pin, a pin without its arcs, a load outside a table or a unit that it does not
know stops the script with exit status 1.
"""
import fnmatch
import re
import sys

INPUTS = [
    ('west', ['west_*']),
    ('ready_rst', ['rst', 'result_ready']),
    ('scan_in', ['scan_in*']),
]
OUTPUTS = [
    ('east', ['east_*'], 3.0),
    ('result', ['result_valid', 'result_data*'], 10.0),
    ('scan_out', ['scan_out*'], 10.0),
]
TIME_UNITS = {'1ps': 1.0, '1ns': 1000.0, '10ps': 10.0, '100ps': 100.0}


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.children = {}, []


def parse(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            value = tokens[position + 2].strip('"')
            stack[-1].attrs.setdefault(name, []).append(value)
            position += 3
            if position < len(tokens) and tokens[position] == ';':
                position += 1
        elif following == '(':
            end = tokens.index(')', position)
            args = [t.strip('"') for t in tokens[position + 2:end] if t != ',']
            position = end + 1
            if position < len(tokens) and tokens[position] == '{':
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
        else:
            raise SystemExit(f'model_arcs: cannot read Liberty near token {position}: {token!r}')
    return root


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def numbers(args):
    return [float(value) for arg in args for value in arg.split(',') if value.strip()]


def table(group):
    values = numbers(group.attrs['values'][0])
    if 'index_1' not in group.attrs:
        return None, values
    return numbers(group.attrs['index_1'][0]), values


def at_load(index, values, load):
    if index is None or len(values) != len(index):
        raise SystemExit('model_arcs: a delay table is not one-dimensional over load')
    if not index[0] <= load <= index[-1]:
        raise SystemExit(f'model_arcs: load {load} lies outside the table {index}')
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    return values[-1]


def main(paths):
    for path in paths:
        opener = open
        if path.endswith('.gz'):
            import gzip
            opener = gzip.open
        with opener(path, 'rt') as handle:
            root = parse(handle.read())
        library = root.children[0]
        unit = library.attrs.get('time_unit', ['1ns'])[0]
        if unit not in TIME_UNITS:
            raise SystemExit(f'model_arcs: unknown time unit {unit}')
        scale = TIME_UNITS[unit]
        load_unit = library.attrs.get('capacitive_load_unit', [['1', 'ff']])[0]
        load_scale = {'ff': 1.0, 'pf': 1000.0}.get(load_unit[1].lower())
        if load_scale is None:
            raise SystemExit(f'model_arcs: unknown load unit {load_unit}')
        load_scale *= float(load_unit[0])
        cells = [group for group in walk(library) if group.kind == 'cell' and group.args == ['dmr']]
        if len(cells) != 1:
            raise SystemExit(f'model_arcs: {path} has no single cell dmr')
        pins = {group.args[0]: group for group in walk(cells[0]) if group.kind == 'pin'}
        if 'clk' not in pins:
            raise SystemExit('model_arcs: no clk pin')
        clk = pins['clk'].attrs.get('capacitance')
        if not clk:
            raise SystemExit('model_arcs: the clk pin has no capacitance')
        print(f'clk_capacitance {path} {float(clk[0]) * load_scale:.4f}')

        def members(patterns):
            found = sorted(name for name in pins if any(fnmatch.fnmatchcase(name, p) for p in patterns))
            if not found:
                raise SystemExit(f'model_arcs: no pin matches {patterns}')
            return found

        for name, patterns in INPUTS:
            setup, hold = [], []
            for pin in members(patterns):
                for timing in (g for g in pins[pin].children if g.kind == 'timing'):
                    kind = timing.attrs.get('timing_type', [''])[0]
                    target = setup if kind.startswith('setup') else hold if kind.startswith('hold') else None
                    if target is None:
                        continue
                    for constraint in timing.children:
                        target.extend(table(constraint)[1])
            if not setup or not hold:
                raise SystemExit(f'model_arcs: group {name} lacks setup or hold arcs')
            print(f'input_arcs {path} {name} {max(setup) * scale:.1f} {max(hold) * scale:.1f} {len(members(patterns))}')

        for name, patterns, load in OUTPUTS:
            late, early = [], []
            for pin in members(patterns):
                for timing in (g for g in pins[pin].children if g.kind == 'timing'):
                    if timing.attrs.get('timing_type', [''])[0] != 'rising_edge':
                        continue
                    target = early if timing.attrs.get('min_delay_arc', ['false'])[0] == 'true' else late
                    for delay in timing.children:
                        if delay.kind in ('cell_rise', 'cell_fall'):
                            index, values = table(delay)
                            index = [value * load_scale for value in index] if index else index
                            target.append(at_load(index, values, load))
            if not late or not early:
                raise SystemExit(f'model_arcs: group {name} lacks late or early clock-to-output arcs')
            print(f'output_arcs {path} {name} {load:g} {max(late) * scale:.1f} {min(early) * scale:.1f} {len(members(patterns))}')


if __name__ == '__main__':
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    main(sys.argv[1:])
