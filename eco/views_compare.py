#!/usr/bin/env python3
"""Hold the abstract and pin table of revision 1.1 to those of 1.0, which the
top level keeps."""
import argparse
import csv
import os
import re
import sys

PIN_COLUMNS = ['pin', 'direction', 'side', 'layer', 'x_um', 'y_um']


class ViewError(Exception):
    pass


def to_units(value, units, where):
    try:
        return round(float(value) * units)
    except ValueError:
        raise ViewError(f'{where}: "{value}" is not a number')


# coordinates are compared in database units and shown in um
def point(values, units, where):
    return ' '.join(f'{to_units(value, units, where) / units:.3f}' for value in values)


# Only the statements that write_abstract_lef and lef_abstract.py write are
# read. Any other line fails, so that nothing in the abstract goes unchecked.
def read_abstract(path):
    if not os.path.isfile(path):
        raise ViewError(f'no abstract {path}')
    header = {}
    pins = {}
    obstruction = None
    units = None
    macro = None
    pin = None
    layer = None
    shapes = None
    context = 'library'
    ended = False
    for number, text in enumerate(open(path), 1):
        line = text.strip()
        where = f'{path}:{number}'
        if not line:
            continue
        if ended:
            raise ViewError(f'{where}: text after END LIBRARY')
        words = line.split()
        statement = words[-1] == ';'
        if statement:
            words = words[:-1]
        keyword = words[0]

        if context == 'library':
            if statement and keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR') and len(words) == 2:
                header[keyword] = words[1]
            elif line == 'UNITS':
                context = 'units'
            elif not statement and keyword == 'MACRO' and len(words) == 2 and macro is None:
                macro = words[1]
                header['MACRO'] = macro
                context = 'macro'
            elif line == 'END LIBRARY':
                ended = True
            else:
                raise ViewError(f'{where}: cannot read "{line}"')

        elif context == 'units':
            if statement and words[:2] == ['DATABASE', 'MICRONS'] and len(words) == 3 and words[2].isdigit():
                units = int(words[2])
                header['DATABASE MICRONS'] = words[2]
            elif line == 'END UNITS':
                context = 'library'
            else:
                raise ViewError(f'{where}: cannot read "{line}"')

        elif context == 'macro':
            if units is None:
                raise ViewError(f'{where}: no UNITS before the macro')
            if statement and keyword == 'SIZE' and len(words) == 4 and words[2] == 'BY':
                header['SIZE'] = point(words[1:2], units, where) + ' BY ' + point(words[3:4], units, where)
            elif statement and keyword == 'ORIGIN' and len(words) == 3:
                header['ORIGIN'] = point(words[1:3], units, where)
            elif statement and keyword == 'FOREIGN' and len(words) == 4:
                header['FOREIGN'] = words[1] + ' ' + point(words[2:4], units, where)
            elif statement and keyword in ('CLASS', 'SYMMETRY', 'SITE') and len(words) >= 2:
                header[keyword] = ' '.join(words[1:])
            elif not statement and keyword == 'PIN' and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise ViewError(f'{where}: pin {pin} given twice')
                pins[pin] = {'shapes': []}
                context = 'pin'
            elif line == 'OBS' and obstruction is None:
                obstruction = []
                shapes = obstruction
                layer = None
                context = 'obstruction'
            elif line == f'END {macro}':
                context = 'library'
            else:
                raise ViewError(f'{where}: cannot read "{line}"')

        elif context == 'pin':
            if statement and keyword in ('DIRECTION', 'USE', 'SHAPE') and len(words) == 2:
                pins[pin][keyword] = words[1]
            elif line == 'PORT':
                shapes = pins[pin]['shapes']
                layer = None
                context = 'port'
            elif line == f'END {pin}':
                if not pins[pin]['shapes']:
                    raise ViewError(f'{where}: pin {pin} has no shape')
                context = 'macro'
            else:
                raise ViewError(f'{where}: cannot read "{line}"')

        elif context in ('port', 'obstruction'):
            if statement and keyword == 'LAYER' and len(words) == 2:
                layer = words[1]
            elif statement and keyword == 'RECT' and len(words) == 5 and layer:
                shapes.append((layer, *(to_units(value, units, where) for value in words[1:])))
            elif line == 'END':
                context = 'pin' if context == 'port' else 'macro'
            else:
                raise ViewError(f'{where}: cannot read "{line}"')

    if not ended:
        raise ViewError(f'{path}: no END LIBRARY, the file is cut short')
    if 'SIZE' not in header:
        raise ViewError(f'{path}: no SIZE')
    signal_pins = [name for name, attributes in pins.items() if attributes.get('USE', 'SIGNAL') == 'SIGNAL']
    if not signal_pins:
        raise ViewError(f'{path}: no signal pins')
    for attributes in pins.values():
        attributes['shapes'].sort()
    return {'header': header, 'pins': pins, 'obstruction': sorted(obstruction or []), 'units': units}


def read_pins(path):
    if not os.path.isfile(path):
        raise ViewError(f'no pin table {path}')
    with open(path, newline='') as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != PIN_COLUMNS:
        raise ViewError(f'{path}: the header is not {",".join(PIN_COLUMNS)}')
    pins = {}
    for number, row in enumerate(rows[1:], 2):
        where = f'{path}:{number}'
        if len(row) != len(PIN_COLUMNS) or not row[0]:
            raise ViewError(f'{where}: cannot read "{",".join(row)}"')
        name, direction, side, layer, x_um, y_um = row
        if name in pins:
            raise ViewError(f'{where}: pin {name} given twice')
        pins[name] = (direction, side, layer, to_units(x_um, 1000, where), to_units(y_um, 1000, where))
    if not pins:
        raise ViewError(f'{path}: no pins')
    return pins


def microns(shape, units):
    layer, *box = shape
    return f'{layer} ({" ".join(f"{value / units:.3f}" for value in box)})'


def listed(shapes, units, limit=4):
    text = ', '.join(microns(shape, units) for shape in shapes[:limit])
    if len(shapes) > limit:
        text += f' and {len(shapes) - limit} more'
    return text or 'nothing'


def compare_shapes(label, reference, revised, units):
    only_reference = sorted(set(reference) - set(revised))
    only_revised = sorted(set(revised) - set(reference))
    if only_reference or only_revised:
        return [f'DIFF {label}: {listed(only_reference, units)} in 1.0, {listed(only_revised, units)} in 1.1']
    return []


def compare_abstracts(reference, revised):
    if reference['units'] != revised['units']:
        return [f'DIFF abstract units: {reference["units"]} in 1.0, {revised["units"]} in 1.1']
    units = reference['units']
    differences = []

    for key in sorted(set(reference['header']) | set(revised['header'])):
        old, new = reference['header'].get(key), revised['header'].get(key)
        if old != new:
            differences.append(f'DIFF abstract {key}: {old} in 1.0, {new} in 1.1')

    for name in sorted(set(reference['pins']) | set(revised['pins'])):
        old, new = reference['pins'].get(name), revised['pins'].get(name)
        if new is None:
            differences.append(f'DIFF abstract pin {name}: in 1.0 only')
            continue
        if old is None:
            differences.append(f'DIFF abstract pin {name}: in 1.1 only')
            continue
        changed = [f'{key} {old.get(key)} in 1.0, {new.get(key)} in 1.1'
                   for key in ('DIRECTION', 'USE', 'SHAPE') if old.get(key) != new.get(key)]
        if changed:
            differences.append(f'DIFF abstract pin {name}: {"; ".join(changed)}')
        differences += compare_shapes(f'abstract pin {name}', old['shapes'], new['shapes'], units)

    differences += compare_shapes('abstract OBS', reference['obstruction'], revised['obstruction'], units)
    return differences


def pin_place(row):
    direction, side, layer, x, y = row
    return f'{direction} {side} {layer} ({x / 1000:.3f} {y / 1000:.3f})'


def compare_pins(reference, revised):
    differences = []
    for name in sorted(set(reference) | set(revised)):
        old, new = reference.get(name), revised.get(name)
        if old == new:
            continue
        if new is None:
            text = 'in 1.0 only'
        elif old is None:
            text = 'in 1.1 only'
        else:
            text = f'{pin_place(old)} in 1.0, {pin_place(new)} in 1.1'
        differences.append(f'DIFF pins.csv {name}: {text}')
    return differences


def plural(count, noun):
    return f'{count} {noun}' + ('' if count == 1 else 's')


parser = argparse.ArgumentParser()
parser.add_argument('--abstract', nargs=2, required=True, metavar=('LEF_1_0', 'LEF_1_1'))
parser.add_argument('--pins', nargs=2, required=True, metavar=('CSV_1_0', 'CSV_1_1'))
args = parser.parse_args()

print(f'1.0: {args.abstract[0]}, {args.pins[0]}')
print(f'1.1: {args.abstract[1]}, {args.pins[1]}')

errors = []
abstracts = []
for path in args.abstract:
    try:
        abstracts.append(read_abstract(path))
    except ViewError as error:
        errors.append(f'ERROR {error}')
tables = []
for path in args.pins:
    try:
        tables.append(read_pins(path))
    except ViewError as error:
        errors.append(f'ERROR {error}')

differences = []
if len(abstracts) == 2:
    differences += compare_abstracts(*abstracts)
if len(tables) == 2:
    differences += compare_pins(*tables)

for line in errors + differences:
    print(line)
if errors or differences:
    print(f'VIEWS COMPARE FAIL ({plural(len(differences), "difference")} of 1.1 from 1.0, '
          f'{plural(len(errors), "file")} not read)')
    sys.exit(1)

abstract = abstracts[1]
signal_pins = sum(1 for pin in abstract['pins'].values() if pin.get('USE', 'SIGNAL') == 'SIGNAL')
layers = len({shape[0] for shape in abstract['obstruction']})
print(f'VIEWS COMPARE PASS (1.1 as 1.0: SIZE {abstract["header"]["SIZE"]}, {signal_pins} signal pins, '
      f'{len(abstract["pins"]) - signal_pins} supply pins, OBS on {layers} layers, {len(tables[1])} pins in the pin table)')
