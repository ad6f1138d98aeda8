#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tkinter

import numpy

CLOCK_PIN = 'CLK'
RESET_PIN = 'RESET_B'
ENABLE_PIN = 'GATE'
GATED_CLOCK_PIN = 'GCLK'
REVISION_PREFIX = 'u_core.revision_cells.'
REVISION_CELL = REVISION_PREFIX + 'g_bit[{bit}].revision_{level}'
LOGIC_CLASSES = ('CORE', 'CORE TIEHIGH', 'CORE TIELOW')


class ReportError(Exception):
    pass


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f'source {{{path}}}')
    return interpreter


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    macros[name] = {'class': '', 'size': (0.0, 0.0), 'inputs': [], 'outputs': []}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == 'PIN':
                    pin = {'name': words[1], 'direction': 'INPUT', 'use': 'SIGNAL'}
                elif pin and words[0] in ('DIRECTION', 'USE'):
                    pin[words[0].lower()] = words[1]
                elif pin and words[0] == 'END' and words[1:2] == [pin['name']]:
                    if pin['use'] not in ('POWER', 'GROUND') and pin['direction'] in ('INPUT', 'OUTPUT'):
                        macros[name]['inputs' if pin['direction'] == 'INPUT' else 'outputs'].append(pin['name'])
                    pin = None
                elif pin:
                    continue
                elif words[0] == 'CLASS':
                    macros[name]['class'] = ' '.join(words[1:])
                elif words[0] == 'SIZE':
                    macros[name]['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'END' and words[1:2] == [name]:
                    name = None
    return macros


def section(text, keyword):
    start = text.find(f'\n{keyword} ')
    end = text.find(f'\nEND {keyword}', start + 1)
    if start < 0 or end < 0:
        return None
    return text[text.find(';', start) + 1:end]


def unescape(name):
    return name.replace('\\', '')


def glob_regex(pattern):
    return re.compile('.*'.join(re.escape(part) for part in pattern.split('*')) + '$')


class Layout:
    def __init__(self, path, macros):
        self.macros = macros
        try:
            text = open(path).read()
        except OSError as error:
            raise ReportError(f'cannot read {path}: {error.strerror}')
        text = re.sub(r'^[ \t]*#.*$', '', text, flags=re.M)
        units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
        components = section(text, 'COMPONENTS')
        nets = section(text, 'NETS')
        if not units or components is None or nets is None:
            raise ReportError(f'{path} lacks its units, components or nets')
        self.dbu = int(units.group(1))

        # components: master and placement (status, x, y, orientation), DEF units
        self.components = {}
        for statement in components.split(';'):
            words = statement.split()
            if len(words) < 3 or words[0] != '-':
                continue
            place = None
            for index, word in enumerate(words[3:-5], 3):
                if word in ('PLACED', 'FIXED', 'COVER') and words[index + 1] == '(':
                    place = (word, round(float(words[index + 2])), round(float(words[index + 3])), words[index + 5])
                    break
            self.components[unescape(words[1])] = (words[2], place)

        # connections only, since routing follows the first +
        self.pin_net = {}
        self.net_pins = {}
        connection = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
        for statement in nets.split(';'):
            head = statement.split('+', 1)[0]
            words = head.split(None, 2)
            if len(words) < 2 or words[0] != '-':
                continue
            net = unescape(words[1])
            pins = [(unescape(inst), pin) for inst, pin in connection.findall(head)]
            self.net_pins[net] = pins
            for pin in pins:
                self.pin_net[pin] = net

    def master(self, inst):
        return self.components[inst][0] if inst in self.components else None

    def view(self, inst):
        return self.macros.get(self.master(inst))

    def is_output(self, inst, pin):
        view = self.view(inst)
        return view is not None and pin in view['outputs']

    def drivers(self, net):
        pins = self.net_pins.get(net, [])
        found = [pin for pin in pins if self.is_output(*pin)]
        return found or [pin for pin in pins if pin[0] == 'PIN']

    def loads(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        return [other for other in self.net_pins.get(net, []) if other != (inst, pin)]

    def trace_back(self, inst, pin, buffers):
        for _ in range(64):
            drivers = self.drivers(self.pin_net.get((inst, pin)))
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if self.master(inst) not in buffers:
                return drivers[0]
            pin = self.view(inst)['inputs'][0]
        return None

    def trace_forward(self, inst, pin, buffers):
        leaves = []
        seen = set()
        pending = [(inst, pin)]
        while pending:
            driver = pending.pop()
            for load in self.loads(*driver):
                master = self.master(load[0])
                if master in buffers and load not in seen:
                    seen.add(load)
                    pending.append((load[0], self.macros[master]['outputs'][0]))
                else:
                    leaves.append(load)
        return leaves

    def centre(self, inst):
        master, place = self.components[inst]
        width, height = self.macros[master]['size']
        if place[3] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return place[1] / self.dbu + width / 2, place[2] / self.dbu + height / 2

    def box(self, inst):
        master, place = self.components[inst]
        width, height = self.macros[master]['size']
        if place[3] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = place[1] / self.dbu, place[2] / self.dbu
        return x, y, x + width, y + height


def pin_name(pin):
    return f'port {pin[1]}' if pin[0] == 'PIN' else f'{pin[0]} {pin[1]}'


def more(items):
    return f' and {len(items) - 1} more' if len(items) > 1 else ''


def short_kind(master):
    return master.split('_', 1)[1] if '_' in master else master


class Figures:
    def __init__(self, path):
        settings = read_settings(path)
        get = settings.eval
        split = settings.splitlist
        self.macros = read_lef_macros([get('set tech_lef')] + list(split(get('set cell_lefs'))))
        self.clusters = list(split(get('set spare_clusters')))
        contents = split(get('set spare_cluster_cells'))
        self.contents = {master: int(count) for master, count in zip(contents[0::2], contents[1::2])}
        self.kinds = list(self.contents)
        self.labels = [short_kind(master) for master in self.kinds]
        missing = [master for master in self.kinds if master not in self.macros]
        if missing:
            raise ReportError('spare kinds without a LEF view: ' + ' '.join(missing))
        self.fanout = int(get('set spare_tie_fanout'))
        self.limit = float(get('set spare_distance'))
        units = split(get('set spare_units'))
        self.units = [(units[index], units[index + 1], int(units[index + 2])) for index in range(0, len(units), 3)]
        self.revision_width = int(get('set revision_width'))
        self.revision_code = int(get('set revision_code'), 0)
        self.spare_pattern = glob_regex(get('set spare_instances'))
        self.buffers = set(split(get('set clock_buffers')))
        self.gate_master = get('set clock_gate_cell')
        self.tie_high = split(get('set tie_high'))[0]
        self.tie_low = split(get('set tie_low'))[0]
        self.clock_pad = get('set clock_pad')

    def spare_cells(self, layout):
        found = {}
        for name, (master, _) in layout.components.items():
            if self.spare_pattern.match(name):
                found.setdefault(name.split('.')[-2], {})[name] = master
        return found

    def revision_cells(self):
        return {(bit, level): REVISION_CELL.format(bit=bit, level=level)
                for bit in range(self.revision_width) for level in ('high', 'low')}


class ChangeList:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise ReportError(f'cannot read {path}: {error.strerror}')
        self.steps = []
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            pins = [tuple(word.rsplit('/', 1)) for word in words[1:]]
            if words[0] not in ('move', 'redrive') or len(pins) != 2 or any(len(pin) != 2 for pin in pins):
                raise ReportError(f'{path} line {number} is not a step: {line.strip()}')
            self.steps.append((words[0], pins[0], pins[1], number))
        if not self.steps:
            raise ReportError(f'{path} holds no step')

        # replay on tokens, a token being the pin whose net it was before the change
        self.token = {}
        self.first = {}
        for verb, pin, driver, number in self.steps:
            for end in (pin, driver):
                self.token.setdefault(end, end)
                self.first.setdefault(end, number)
            if verb == 'move':
                self.token[pin] = self.token[driver]
            else:
                self.token[pin], self.token[driver] = self.token[driver], self.token[pin]
        self.pins = set(self.token)
        self.instances = {pin[0] for pin in self.pins}

    def groups(self):
        found = {}
        for pin in sorted(self.token, key=self.first.get):
            found.setdefault(self.token[pin], []).append(pin)
        return found


def planned_cells(figures, floorplan, misses):
    planned = figures.spare_cells(floorplan)
    for cluster in figures.clusters:
        held = {}
        for master in planned.get(cluster, {}).values():
            held[master] = held.get(master, 0) + 1
        if cluster not in planned:
            misses.append(f'cluster {cluster} is missing from the floorplan')
        elif held != figures.contents:
            wrong = [f'{short_kind(master)} {held.get(master, 0)} of {figures.contents.get(master, 0)}'
                     for master in sorted(set(held) | set(figures.contents))
                     if held.get(master, 0) != figures.contents.get(master, 0)]
            misses.append(f'cluster {cluster} holds ' + ', '.join(wrong))
    for cluster in sorted(set(planned) - set(figures.clusters)):
        misses.append(f'cluster {cluster} is not in the settings')

    expected = {name: master for cells in planned.values() for name, master in cells.items()}
    for name in figures.revision_cells().values():
        if name in floorplan.components:
            expected[name] = floorplan.components[name][0]
        else:
            misses.append(f'{name} is missing from the floorplan')
    return expected


def check_places(figures, floorplan, final, expected):
    faults = []
    for name, master in sorted(expected.items()):
        place = floorplan.components[name][1]
        if place is None or place[0] != 'FIXED':
            faults.append(f'{name} is not fixed at the floorplan stage')
            continue
        if name not in final.components:
            faults.append(f'{name} is missing from the final layout')
            continue
        final_master, final_place = final.components[name]
        if final_master != master:
            faults.append(f'{name} is {final_master}, was {master}')
        if final_place is None:
            faults.append(f'{name} is not placed in the final layout')
        elif final_place[1:] != place[1:]:
            faults.append(f'{name} moved from ({place[1] / floorplan.dbu:.2f}, {place[2] / floorplan.dbu:.2f}) '
                          f'{place[3]} to ({final_place[1] / final.dbu:.2f}, {final_place[2] / final.dbu:.2f}) '
                          f'{final_place[3]}')
        elif final_place[0] != place[0]:
            faults.append(f'{name} is {final_place[0]}, was {place[0]}')
    for name in sorted(final.components):
        if (figures.spare_pattern.match(name) or name.startswith(REVISION_PREFIX)) and name not in expected:
            faults.append(f'{name} was added after the floorplan')
    return faults


def check_input(figures, final, name, pin, cells, gates, flops):
    net = final.pin_net.get((name, pin))
    if net is None:
        return f'{name} {pin} is open'

    # the spare flop's clock comes from its cluster's gate, whose own clock is tied low
    if pin == CLOCK_PIN and name in flops:
        source = final.trace_back(name, pin, figures.buffers)
        if source is None or source[0] not in gates or source[1] != GATED_CLOCK_PIN:
            return f'{name} {pin} comes from {pin_name(source) if source else "no single driver"}, not its cluster gate'
        return None

    drivers = final.drivers(net)
    master = final.master(drivers[0][0]) if len(drivers) == 1 else None
    if master not in (figures.tie_high, figures.tie_low) or drivers[0][0] not in cells:
        source = ' and '.join(pin_name(driver) for driver in drivers) or 'nothing'
        return f'{name} {pin} is driven by {source}, not a tie cell of its cluster'
    if pin == RESET_PIN and master != figures.tie_high:
        return f'{name} {pin} is not tied high'
    if name in gates and pin == ENABLE_PIN and master != figures.tie_low:
        return f'{name} {pin} is not tied low, so the gate is open'
    if name in gates and pin == CLOCK_PIN and master != figures.tie_low:
        return f'{name} {pin} is not tied low, so the gate is on the clock tree'
    return None


def check_outputs(figures, final, name, master, cells, gates, flops, named):
    faults = []
    for pin in figures.macros[master]['outputs']:
        loads = final.loads(name, pin)
        if master in (figures.tie_high, figures.tie_low):
            outside = [load for load in loads if load[0] not in cells and load not in named]
            if len(loads) > figures.fanout:
                faults.append(f'{name} ties {len(loads)} inputs, more than {figures.fanout}')
            if outside:
                faults.append(f'{name} also ties {pin_name(outside[0])}{more(outside)}')
        elif (name, pin) in named:
            continue
        elif name in gates and pin == GATED_CLOCK_PIN:
            leaves = sorted(final.trace_forward(name, pin, figures.buffers))
            if leaves != sorted((flop, CLOCK_PIN) for flop in flops):
                stray = [leaf for leaf in leaves if leaf[0] not in flops or leaf[1] != CLOCK_PIN]
                faults.append(f'{name} {pin} reaches {len(leaves)} pins, not exactly its cluster flops'
                              + (f', among them {pin_name(stray[0])}' if stray else ''))
        elif loads:
            faults.append(f'{name} {pin} drives {pin_name(loads[0])}{more(loads)}')
    return faults


def check_wiring(figures, final, expected, named):
    faults = []
    present = figures.spare_cells(final)
    for cluster in figures.clusters:
        cells = {name: master for name, master in present.get(cluster, {}).items()
                 if expected.get(name) == master and master in figures.macros}
        gates = [name for name, master in cells.items() if master == figures.gate_master]
        flops = [name for name, master in cells.items()
                 if master != figures.gate_master and CLOCK_PIN in figures.macros[master]['inputs']]
        for name, master in sorted(cells.items()):
            for pin in figures.macros[master]['inputs']:
                fault = None if (name, pin) in named else check_input(figures, final, name, pin, cells, gates, flops)
                if fault:
                    faults.append(fault)
            faults.extend(check_outputs(figures, final, name, master, cells, gates, flops, named))
    return faults


def net_name(net):
    return f'net {net}' if net else 'no net'


def check_steps(final, changes):
    faults = []
    for verb, pin, driver, number in changes.steps:
        for end in (pin, driver):
            view = final.view(end[0])
            if end[0] not in final.components:
                faults.append(f'change line {number}: {end[0]} is not in the final layout')
            elif view is None or end[1] not in view['inputs'] + view['outputs']:
                faults.append(f'change line {number}: {end[0]} has no pin {end[1]}')
        if faults:
            continue
        if not final.is_output(*driver):
            faults.append(f'change line {number}: {pin_name(driver)} is not an output')
        if verb == 'move' and final.is_output(*pin):
            faults.append(f'change line {number}: {pin_name(pin)} is an output, which a move cannot take')
        if verb == 'redrive' and not final.is_output(*pin):
            faults.append(f'change line {number}: {pin_name(pin)} is not an output')
    return faults


def check_changes(floorplan, final, changes, expected):
    faults = check_steps(final, changes)
    if faults:
        return faults

    for token, group in changes.groups().items():
        nets = [final.pin_net.get(pin) for pin in group]

        # a net that left its driver is known by its floorplan name, or else by the loads it kept
        if token in group:
            reference = final.pin_net.get(token)
            target = f'the net of {pin_name(token)}'
        elif token[0] in expected and token in floorplan.pin_net:
            reference = floorplan.pin_net[token]
            target = f'the net of {pin_name(token)} before the change'
        elif token[0] in expected:
            reference = max(set(nets), key=nets.count)
            target = f'a net of its own, as {pin_name(token)} had none before the change'
        else:
            reference = max(set(nets), key=nets.count)
            target = f'the net of {pin_name(token)} before the change'
            kept = [pin for pin in final.net_pins.get(reference, []) if pin not in changes.pins]
            if reference is None or reference == final.pin_net.get(token) or not kept:
                faults.append(f'{pin_name(group[0])} is on {net_name(nets[0])}, which holds none of the loads of '
                              f'{target}')
                continue

        for pin, net in zip(group, nets):
            if net != reference or net is None and len(group) > 1:
                faults.append(f'{pin_name(pin)} is on {net_name(net)}, the change list puts it on {target} '
                              f'({reference or "none"})')

        # a spare's or revision cell's net holds only what the list connects and what it held before
        if token[0] in expected and reference is not None:
            before = floorplan.net_pins.get(floorplan.pin_net.get(token), [])
            allowed = set(group) | {pin for pin in before if pin not in changes.pins}
            extra = [pin for pin in final.net_pins.get(reference, []) if pin not in allowed and pin != token]
            if extra:
                faults.append(f'net {reference} ({target}) also holds {pin_name(extra[0])}{more(extra)}, which the '
                              'change list does not connect')
    return faults


def check_revision(figures, final, expected, code, moved):
    faults = []
    bits = set()
    value = 0
    cells = figures.revision_cells()
    for bit in range(figures.revision_width):
        high, low = cells[bit, 'high'], cells[bit, 'low']
        if any(expected.get(name) != final.master(name) or final.master(name) not in figures.macros
               or final.components[name][1] is None for name in (high, low)):
            value = None
            continue

        want = 'high' if code >> bit & 1 else 'low'
        read = [level for level, name in (('high', high), ('low', low))
                if any(final.loads(name, pin) for pin in figures.macros[final.master(name)]['outputs'])]
        if len(read) != 1:
            value = None
        elif value is not None and read == ['high']:
            value |= 1 << bit
        if read != [want]:
            source = {0: 'neither cell', 1: f'its {read[0]} cell', 2: 'both cells'}[len(read)]
            if bit in moved:
                faults.append(f'revision bit {bit} reads {source}, the change list moves it to its {want} cell')
            else:
                faults.append(f'revision bit {bit} reads {source}, code {code:#06x} needs its {want} cell')
            bits.add(bit)

        first, second = sorted((final.components[name][1] + (name,) for name in (high, low)), key=lambda place: place[1])
        width = round(figures.macros[final.master(first[4])]['size'][0] * final.dbu)
        if first[2] != second[2] or first[3] != second[3] or second[1] - first[1] != width:
            faults.append(f'revision bit {bit} cells do not abut in one row')
            bits.add(bit)
    return faults, bits, value


def listed_code(figures, changes, expected):
    code = figures.revision_code
    moved = set()
    faults = []
    cells = figures.revision_cells()
    for bit in range(figures.revision_width):
        if any(cells[bit, level] not in expected for level in ('high', 'low')):
            continue
        outputs = {level: (cells[bit, level], figures.macros[expected[cells[bit, level]]]['outputs'][0])
                   for level in ('high', 'low')}
        read = outputs['high' if code >> bit & 1 else 'low']
        holders = [level for level, pin in outputs.items() if changes.token.get(pin, pin) == read]
        if len(holders) != 1:
            faults.append(f'the change list takes revision bit {bit} off its pair')
        elif outputs[holders[0]] != read:
            moved.add(bit)
    for bit in moved:
        code ^= 1 << bit
    return code, moved, faults


def cluster_table(figures, final, present, lines):
    """Each cluster's block, for a change that looks for spares by place."""
    lines.append('clusters, blocks of the final layout (um, die coordinates)')
    lines.append(f'{"cluster":<20} {"lower left":>16} {"upper right":>16} cells')
    for cluster in figures.clusters:
        cells = present.get(cluster, {})
        boxes = [final.box(name) for name in cells if final.components[name][1] is not None]
        if not boxes:
            lines.append(f'{cluster:<20} {"not placed":>16}')
            continue
        low = (min(box[0] for box in boxes), min(box[1] for box in boxes))
        high = (max(box[2] for box in boxes), max(box[3] for box in boxes))
        lines.append(f'{cluster:<20} ({low[0]:6.1f}, {low[1]:6.1f}) ({high[0]:6.1f}, {high[1]:6.1f}) '
                     f'{len(boxes):4d}')
    lines.append('')


def kind_widths(figures):
    return [max(len(label), 3) for label in figures.labels]


def use_tables(figures, present, used, lines):
    widths = kind_widths(figures)
    heading = f'{"cluster":<20} ' + ' '.join(f'{label:>{width}}' for label, width in zip(figures.labels, widths))

    def row(title, cells):
        counts = [sum(1 for master in cells.values() if master == kind) for kind in figures.kinds]
        return (f'{title:<20} ' + ' '.join(f'{count:>{width}}' for count, width in zip(counts, widths))
                + f'  {len(cells):5d}')

    lines.append('spares used by the change list, by cluster and kind')
    lines.append(heading + '  cells')
    taken = {}
    for cluster in figures.clusters:
        cells = {name: master for name, master in present.get(cluster, {}).items() if name in used}
        if cells:
            lines.append(row(cluster, cells))
            taken.update(cells)
    lines.append(row('total', taken))
    for cluster in figures.clusters:
        names = sorted(name.split('.')[-1] for name in present.get(cluster, {}) if name in used)
        if names:
            lines.append(f'  {cluster}: ' + ' '.join(names))
    lines.append('')

    lines.append('free spares per cluster after the change')
    lines.append(heading + '  cells')
    free = {}
    for cluster in figures.clusters:
        cells = {name: master for name, master in present.get(cluster, {}).items() if name not in used}
        lines.append(row(cluster, cells))
        free.update(cells)
    lines.append(row('total', free))
    lines.append('')


def count_near(figures, spare_xy, centre):
    return [int(numpy.count_nonzero(numpy.abs(spare_xy[master] - centre).sum(axis=1) <= figures.limit))
            for master in figures.kinds]


def unit_table(figures, final, spare_xy, lines, misses, all_xy=None):
    widths = kind_widths(figures)
    lines.append(f'per unit, {"free " if all_xy is not None else ""}spares within {figures.limit:.1f} um of the '
                 'mean of its named cells (um, die coordinates)')
    lines.append(f'{"unit":<10} {"cells":>5}  {"centre":<14} {"budget":>6}  '
                 + ' '.join(f'{label:>{width}}' for label, width in zip(figures.labels, widths)))
    below = []
    for unit, pattern, budget in figures.units:
        regex = glob_regex(pattern)
        members = [name for name, (master, _) in final.components.items()
                   if regex.match(name) and figures.macros.get(master, {}).get('class', '').startswith('CORE')]
        placed = [final.centre(name) for name in members if final.components[name][1] is not None]
        if not members or len(placed) < len(members):
            misses.append(f'unit {unit} has {len(placed)} of its {len(members)} named cells placed')
            lines.append(f'{unit:<10} {len(members):5d}  not placed')
            continue

        centre = numpy.mean(numpy.array(placed), axis=0)
        counts = count_near(figures, spare_xy, centre)
        lines.append(f'{unit:<10} {len(members):5d}  ({centre[0]:5.0f}, {centre[1]:5.0f}) {budget:6d}  '
                     + ' '.join(f'{count:>{width}}' for count, width in zip(counts, widths)))
        needs = [budget * figures.contents[master] for master in figures.kinds]
        totals = counts if all_xy is None else count_near(figures, all_xy, centre)
        short = [f'{label} {count} of {need}' for label, count, need in zip(figures.labels, totals, needs)
                 if count < need]
        if short:
            misses.append(f'unit {unit} is short of its {budget} cluster{"s" if budget > 1 else ""} within '
                          f'{figures.limit:.1f} um: ' + ', '.join(short))

        # short only of free spares, which the change list took
        taken = [f'{label} {count} of {need}'
                 for label, count, total, need in zip(figures.labels, counts, totals, needs) if count < need <= total]
        if taken:
            below.append(f'below budget: {unit} ({", ".join(taken)}), by spares that the change list uses')
    if all_xy is not None:
        lines.extend(below or ['below budget: none'])
    lines.append('')


def reach(figures, logic_xy, spare_xy):
    distances = numpy.full((len(figures.kinds), len(logic_xy)), math.inf)
    for index, master in enumerate(figures.kinds):
        for x, y in spare_xy[master]:
            numpy.minimum(distances[index], numpy.abs(logic_xy[:, 0] - x) + numpy.abs(logic_xy[:, 1] - y),
                          out=distances[index])
    return distances


def farthest(figures, distances, spare_xy):
    kinds = numpy.array([index for index, master in enumerate(figures.kinds) if len(spare_xy[master])], dtype=int)
    if not len(kinds):
        return numpy.zeros(distances.shape[1]), numpy.zeros(distances.shape[1], dtype=int)
    return distances[kinds].max(axis=0), kinds[distances[kinds].argmax(axis=0)]


def coverage_table(figures, final, excluded, spare_xy, lines, misses, all_xy=None):
    logic = [name for name, (master, _) in final.components.items()
             if name not in excluded and figures.macros.get(master, {}).get('class') in LOGIC_CLASSES]
    unplaced = [name for name in logic if final.components[name][1] is None]
    logic = [name for name in logic if final.components[name][1] is not None]
    if unplaced:
        misses.append(f'{len(unplaced)} logic cells are not placed, among them {unplaced[0]}')
    elif not logic:
        misses.append('no placed logic cell to cover')
    free = 'free ' if all_xy is not None else ''
    lines.append(f'coverage, nearest {free}spare of each kind from {len(logic)} logic cells (um)')
    lines.append(f'{"kind":<10} {"worst":>7}  {"at":<16} cell')
    if not logic:
        lines.append('')
        return

    logic_xy = numpy.array([final.centre(name) for name in logic])
    distances = reach(figures, logic_xy, spare_xy)
    for index, (label, master) in enumerate(zip(figures.labels, figures.kinds)):
        if not len(spare_xy[master]):
            if all_xy is None or not len(all_xy[master]):
                misses.append(f'no spare {label} in the final layout')
            else:
                lines.append(f'{label:<10} {"none":>7}  free')
            continue
        worst = int(numpy.argmax(distances[index]))
        x, y = logic_xy[worst]
        lines.append(f'{label:<10} {distances[index][worst]:7.1f}  ({x:6.1f}, {y:6.1f}) {logic[worst]}')

    distance, kind = farthest(figures, distances, spare_xy)
    over = int(numpy.count_nonzero(distance > figures.limit))
    if over and all_xy is not None:
        worst = int(numpy.argmax(distance))
        x, y = logic_xy[worst]
        taken = (f'beyond {figures.limit:.1f} um of a free spare: {over} logic cell{"s" if over > 1 else ""}, '
                 f'the worst {logic[worst]} at ({x:.1f}, {y:.1f}), {distance[worst]:.1f} um from the nearest free '
                 f'{figures.labels[kind[worst]]}')
        distance, kind = farthest(figures, reach(figures, logic_xy, all_xy), all_xy)
        over = int(numpy.count_nonzero(distance > figures.limit))
        if not over:
            lines.append(taken + ', by spares that the change list uses')
    if over:
        worst = int(numpy.argmax(distance))
        x, y = logic_xy[worst]
        misses.append(f'{over} logic cells are over {figures.limit:.1f} um from a spare of some kind, the worst '
                      f'{logic[worst]} at ({x:.1f}, {y:.1f}), {distance[worst]:.1f} um from the nearest '
                      f'{figures.labels[kind[worst]]}')
    lines.append('')


def spare_points(figures, final, present, skipped):
    spare_xy = {}
    for master in figures.kinds:
        points = [final.centre(name) for cells in present.values() for name, cell_master in cells.items()
                  if cell_master == master and final.components[name][1] is not None and name not in skipped]
        spare_xy[master] = numpy.array(points).reshape(-1, 2)
    return spare_xy


def run(args, lines, misses):
    figures = Figures(args.settings)
    floorplan = Layout(args.floorplan_def, figures.macros)
    final = floorplan if args.final_def == args.floorplan_def else Layout(args.final_def, figures.macros)
    changes = ChangeList(args.changes) if args.changes else None

    lines.append(f'spare cells and revision pairs, {len(figures.clusters)} clusters of '
                 f'{sum(figures.contents.values())} cells, revision code {figures.revision_code:#06x}')
    lines.append(f'floorplan  {args.floorplan_def}')
    lines.append(f'final      {args.final_def}')
    if changes:
        lines.append(f'changes    {args.changes}')
    lines.append('')

    unknown = {master for layout in (floorplan, final) for master, _ in layout.components.values()
               if master not in figures.macros}
    if unknown:
        misses.append('masters without a LEF view: ' + ' '.join(sorted(unknown)))

    expected = planned_cells(figures, floorplan, misses)
    places = check_places(figures, floorplan, final, expected)
    code, moved, listing, used = figures.revision_code, set(), [], set()
    if changes:
        code, moved, listing = listed_code(figures, changes, expected)
        listing += check_changes(floorplan, final, changes, expected)
        used = {name for name in changes.instances if name in expected and not name.startswith(REVISION_PREFIX)}
    wiring = check_wiring(figures, final, expected, changes.pins if changes else set())
    revision, revision_bits, revision_read = check_revision(figures, final, expected, code, moved)
    misses.extend(places + listing + wiring + revision)
    spares = len(expected) - 2 * figures.revision_width
    lines.append('integrity')
    lines.append(f'  cells fixed at the floorplan stage  {len(expected)} ({spares} spare, '
                 f'{2 * figures.revision_width} revision)')
    lines.append(f'  moved, changed, missing or added    {len(places)}')
    if changes:
        moves = sum(1 for step in changes.steps if step[0] == 'move')
        clusters = {name.split('.')[-2] for name in used}
        lines.append(f'  change list steps                   {len(changes.steps)} ({moves} move, '
                     f'{len(changes.steps) - moves} redrive)')
        lines.append(f'  change list faults                  {len(listing)}')
        lines.append(f'  spares used by the change list      {len(used)} of {spares}, in {len(clusters)} '
                     f'cluster{"s" if len(clusters) != 1 else ""}')
    lines.append(f'  spare connection faults             {len(wiring)}')
    lines.append(f'  revision bits wrong or apart        {len(revision_bits)} of {figures.revision_width}')
    if changes:
        read = f'{revision_read:#06x}' if revision_read is not None else 'none'
        lines.append(f'  REVISION read from the layout       {read}, {code:#06x} from the change list')
        if revision_read != code:
            misses.append(f'REVISION reads {read}, the change list gives {code:#06x}')
    lines.append('')

    present = figures.spare_cells(final)
    spare_xy = spare_points(figures, final, present, used)
    all_xy = spare_points(figures, final, present, set()) if changes else None
    cluster_table(figures, final, present, lines)
    if changes:
        use_tables(figures, present, used, lines)
    unit_table(figures, final, spare_xy, lines, misses, all_xy)
    excluded = set(expected) | {name for cells in present.values() for name in cells}
    coverage_table(figures, final, excluded, spare_xy, lines, misses, all_xy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('floorplan_def', help='DEF of the floorplan stage, where the spares are fixed')
    parser.add_argument('final_def')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--changes', help='change list of a metal-only change that the final layout holds')
    parser.add_argument('--report', help='also write the report here')
    args = parser.parse_args()

    lines = []
    misses = []
    try:
        run(args, lines, misses)
    except ReportError as error:
        misses.append(str(error))
    lines.extend(f'MISS {miss}' for miss in misses)
    lines.append('spare cells: ' + (f'FAIL ({len(misses)} misses)' if misses else 'PASS'))
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as report:
            report.write(text)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
