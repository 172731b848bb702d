#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            value = []
            position += 2
            while tokens[position] not in (';', '}'):
                value.append(unquote(tokens[position]))
                position += 1
            stack[-1].attributes[token] = ' '.join(value)
            continue
        if following == '(':
            args = []
            position += 2
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
            continue
        raise ValueError(f'unexpected token {token!r}')
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ValueError(f'{len(libraries)} library groups')
    return libraries[0]


def close(value, expected):
    return abs(float(value) - expected) < 1e-6


def check_conditions(corner, library, voltage, temperature):
    faults = []
    for name, expected in (('nom_voltage', voltage), ('nom_temperature', temperature)):
        value = library.attributes.get(name)
        if value is None or not close(value, expected):
            faults.append(f'{name} is {value}, expected {expected:g}')
    default = library.attributes.get('default_operating_conditions')
    groups = {group.args[0]: group for group in library.children('operating_conditions') if group.args}
    if default is None or default not in groups:
        faults.append(f'default operating conditions {default} are not defined')
    else:
        group = groups[default]
        for name, expected in (('voltage', voltage), ('temperature', temperature)):
            value = group.attributes.get(name)
            if value is None or not close(value, expected):
                faults.append(f'operating conditions {default} give {name} {value}, expected {expected:g}')
    for fault in faults:
        print(f'FAIL  {corner} operating conditions: {fault}')
    if not faults:
        print(f'PASS  {corner} operating conditions: {voltage:g} V, {temperature:g} C')
    return not faults


# delay tables of every clocked output arc, by pin, clock and table
def clock_to_output(library):
    arcs = {}
    cells = library.children('cell')
    for cell in cells:
        for bus_or_pin in cell.groups:
            pins = [bus_or_pin] if bus_or_pin.kind == 'pin' else bus_or_pin.children('pin')
            for pin in pins:
                if pin.attributes.get('direction') != 'output':
                    continue
                for timing in pin.children('timing'):
                    if timing.attributes.get('timing_type') not in ('rising_edge', 'falling_edge'):
                        continue
                    for table in timing.groups:
                        if table.kind not in ('cell_rise', 'cell_fall'):
                            continue
                        rows = table.complex.get('values', [])
                        values = [float(number) for row in rows for entry in row for number in entry.split(',')]
                        arcs[(pin.args[0], timing.attributes.get('related_pin'), table.kind)] = values
    return arcs


def check_order(faster, slower, models):
    fast_arcs = clock_to_output(models[faster])
    slow_arcs = clock_to_output(models[slower])
    if not slow_arcs:
        print(f'FAIL  clock to output: the {slower} model has no clocked output arc')
        return False
    faults = 0
    margin = None
    for key, slow_values in sorted(slow_arcs.items()):
        pin, clock, table = key
        fast_values = fast_arcs.get(key)
        if fast_values is None or len(fast_values) != len(slow_values):
            print(f'FAIL  clock to output: {pin} from {clock} ({table}) differs in shape between {faster} and {slower}')
            faults += 1
            continue
        for fast, slow in zip(fast_values, slow_values):
            if fast >= slow:
                print(f'FAIL  clock to output: {pin} from {clock} ({table}) is {fast:.4f} ns at {faster}, '
                      f'not below {slow:.4f} ns at {slower}')
                faults += 1
                break
            margin = slow - fast if margin is None else min(margin, slow - fast)
    if not faults:
        print(f'PASS  clock to output: {len(slow_arcs)} tables below {slower} at {faster}, '
              f'by at least {margin:.4f} ns')
    return not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', nargs=4, action='append', required=True,
                        metavar=('NAME', 'VOLTAGE', 'TEMPERATURE', 'LIBERTY'),
                        help='corners from the slowest to the fastest')
    arguments = parser.parse_args()

    passed = True
    models = {}
    for name, voltage, temperature, path in arguments.corner:
        try:
            with open(path) as handle:
                models[name] = parse(handle.read())
        except (OSError, ValueError, IndexError) as error:
            print(f'FAIL  {name} model {path} cannot be read: {error}')
            passed = False
            continue
        passed &= check_conditions(name, models[name], float(voltage), float(temperature))

    names = [corner[0] for corner in arguments.corner]
    if len(names) < 2:
        print('FAIL  clock to output: at least two corners are needed')
        passed = False
    for slower, faster in zip(names, names[1:]):
        if slower in models and faster in models:
            passed &= check_order(faster, slower, models)
        else:
            passed = False

    print('PASS  views' if passed else 'FAIL  views')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
