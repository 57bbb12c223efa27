#!/usr/bin/env python3
# ============================================================================
# clock_gates.py  Inferred clock gates and the registers behind them
# ============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import Counter, defaultdict


# ----------------------------------------------------------------------------
# Settings and library
# ----------------------------------------------------------------------------
def read_settings(path, names):
    script = 'source {%s}\n' % path
    for name in names:
        script += 'if {[info exists %s]} { puts "%s\\t[join $%s]" } else { puts "%s\\t" }\n' % (name, name, name, name)
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit('GATES-FAULT cannot read %s: %s' % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition('\t')
        settings[name] = value.split()
    return settings


def blocks(text, keyword):
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth, position = 1, match.end()
        while depth:
            character = text[position]
            depth += (character == '{') - (character == '}')
            position += 1
        yield match.group(1), text[match.end():position - 1]


def attribute(text, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, text)
    return match.group(1).strip() if match else None


def read_library(path):
    cells = {}
    text = open(path).read()
    for name, body in blocks(text, 'cell'):
        pins = {pin: pin_body for pin, pin_body in blocks(body, 'pin')}
        kind = {'flop_clock': None, 'gate': None, 'buffer': None,
                'inputs': {pin for pin, pin_body in pins.items() if attribute(pin_body, 'direction') == 'input'},
                'constants': {pin: attribute(pin_body, 'function') for pin, pin_body in pins.items()
                              if attribute(pin_body, 'function') in ('0', '1')}}
        for _, ff in blocks(body, 'ff'):
            kind['flop_clock'] = re.sub(r'[^\w]', '', attribute(ff, 'clocked_on') or '')
        if attribute(body, 'clock_gating_integrated_cell'):
            roles = {}
            for pin, pin_body in pins.items():
                for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_out_pin', 'clock_gate_test_pin'):
                    if attribute(pin_body, role) == 'true':
                        roles[role] = pin
            kind['gate'] = roles
        inputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, 'direction') == 'input']
        outputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, 'direction') == 'output']
        if len(inputs) == 1 and len(outputs) == 1 and attribute(pins[outputs[0]], 'function') == inputs[0]:
            kind['buffer'] = (inputs[0], outputs[0])
        cells[name] = kind
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'tri', 'parameter', 'localparam'}


def bare(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def statement_end(start):
        index = start
        while tokens[index] != ';':
            index += 1
        return index

    while position < len(tokens):
        if tokens[position] != 'module':
            position += 1
            continue
        name = bare(tokens[position + 1])
        position = statement_end(position) + 1
        instances, aliases = [], []
        while tokens[position] != 'endmodule':
            word = tokens[position]
            end = statement_end(position)
            if word == 'assign':
                body = tokens[position + 1:end]
                if '=' in body:
                    split = body.index('=')
                    aliases.append((''.join(bare(t) for t in body[:split]), ''.join(bare(t) for t in body[split + 1:])))
            elif word not in DECLARATIONS:
                instances.append(parse_instance(tokens[position:end], path))
            position = end + 1
        modules[name] = (instances, aliases)
        position += 1
    if top not in modules:
        raise SystemExit('GATES-FAULT module %s not found in %s' % (top, path))
    return modules[top]


def parse_instance(statement, path):
    cell, name = statement[0], bare(statement[1])
    if statement[1] == '#' or statement[2] != '(':
        raise SystemExit('GATES-FAULT %s: cannot read the instance %s' % (path, ' '.join(statement[:4])))
    pins = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] == ',':
            index += 1
            continue
        if statement[index] != '.':
            raise SystemExit('GATES-FAULT %s: instance %s has a connection by order' % (path, name))
        pin = statement[index + 1]
        depth, start = 1, index + 3
        index = start
        while depth:
            depth += (statement[index] == '(') - (statement[index] == ')')
            index += 1
        pins[pin] = ''.join(bare(t) for t in statement[start:index - 1])
    return cell, name, pins


# ----------------------------------------------------------------------------
# Registers by their source names
# ----------------------------------------------------------------------------
def source_name(instance):
    return re.sub(r'\$.*$', '', instance)


def bank_name(instance):
    return re.sub(r'\[[^\]]*\]$', '', source_name(instance))


def unit_of(instance):
    name = source_name(instance)
    return name.split('.')[0] if '.' in name else '(level)'


def matches(name, patterns):
    for pattern in patterns:
        if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(bank_name(name), pattern):
            return pattern
    return None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--none-expected', action='store_true',
                        help='a level whose registers synthesis leaves ungated')
    args = parser.parse_args()

    settings = read_settings(args.settings, ['synth_clock_gate_cell', 'synth_clock_gate_min_bits',
                                             'synth_clock_gate_except', 'keep_cells'])
    if not settings['synth_clock_gate_cell'] or not settings['synth_clock_gate_min_bits']:
        raise SystemExit('GATES-FAULT %s sets no clock gate cell or least bank' % args.settings)
    min_bits = int(settings['synth_clock_gate_min_bits'][0])
    excepted = settings['synth_clock_gate_except']
    kept = settings['keep_cells']
    library = read_library(args.liberty)
    instances, aliases = read_netlist(args.netlist, args.top)

    # Nets joined by assignments read as one
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    loads = defaultdict(list)
    constants = {"1'b0": '0', "1'b1": '1'}
    for cell, name, pins in instances:
        kind = library.get(cell)
        for pin, net in pins.items():
            if not net or net.startswith('{'):
                continue
            if kind and pin in kind['constants']:
                constants[root(net)] = '%s (%s)' % (kind['constants'][pin], name)
            if kind and kind['flop_clock'] == pin:
                loads[root(net)].append(('clock', name, pin))
            elif not kind or pin in kind['inputs']:
                loads[root(net)].append(('other', name, pin))
    cells_by_name = {name: (cell, pins) for cell, name, pins in instances}

    def tied(net):
        if not net:
            return 'open'
        return constants.get(root(net), net)

    flops = [name for cell, name, pins in instances if library.get(cell, {}).get('flop_clock')]
    gates, own_gates, faults = [], [], []
    gate_cells = set(settings['synth_clock_gate_cell'])
    for cell, name, pins in instances:
        roles = library.get(cell, {}).get('gate')
        if not roles:
            continue
        if cell not in gate_cells or any(fnmatch.fnmatchcase(name, pattern) for pattern in kept):
            own_gates.append((name, cell))
            continue
        out = pins.get(roles['clock_gate_out_pin'], '')
        registers, others, buffers = [], [], []
        for load in loads[root(out)]:
            if load[0] == 'clock':
                registers.append(load[1])
                continue
            driven_cell, driven_pins = cells_by_name[load[1]]
            buffer = library[driven_cell]['buffer'] if driven_cell in library else None
            if buffer and load[2] == buffer[0]:
                buffers.append(load[1])
                for behind in loads[root(driven_pins.get(buffer[1], ''))]:
                    if behind[0] == 'clock':
                        registers.append(behind[1])
                    else:
                        others.append('%s/%s behind %s' % (behind[1], behind[2], load[1]))
            else:
                others.append('%s/%s' % (load[1], load[2]))
        gates.append({'name': name, 'enable': pins.get(roles['clock_gate_enable_pin'], '-'),
                      'clock': pins.get(roles['clock_gate_clock_pin'], '-'),
                      'test': tied(pins.get(roles.get('clock_gate_test_pin', ''))),
                      'registers': registers, 'buffers': buffers, 'others': others})

    # Rules
    for gate in gates:
        for register in gate['registers']:
            pattern = matches(register, excepted)
            if pattern:
                faults.append('GATES-FAULT AXI port register %s (%s) is behind the gate %s'
                              % (source_name(register), pattern, gate['name']))
        if len(gate['registers']) < min_bits:
            faults.append('GATES-FAULT the gate %s has %d registers behind it, fewer than the least bank of %d'
                          % (gate['name'], len(gate['registers']), min_bits))
        if len(gate['buffers']) > 1:
            faults.append('GATES-FAULT the gate %s drives %d buffers: %s'
                          % (gate['name'], len(gate['buffers']), ' '.join(gate['buffers'])))
        for other in gate['others']:
            faults.append('GATES-FAULT the gate %s drives %s, which is no register clock pin' % (gate['name'], other))
    if not gates and not args.none_expected:
        faults.append('GATES-FAULT no inferred clock gate (%s) in %s' % (' '.join(gate_cells), args.netlist))

    # Figures
    lines = ['Clock gates of %s in %s' % (args.top, args.netlist),
             'gate cell %s, least bank %d, %d names excepted' % (' '.join(gate_cells), min_bits, len(excepted)), '']
    lines.append('%-18s %-24s %-10s %-22s %5s  %s' % ('gate', 'enable', 'clock', 'test enable', 'bits', 'banks'))
    gated_by_unit = Counter()
    gates_by_unit = Counter()
    for gate in gates:
        banks = Counter(bank_name(register) for register in gate['registers'])
        units = sorted({unit_of(register) for register in gate['registers']}) or ['-']
        unit = units[0] if len(units) == 1 else 'mixed'
        gates_by_unit[unit] += 1
        for register in gate['registers']:
            gated_by_unit[unit_of(register)] += 1
        bank_text = ' '.join('%s(%d)' % (bank, count) for bank, count in sorted(banks.items()))
        lines.append('%-18s %-24s %-10s %-22s %5d  %s' % (gate['name'], gate['enable'], gate['clock'], gate['test'],
                                                          len(gate['registers']), bank_text))
    lines.append('')
    flops_by_unit = Counter(unit_of(flop) for flop in flops)
    lines.append('%-24s %6s %8s %10s %7s' % ('unit', 'gates', 'gated', 'registers', 'share'))
    for unit in sorted(flops_by_unit, key=lambda u: (-gated_by_unit[u], u)):
        share = 100.0 * gated_by_unit[unit] / flops_by_unit[unit]
        lines.append('%-24s %6d %8d %10d %6.1f%%' % (unit, gates_by_unit[unit], gated_by_unit[unit],
                                                    flops_by_unit[unit], share))
    if gates_by_unit['mixed']:
        lines.append('%-24s %6d' % ('(gates over units)', gates_by_unit['mixed']))
    total_gated = sum(len(gate['registers']) for gate in gates)
    lines.append('%-24s %6d %8d %10d %6.1f%%' % ('total', len(gates), total_gated, len(flops),
                                                100.0 * total_gated / max(len(flops), 1)))
    if own_gates:
        lines.append('')
        lines.append('gates of the source, not judged: %s' % ' '.join('%s (%s)' % gate for gate in own_gates))
    lines.append('')
    lines.extend(faults)
    lines.append('GATES-FAULT %d faults' % len(faults) if faults else
                 'clock gates pass: %d gates, %d of %d registers gated' % (len(gates), total_gated, len(flops)))
    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
