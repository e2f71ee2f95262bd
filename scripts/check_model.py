#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path


# liberty reader
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_body(group):
        nonlocal position
        while stream[position] != '}':
            name = stream[position]
            position += 1
            if stream[position] == ':':
                value = []
                position += 1
                while stream[position] not in (';', '}'):
                    value.append(unquote(stream[position]))
                    position += 1
                if stream[position] == ';':
                    position += 1
                group.attributes[name] = ' '.join(value)
                continue
            if stream[position] != '(':
                raise ValueError(f'unexpected {stream[position]!r} after {name}')
            position += 1
            args = []
            while stream[position] != ')':
                if stream[position] != ',':
                    args.append(unquote(stream[position]))
                position += 1
            position += 1
            if position < len(stream) and stream[position] == '{':
                position += 1
                child = Group(name, args)
                parse_body(child)
                group.groups.append(child)
            else:
                if position < len(stream) and stream[position] == ';':
                    position += 1
                group.attributes.setdefault(name, args)
        position += 1

    while stream[position] != 'library':
        position += 1
    library = Group('library', [unquote(stream[position + 2])])
    position += 5
    parse_body(library)
    return library


def numbers(values):
    return [float(item) for item in ','.join(values).replace('"', '').split(',') if item.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.variables = [template.get('variable_1'), template.get('variable_2')]
        indices = [template.get('index_1'), template.get('index_2')]
        for number in (1, 2):
            if f'index_{number}' in group.attributes:
                indices[number - 1] = numbers(group.attributes[f'index_{number}'])
        values = numbers(group.attributes['values'])
        self.index_1 = indices[0] or [0.0]
        self.index_2 = indices[1] or [0.0]
        columns = len(self.index_2) if indices[1] else 1
        self.rows = [values[row * columns:(row + 1) * columns] for row in range(len(values) // columns)]
        if not self.variables[1]:
            self.rows = [[value] for value in values]

    @staticmethod
    def weights(axis, point):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])

    def value(self, conditions):
        point = [conditions[variable] if variable else 0.0 for variable in self.variables]
        row_low, row_high, row_weight = self.weights(self.index_1, point[0])
        column_low, column_high, column_weight = self.weights(self.index_2, point[1])

        def at(row, column):
            return self.rows[row][min(column, len(self.rows[row]) - 1)]

        low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
        high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
        return low * (1 - row_weight) + high * row_weight


def read_model(path):
    library = parse_liberty(Path(path).read_text())
    templates = {}
    for template in library.find('lu_table_template'):
        entry = {key: template.attributes.get(key) for key in ('variable_1', 'variable_2')}
        for number in (1, 2):
            if f'index_{number}' in template.attributes:
                entry[f'index_{number}'] = numbers(template.attributes[f'index_{number}'])
        templates[template.args[0]] = entry
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells, one expected')
    arcs = {}
    directions = {}
    pins = [(pin, None) for pin in cells[0].find('pin')]
    for bus in cells[0].find('bus'):
        pins += [(pin, bus.attributes.get('direction')) for pin in bus.find('pin')]
    for pin, bus_direction in pins:
        port = pin.args[0]
        directions[port] = pin.attributes.get('direction', bus_direction)
        for timing in pin.find('timing'):
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            arcs.setdefault(port, []).append({
                'clock': timing.attributes.get('related_pin'),
                'type': timing.attributes.get('timing_type'),
                'early': 'sdf_cond' in timing.attributes,
                'tables': tables,
            })
    return arcs, directions


# constraints as the timer wrote them
def last_port(line):
    match = re.search(r'\[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$', line)
    return (match.group(1) or match.group(2)).strip() if match else None


def read_budgets(path):
    clocks = {}
    uncertainty = {}
    budgets = {}
    loads = {}
    for line in Path(path).read_text().splitlines():
        words = line.replace('{', ' ').replace('}', ' ').replace('[', ' [ ').replace(']', ' ] ').split()
        if not words:
            continue
        command = words[0]
        if command == 'create_clock':
            name = words[words.index('-name') + 1]
            source = words[words.index('get_ports') + 1] if 'get_ports' in words else None
            clocks[name] = {'period': float(words[words.index('-period') + 1]), 'source': source}
        elif command == 'create_generated_clock':
            name = words[words.index('-name') + 1]
            master = words[words.index('-source') + 3]
            divide = float(words[words.index('-divide_by') + 1]) if '-divide_by' in words else 1.0
            multiply = float(words[words.index('-multiply_by') + 1]) if '-multiply_by' in words else 1.0
            source = last_port(line)
            master_clock = next(clock for clock in clocks.values() if clock['source'] == master)
            clocks[name] = {'period': master_clock['period'] * divide / multiply, 'source': source}
        elif command == 'set_clock_uncertainty':
            kind = 'setup' if '-setup' in words else 'hold'
            uncertainty[(words[-1], kind)] = float(words[2])
        elif command in ('set_input_delay', 'set_output_delay'):
            delay = float(words[1])
            clock = words[words.index('get_clocks') + 1]
            bound = 'max' if '-max' in words else 'min'
            port = last_port(line)
            direction = 'input' if command == 'set_input_delay' else 'output'
            budgets.setdefault(port, {'direction': direction, 'clock': clock})[bound] = delay
        elif command == 'set_load':
            port = last_port(line)
            if port:
                loads[port] = float(words[2] if words[1].startswith('-') else words[1])
    return clocks, uncertainty, budgets, loads


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            name, value = line.split()
            arrivals[name] = float(value)
    return arrivals


def bus(port):
    return re.sub(r'\[\d+\]$', '[*]', port)


def family(port):
    stem = re.sub(r'\[\d+\]$', '', port)
    return stem.rsplit('_', 1)[0] + '_*' if '_' in stem else stem


def constraint(arc, conditions, pick):
    values = [table.value(conditions) for kind, table in arc['tables'].items() if kind.endswith('_constraint')]
    return pick(values)


def delay(arc, conditions, pick):
    values = [table.value(conditions) for kind, table in arc['tables'].items() if kind.startswith('cell_')]
    return pick(values)


def check_model(model, clocks, uncertainty, budgets, loads, transition, mode):
    arcs, directions = read_model(model)
    arrival_file = Path(model).with_suffix('.arrival')
    arrivals = read_arrivals(arrival_file)
    corner = Path(model).stem.rsplit('_', 1)[-1]
    source_clock = {clock['source']: name for name, clock in clocks.items()}
    results = []
    failures = []
    notes = {}

    def note(port, text):
        notes.setdefault((bus(port), text), []).append(port)

    for port, budget in sorted(budgets.items()):
        clock = budget['clock']
        port_arcs = arcs.get(port, [])
        if 'max' not in budget or 'min' not in budget:
            failures.append(f'{port} has no {"min" if "max" in budget else "max"} budget')
            continue
        if not port_arcs:
            note(port, f'has a budget on {clock} and no arc in the model')
            continue
        if clock not in arrivals:
            failures.append(f'{port}: no mean arrival of {clock} in {arrival_file}')
            continue
        period = clocks[clock]['period']
        mean = arrivals[clock]
        setup_uncertainty = uncertainty.get((clock, 'setup'), 0.0)
        hold_uncertainty = uncertainty.get((clock, 'hold'), 0.0)
        for arc in port_arcs:
            if source_clock.get(arc['clock']) != clock:
                failures.append(f'{port} has a {arc["type"]} arc on {arc["clock"]}, its budget is on {clock}')
        conditions = {
            'related_pin_transition': transition,
            'constrained_pin_transition': transition,
            'input_net_transition': transition,
            'total_output_net_capacitance': loads.get(port, 0.0),
        }
        # The budgets count from the mean clock arrival at the registers and the
        # arcs from the clock pin, so the mean arrival moves every limit.
        if budget['direction'] == 'input':
            setups = [constraint(arc, conditions, max) for arc in port_arcs if arc['type'] == 'setup_rising']
            holds = [constraint(arc, conditions, max) for arc in port_arcs if arc['type'] == 'hold_rising']
            checks = [
                ('setup', max(setups) if setups else None, period - setup_uncertainty - budget['max'] - mean, 'max'),
                ('hold', max(holds) if holds else None, mean + budget['min'] - hold_uncertainty, 'max'),
            ]
        else:
            # the model gives the early clock-to-output times in groups of their own, marked by an sdf_cond
            late = [delay(arc, conditions, max) for arc in port_arcs if arc['type'] == 'rising_edge' and not arc['early']]
            early = [delay(arc, conditions, min) for arc in port_arcs if arc['type'] == 'rising_edge' and arc['early']]
            early = early or [delay(arc, conditions, min) for arc in port_arcs if arc['type'] == 'rising_edge']
            checks = [
                ('setup', max(late) if late else None, period - setup_uncertainty - budget['max'] + mean, 'max'),
                ('hold', min(early) if early else None, mean - budget['min'] + hold_uncertainty, 'min'),
            ]
        for kind, value, limit, bound in checks:
            if value is None:
                failures.append(f'{port}: no {kind} arc in the model')
                continue
            margin = limit - value if bound == 'max' else value - limit
            results.append({
                'mode': mode, 'corner': corner, 'port': port, 'family': family(port),
                'direction': budget['direction'], 'clock': clock, 'kind': kind,
                'arc': value, 'limit': limit, 'bound': bound, 'margin': margin,
                'budget': budget['max'] if kind == 'setup' else budget['min'], 'mean': mean,
            })
            if margin < 0:
                relation = '<=' if bound == 'max' else '>='
                failures.append(f'{port} {kind} arc {value:.1f} ps at {corner}, budget needs {relation} {limit:.1f}')

    for port in sorted(set(arcs) - set(budgets)):
        if directions.get(port) in ('input', 'output') and any(arc['type'] in ('setup_rising', 'hold_rising', 'rising_edge') for arc in arcs[port]):
            kinds = sorted({arc['type'] for arc in arcs[port]})
            note(port, f'has {", ".join(kinds)} arcs and no port budget')
    notes = [f'{ports[0] if len(ports) == 1 else f"{name} ({len(ports)} bits)"} {text}' for (name, text), ports in notes.items()]
    present = {(row['port'], row['kind']) for row in results}
    return results, failures, notes, present


def budget_table(worst):
    corners = [corner for corner in ('slow', 'fast') if any(key[1] == corner for key in worst)]
    groups = sorted({(key[2], key[3], key[4]) for key in worst}, key=lambda group: (group[0], group[1] != 'input', group[2]))
    header = ['Ports', 'Clock', 'Budget, max and min (ps)']
    header += [f'{kind.capitalize()} arc and limit, {dict(slow="SS", fast="FF")[corner]} (ps)' for kind in ('setup', 'hold') for corner in corners]
    lines = ['.. list-table::', '   :header-rows: 1', '']
    rows = [header]
    for family_name, direction, clock in groups:
        row = [f'{family_name} {direction}s', clock, '']
        for kind in ('setup', 'hold'):
            for corner in corners:
                entry = next((value for key, value in worst.items() if key[1:] == (corner, family_name, direction, clock, kind)), None)
                if entry is None:
                    row.append('')
                    continue
                relation = '≤' if entry['bound'] == 'max' else '≥'
                row.append(f'{entry["arc"]:.1f} {relation} {entry["limit"]:.1f}')
        setup = next(value for key, value in worst.items() if key[2:5] == (family_name, direction, clock) and key[5] == 'setup')
        hold = next(value for key, value in worst.items() if key[2:5] == (family_name, direction, clock) and key[5] == 'hold')
        row[2] = f'{setup["budget"]:g}, {hold["budget"]:g}'
        rows.append(row)
    for row in rows:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {cell}' for cell in row[1:]]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Hold the timing model\'s port arcs to the port budgets of the constraints.')
    parser.add_argument('sdc', help='constraints of the mode, as the views write them')
    parser.add_argument('models', nargs='+', help='timing models of that mode, each beside its .arrival file')
    parser.add_argument('--transition', type=float, required=True, help='clock and data transition at the pins (ps)')
    parser.add_argument('--report', help='file for the table of arcs and limits')
    parser.add_argument('--table', help='file for the same at SS and FF as a reStructuredText list table')
    arguments = parser.parse_args()

    mode = Path(arguments.sdc).stem.rsplit('_', 1)[-1]
    failures = []
    rows = []
    try:
        clocks, uncertainty, budgets, loads = read_budgets(arguments.sdc)
        if not budgets:
            failures.append(f'no port budget in {arguments.sdc}')
        arcs_seen = {}
        for model in arguments.models:
            results, model_failures, notes, present = check_model(model, clocks, uncertainty, budgets, loads, arguments.transition, mode)
            rows += results
            failures += [f'{Path(model).name}: {failure}' for failure in model_failures]
            for note in notes:
                print(f'note: {Path(model).name}: {note}')
            if not results:
                failures.append(f'{Path(model).name}: no arc was checked')
            arcs_seen[Path(model).name] = present

        # every corner of a mode must model the same port arcs
        every = set().union(*arcs_seen.values()) if arcs_seen else set()
        for name, present in arcs_seen.items():
            for port, kind in sorted(every - present):
                failures.append(f'{name}: no {kind} arc of {port}, which other corners have')
    except (OSError, ValueError, KeyError, IndexError, StopIteration, AttributeError) as error:
        failures.append(f'cannot read the inputs: {error!r}')

    # worst of each port group, clock, direction and kind
    worst = {}
    for row in rows:
        key = (row['mode'], row['corner'], row['family'], row['direction'], row['clock'], row['kind'])
        if key not in worst or row['margin'] < worst[key]['margin']:
            worst[key] = row
    lines = [f'{"mode":6} {"corner":8} {"ports":10} {"dir":6} {"clock":9} {"check":6} {"budget":>7} {"mean":>7} {"arc":>8} {"limit":>10} {"margin":>7}  worst port']
    for key in sorted(worst):
        row = worst[key]
        relation = '<=' if row['bound'] == 'max' else '>='
        lines.append(f'{row["mode"]:6} {row["corner"]:8} {row["family"]:10} {row["direction"]:6} {row["clock"]:9} '
                     f'{row["kind"]:6} {row["budget"]:7.1f} {row["mean"]:7.1f} {row["arc"]:8.1f} {relation} {row["limit"]:7.1f} '
                     f'{row["margin"]:7.1f}  {row["port"]}')
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text + ''.join(f'FAIL {failure}\n' for failure in failures))

    if arguments.table:
        Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.table).write_text(budget_table(worst))

    for failure in failures:
        print(f'FAIL {failure}')
    checked = len(rows)
    if failures:
        print(f'MODEL FAIL {mode}: {len(failures)} failed')
        return 1
    print(f'MODEL PASS {mode}: {checked} port arcs within their budgets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
