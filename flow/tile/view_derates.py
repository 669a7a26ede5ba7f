"""Add the constraints' derates to the setup and hold checks of the tile's timing model.

Usage: view_derates.py MODEL.lib TABLE

TABLE is written by flow/tile/view_derates.tcl in the same session as the model: for each input, what
the SDC's derates take from its setup and hold checks, at the data's rising and falling edge. Each
value of the input's setup_rising and hold_rising tables grows by that amount (rise_constraint by the
rising edge's, fall_constraint by the falling edge's), so that the cluster, timed on the model, sees
the tile's clock tree and data paths derated as flat timing does. The model is rewritten in place.
The script stops on a check without a measured figure, a figure without a check, or a line it can't read.
"""
import re
import sys

PIN = re.compile(r'^\s*pin\("(?P<name>[^"]+)"\)\s*\{\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(?P<kind>\w+)\s*;\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"(?P<name>[^"]+)"\s*;\s*$')
CONSTRAINT = re.compile(r'^\s*(?P<edge>rise|fall)_constraint\((?P<template>[^)]*)\)\s*\{\s*$')
VALUES = re.compile(r'^(?P<head>\s*values\()(?P<body>.*?)(?P<tail>\);\s*)$')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
COLUMNS = {('setup_rising', 'rise'): 0, ('setup_rising', 'fall'): 1,
           ('hold_rising', 'rise'): 2, ('hold_rising', 'fall'): 3}


def read_table(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f'ERROR view_derates: {path}:{number}: expected a port and four figures')
        values = []
        for field in fields[1:]:
            if field == '-':
                values.append(None)
            else:
                value = float(field)
                if value < 0:
                    sys.exit(f'ERROR view_derates: {path}:{number}: a negative figure')
                values.append(value)
        table[fields[0]] = values
    if not table:
        sys.exit(f'ERROR view_derates: {path} holds no port')
    return table


def shift(body, delta):
    def add(match):
        return f'{float(match.group(0)) + delta:.5f}'
    return NUMBER.sub(add, body)


def main():
    model, table_path = sys.argv[1:]
    table = read_table(table_path)
    lines = open(model).read().split('\n')
    pin = kind = edge = related = None
    used = set()
    edited = 0
    largest = 0.0
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, kind, edge, related = match.group('name'), None, None, None
            continue
        match = TIMING_TYPE.match(line)
        if match:
            kind, edge = match.group('kind'), None
            continue
        match = RELATED.match(line)
        if match:
            related = match.group('name')
            continue
        match = CONSTRAINT.match(line)
        if match:
            edge = match.group('edge')
            continue
        if 'values(' not in line or kind not in ('setup_rising', 'hold_rising') or edge is None:
            continue
        match = VALUES.match(line)
        if not match:
            sys.exit(f'ERROR view_derates: {model}:{index + 1}: a table on several lines, which this script does not read')
        if related != 'clk':
            sys.exit(f'ERROR view_derates: {model}:{index + 1}: a check of {pin} against {related}, not clk')
        if pin not in table:
            sys.exit(f'ERROR view_derates: {model}:{index + 1}: {pin} has a {kind} check and no measured figure')
        delta = table[pin][COLUMNS[(kind, edge)]]
        if delta is None:
            sys.exit(f'ERROR view_derates: {model}:{index + 1}: {pin} has a {kind} check where no path was timed')
        lines[index] = match.group('head') + shift(match.group('body'), delta) + match.group('tail')
        used.add((pin, kind, edge))
        edited += 1
        largest = max(largest, delta)
        edge = None
    for name, values in table.items():
        for (kind, edge), column in COLUMNS.items():
            if values[column] is not None and (name, kind, edge) not in used:
                sys.exit(f'ERROR view_derates: {name} has a measured {kind} figure at the {edge} edge and no such check in the model')
    if edited == 0:
        sys.exit(f'ERROR view_derates: {model} has no setup or hold check')
    with open(model, 'w') as channel:
        channel.write('\n'.join(lines))
    print(f'view_derates: {edited} check tables of {len({u[0] for u in used})} inputs in {model} '
          f'take the derates, {largest:.2f} ps at most')


if __name__ == '__main__':
    main()
