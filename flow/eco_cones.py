#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py : register input cones that differ between two netlists
# ===========================================================================
"""Compares the routed design's synthesis netlist with the netlist of the
patched RTL, register by register, and writes the cones that the change
needs as a Tcl file for the layout's ECO script.

    eco_cones.py LIBERTY OLD.v NEW.v CONES.tcl REPORT

Registers, latches and macros are matched by instance name without the
suffix that synthesis appends after '$'. Each input of a register, a macro
or an output port is compared as a function of the matched register
outputs and input ports, by simulation of both netlists on the same random
values. An input whose function differs, and every input of a register that
only the new netlist has, takes its cone from the new netlist. Buffers are
passed through, so a cone holds logic cells only."""

import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            character = text[position]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            position += 1
        body = text[start:position]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        outputs = {}
        inputs = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            pin_end = pin_start
            while depth:
                if body[pin_end] == '{':
                    depth += 1
                elif body[pin_end] == '}':
                    depth -= 1
                pin_end += 1
            pin_body = body[pin_start:pin_end]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == 'output':
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == 'input':
                inputs.append(pin.group(1))
        cells[name] = {'sequential': sequential, 'outputs': outputs, 'inputs': inputs}
    return cells


def python_function(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b0\b', 'ZERO', expression)
    expression = re.sub(r'\b1\b', 'ONE', expression)
    return compile(expression, function, 'eval')


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def split_nets(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [item.strip() for item in expression[1:-1].split(',')]
    return [expression]


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def register_name(instance):
    return instance.split('$')[0]


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for match in re.finditer(r'^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w\\\[\]\.$]+)\s*;', text, re.M):
        direction, _, high, low, name = match.groups()
        name = clean(name)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f'{name}[{bit}]'] = direction
    instances = []
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
            nets = split_nets(pin.group(2))
            pins[pin.group(1)] = [clean(net) for net in nets]
        instances.append((cell, clean(name), pins))
    aliases = {}
    for match in re.finditer(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', text, re.M):
        aliases[clean(match.group(1))] = clean(match.group(2))
    return ports, instances, aliases


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances, self.aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.sinks = {}
        self.registers = {}
        for cell, name, pins in self.instances:
            library = cells.get(cell)
            boundary = library is None or library['sequential']
            if boundary:
                self.registers[register_name(name)] = (cell, name, pins)
            for pin, nets in pins.items():
                is_output = library is not None and pin in library['outputs']
                if library is None:
                    is_output = pin in macro_outputs(cell, pin)
                for bit, net in enumerate(reversed(nets)):
                    if is_output:
                        if boundary:
                            self.driver[net] = ('leaf', f'reg {register_name(name)} {pin} {bit}')
                        else:
                            self.driver[net] = ('cell', cell, name, pins, pin)
                    elif boundary:
                        self.sinks[f'reg {register_name(name)} {pin} {bit}'] = net
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('leaf', f'port {port}')
            else:
                self.sinks[f'port {port}'] = port
        self.values = {}

    def source(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def value(self, net, leaves):
        net = self.source(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == 'leaf':
                self.values[current] = leaves(driver[1])
                stack.pop()
                continue
            _, cell, name, pins, pin = driver
            inputs = [self.source(pins[input_pin][0]) for input_pin in self.cells[cell]['inputs'] if input_pin in pins]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {'ZERO': 0, 'ONE': MASK}
            for input_pin in self.cells[cell]['inputs']:
                if input_pin in pins:
                    scope[input_pin] = self.values[self.source(pins[input_pin][0])]
            function = FUNCTIONS[(cell, pin)]
            self.values[current] = eval(function, {}, scope) & MASK
            stack.pop()
        return self.values[net]


MACRO_OUTPUTS = {}


def macro_outputs(cell, pin):
    return MACRO_OUTPUTS.get(cell, ())


FUNCTIONS = {}


def leaf_values(key):
    generator = random.Random(key)
    return generator.getrandbits(WIDTH)


# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

def is_buffer(cell):
    return re.match(r'sg13g2_buf_\d+$', cell) is not None


def cone(design, net, cells, nets):
    """Logic cells behind a net, up to leaves, with buffers passed through.
    Returns the reference of the net's source."""
    net = design.source(net)
    if net in nets:
        return nets[net]
    if net in ("1'b0", "1'h0"):
        return 'const 0'
    if net in ("1'b1", "1'h1"):
        return 'const 1'
    driver = design.driver.get(net)
    if driver is None:
        raise SystemExit(f'eco_cones: net {net} has no driver')
    if driver[0] == 'leaf':
        nets[net] = f'leaf {driver[1]}'
        return nets[net]
    _, cell, name, pins, pin = driver
    if is_buffer(cell):
        reference = cone(design, pins['A'][0], cells, nets)
        nets[net] = reference
        return reference
    reference = f'net eco1_net_{len(nets)}'
    nets[net] = reference
    connections = {pin: reference}
    for input_pin in design.cells[cell]['inputs']:
        if input_pin in pins:
            connections[input_pin] = cone(design, pins[input_pin][0], cells, nets)
    cells.append((f'eco1_cell_{len(cells)}', cell, name, connections))
    return reference


def tcl_list(items):
    return '{' + ' '.join(items) + '}'


def main():
    liberty, old_path, new_path, output, report_path = sys.argv[1:6]
    library = read_liberty(liberty)
    for cell, data in library.items():
        for pin, function in data['outputs'].items():
            if function and not data['sequential']:
                FUNCTIONS[(cell, pin)] = python_function(function)
    MACRO_OUTPUTS['RM_IHPSG13_1P_512x64_c2_bm_bist'] = ('A_DOUT',)

    old = Design(old_path, library)
    new = Design(new_path, library)

    changed = []
    for sink, net in sorted(new.sinks.items()):
        parts = sink.split()
        if parts[0] == 'reg' and parts[1] not in old.registers:
            continue
        if sink not in old.sinks:
            changed.append(sink)
            continue
        if new.value(net, leaf_values) != old.value(old.sinks[sink], leaf_values):
            changed.append(sink)

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))

    cells = []
    nets = {}
    targets = []
    for sink in changed:
        parts = sink.split()
        if parts[0] != 'reg':
            raise SystemExit(f'eco_cones: output port {parts[1]} changed, which this script does not patch')
        reference = cone(new, new.sinks[sink], cells, nets)
        targets.append((parts[1], parts[2], reference))

    # Registers of the new netlist alone, with the cones of their data
    # inputs. Clock and reset pins name the registers that share them, so
    # that the layout can take a branch of the same tree.
    new_registers = []
    for register in added:
        cell, name, pins = new.registers[register]
        connections = {}
        siblings = {}
        for pin, pin_nets in pins.items():
            if pin in library[cell]['outputs']:
                continue
            net = new.source(pin_nets[0])
            if pin in ('CLK', 'RESET_B'):
                siblings[pin] = sorted(other for other, (_, _, other_pins) in new.registers.items()
                                       if other not in added and pin in other_pins
                                       and new.source(other_pins[pin][0]) == net)
                if not siblings[pin]:
                    raise SystemExit(f'eco_cones: no register shares {pin} with {register}')
            else:
                connections[pin] = cone(new, net, cells, nets)
        new_registers.append((register, cell, name, connections, siblings))

    with open(output, 'w') as out:
        out.write('# Generated by flow/eco_cones.py from the two synthesis netlists\n')
        out.write('set eco_cells {\n')
        for name, cell, source, connections in cells:
            pins = ' '.join(f'{pin} {{{reference}}}' for pin, reference in sorted(connections.items()))
            out.write(f'    {{{name} {cell} {{{source}}} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_registers {\n')
        for register, cell, name, connections, siblings in new_registers:
            pins = ' '.join(f'{pin} {{{reference}}}' for pin, reference in sorted(connections.items()))
            sibling_text = ' '.join(f'{pin} {tcl_list(names)}' for pin, names in sorted(siblings.items()))
            out.write(f'    {{{{{register}}} {cell} {{{name}}} {{{pins}}} {{{sibling_text}}}}}\n')
        out.write('}\n')
        out.write('set eco_targets {\n')
        for register, pin, reference in targets:
            out.write(f'    {{{{{register}}} {pin} {{{reference}}}}}\n')
        out.write('}\n')

    with open(report_path, 'w') as report:
        report.write(f'registers compared      {len(set(new.registers) & set(old.registers))}\n')
        report.write(f'register inputs changed {len(changed)}\n')
        for sink in changed:
            report.write(f'  changed {sink}\n')
        report.write(f'registers added         {len(added)}\n')
        for register in added:
            report.write(f'  added {register}\n')
        report.write(f'registers removed       {len(removed)}\n')
        for register in removed:
            report.write(f'  removed {register}\n')
        report.write(f'cone cells              {len(cells)}\n')
        for name, cell, source, connections in cells:
            report.write(f'  {name} {cell} from {source}\n')
    if removed:
        raise SystemExit('eco_cones: the patched netlist lacks registers of the routed one: ' + ' '.join(removed))


if __name__ == '__main__':
    main()
