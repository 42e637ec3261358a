#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'fakeregfile')
BUFFERS = ('BUFx', 'HB1x', 'HB2x', 'HB3x', 'HB4x')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {'pins': {}, 'area': 0.0})
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell is not None:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell is not None and pin:
                    cell['pins'][pin] = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if match and cell is not None and pin is None:
                    cell['area'] = float(match.group(1))
    return cells


def direction(library, master, pin):
    pins = library[master]['pins']
    return pins.get(pin, pins.get(pin.split('[')[0]))


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def read_netlist(path):
    text = re.sub(r'\(\*.*?\*\)', '', open(path).read(), flags=re.S)
    body = text[text.index('module'):]
    ports = {}
    for kind, bits, names in re.findall(r'\b(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = unescape(name)
            if bits:
                high, low = [int(x) for x in bits[1:-1].split(':')]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = kind
            else:
                ports[name] = kind
    cells = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*?)\);', body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections, re.S):
            if net.startswith('{'):
                bits = [unescape(bit) for bit in net.strip('{} ').split(',')]
                for index, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            else:
                pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit('eco1_plan: the netlist has assign statements, which the plan does not read')
    return ports, cells


def register_base(name):
    return re.sub(r'\$_\w+_$', '', name)


class Netlist:
    def __init__(self, path, library):
        self.ports, self.cells = read_netlist(path)
        self.library = library
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in library:
                sys.exit(f'eco1_plan: no Liberty cell for {master} ({name})')
            for pin, net in pins.items():
                if direction(library, master, pin) == 'output' and net:
                    self.driver[net] = (name, pin)
        self.sequential = {name for name, (master, _) in self.cells.items() if master.startswith(SEQUENTIAL)}
        self.buffers_seen = set()

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if direction(self.library, master, pin) == 'input'}

    def source(self, net):
        # buffers are seen through up to a start register, and copied inside new logic
        if re.fullmatch(r"1'[hb][01]", net):
            return ('const', net[-1])
        if net in self.ports:
            return ('port', net)
        if net not in self.driver:
            sys.exit(f'eco1_plan: net {net} has no driver')
        name, pin = self.driver[net]
        if name in self.sequential:
            return ('reg', name, pin)
        if self.cells[name][0].startswith(BUFFERS):
            inner = self.source(next(iter(self.inputs(name).values())))
            if inner[0] != 'gate':
                self.buffers_seen.add(name)
                return inner
        return ('gate', name, pin)

    def cone(self, name, gates, starts):
        for pin, net in self.inputs(name).items():
            if pin == 'CLK':
                continue
            self.walk(net, gates, starts)

    def walk(self, net, gates, starts):
        source = self.source(net)
        if source[0] != 'gate':
            starts.add(source)
            return
        if source[1] in gates:
            return
        gates.add(source[1])
        for pin, inner in self.inputs(source[1]).items():
            self.walk(inner, gates, starts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--changed', default='')
    args = parser.parse_args()

    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    library = read_liberty(sorted(glob.glob(platform + '/*_SS_*.lib*')) + [platform + '/fakeregfile_128x64.lib'])
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)

    # new, changed and removed registers
    old_bases = {register_base(name) for name in old.sequential}
    new_bases = {register_base(name) for name in new.sequential}
    new_registers = sorted(name for name in new.sequential
                           if register_base(name) not in old_bases and not re.fullmatch(r'_\d+_', name))
    numbered = sorted(name for name in new.sequential if re.fullmatch(r'_\d+_', name))
    added = set(new_registers)
    removed = sorted(base for base in old_bases - new_bases if not re.fullmatch(r'_\d+_', base))
    patterns = args.changed.split()
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(register_base(name), pattern) for name in new.sequential - added):
            sys.exit(f'eco1_plan: no register of both netlists matches {pattern}')
    changed = []
    for name in sorted(new.sequential - added):
        gates, starts = set(), set()
        new.cone(name, gates, starts)
        if any(start[0] == 'reg' and start[1] in added for start in starts) or \
                any(fnmatch.fnmatchcase(register_base(name), pattern) for pattern in patterns):
            changed.append(name)

    # synchronizer stages stay plain flops out of the scan chains, as in the flow
    def first_stage(name):
        return re.search(r'(^|[./])stage1_q', name) is not None

    synchronizers = {name for name in new_registers if re.search(r'(^|[./])stage[12]_q', name)}
    for name in new_registers:
        net = new.cells[name][1].get('D')
        for _ in range(2):
            driver = new.driver.get(net)
            if driver is None:
                break
            if driver[0] in added and first_stage(driver[0]):
                synchronizers.add(name)
                break
            if not new.cells[driver[0]][0].startswith(('INV', 'BUF')):
                break
            net = next(iter(new.inputs(driver[0]).values()))

    gates, starts = set(), set()
    for name in new_registers + changed:
        new.cone(name, gates, starts)
    for start in starts:
        if start[0] == 'reg' and start[1] in numbered:
            sys.exit(f'eco1_plan: the cones start at {start[1]}, whose name does not carry over')
        if start[0] == 'reg' and start[1] not in added and register_base(start[1]) not in old_bases:
            sys.exit(f'eco1_plan: register {start[1]} is not in the old netlist')

    # nets by their source
    def reference(net):
        source = new.source(net)
        if source[0] == 'const':
            return 'c:' + source[1]
        if source[0] == 'port':
            return 'p:' + source[1]
        if source[0] == 'reg' and source[1] not in added:
            if new.cells[source[1]][0].startswith('fakeregfile'):
                return f'm:{source[1]}/{source[2]}'
            return f'q:{register_base(source[1])}/{source[2]}'
        return f'n:{source[1]}/{source[2]}'

    gate_names = {name: f'eco1_g{index}' for index, name in enumerate(sorted(gates))}
    lines = []
    for name in new_registers:
        kind = 'synchronizer' if name in synchronizers else 'scan'
        lines.append(f'eco_register {{{name}}} {new.cells[name][0]} {kind}')
    for name in sorted(gates):
        lines.append(f'eco_gate {gate_names[name]} {new.cells[name][0]}')
    for name in new_registers + sorted(gates):
        instance = gate_names.get(name, name)
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            kind = direction(library, master, pin)
            if pin == 'CLK' and name in added:
                continue
            if kind == 'input':
                lines.append(f'eco_pin {{{instance}}} {pin} {{{reference(net)}}}')
            elif kind == 'output':
                lines.append(f'eco_output {{{instance}}} {pin} {{n:{name}/{pin}}}')
    for name in changed:
        lines.append(f'eco_d {{{register_base(name)}}} {{{reference(new.inputs(name)["D"])}}}')
    for base in removed:
        lines.append(f'eco_remove {{{base}}}')
    with open(args.plan, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # estimates
    new.buffers_seen.clear()
    for name in new_registers + changed:
        new.cone(name, set(), set())
    buffers = len(new.buffers_seen)
    gate_area = sum(library[new.cells[name][0]]['area'] for name in gates)
    flop_area = sum(library[new.cells[name][0]]['area'] if name in synchronizers else library['SDFHx1_ASAP7_75t_L']['area']
                    for name in new_registers)
    starting = {start for start in starts if start[0] in ('reg', 'port') and start[1] not in added}
    with open(args.report, 'w') as handle:
        handle.write(f'new registers {len(new_registers)}, synchronizer stages among them {len(synchronizers)}\n')
        handle.write(f'changed registers {len(changed)}\n')
        for name in changed:
            handle.write(f'  changed {name}\n')
        handle.write(f'removed registers {len(removed)}\n')
        for base in removed:
            handle.write(f'  removed {base}\n')
        handle.write(f'cone gates {len(gates)}, synthesis buffers among them {sum(1 for name in gates if new.cells[name][0].startswith(BUFFERS))}, seen through at start registers {buffers}\n')
        handle.write(f'cone start points {len(starting)}\n')
        handle.write(f'cone gate area {gate_area:.3f} um2\n')
        handle.write(f'new flop area {flop_area:.3f} um2\n')
        handle.write(f'numbered registers left out {len(numbered)}\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
