#!/usr/bin/env python3
"""Fold the copies of clock gates in a layout netlist back into their gates.

The tree stage copies each clock gate whose sinks lie far apart and names
each copy after its gate with the suffix _copyN (flow/cts.tcl). This script
writes the netlist with every copy removed and the clock net that the copy
drove joined to the net of its gate, so that each gate drives all of its
flops again, as in the synthesized netlist.

The fold is a step of the equivalence check, not an assumption: the check
proves the layout netlist equal to the folded one, register by register,
and the folded one equal to the RTL. A copy whose gate is missing or of
another cell stops the fold.

    python3 tests/fold_gate_copies.py NETLIST FOLDED_NETLIST
    python3 tests/fold_gate_copies.py --fault NETLIST FAULTY_NETLIST

With --fault it writes the netlist with the enable of its first copy moved to
the enable net of a gate with another enable, a fault that the equivalence
check must find.
"""
import re
import sys

# A clock gate instance: cell, instance name (plain or escaped) and pins
INSTANCE = re.compile(r'^[ \t]*(ICG\w+)[ \t]+(\\\S+ |\S+)\s*\((.*?)\);[ \t]*\n?', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^\s()]+)\s*\)')
COPY = re.compile(r'_copy\d+$')


def net_pattern(net):
    """A pattern that finds the net as a whole name."""
    if net.startswith('\\'):
        return re.escape(net)
    return r'(?<![\w$\\])' + re.escape(net) + r'(?![\w$])'


def join_nets(text, joins):
    """Drop the declarations of the joined nets and rename their uses, in one scan."""
    word = re.compile(r'[\w$]')
    pieces = []
    last = 0
    declared = {}
    for match in re.finditer(r'_copy\d+', text):
        start, end = match.start(), match.end()
        if end < len(text) and word.match(text[end]):
            continue
        while start > 0 and word.match(text[start - 1]):
            start -= 1
        escaped = start > 0 and text[start - 1] == '\\'
        name = ('\\' + text[start:end] + ' ') if escaped else text[start:end]
        if escaped:
            start -= 1
            end += 1
        if name not in joins or start < last:
            continue
        line_start = text.rfind('\n', 0, start) + 1
        line_end = text.find('\n', end)
        line = text[line_start:line_end]
        if re.fullmatch(r'[ \t]*wire[ \t]+' + re.escape(name.strip()) + r'[ \t]*;[ \t]*', line):
            declared[name] = declared.get(name, 0) + 1
            pieces.append(text[last:line_start])
            last = line_end + 1
            continue
        pieces.append(text[last:start])
        pieces.append(joins[name])
        last = end
    pieces.append(text[last:])
    for old in joins:
        if declared.get(old, 0) != 1:
            sys.exit(f"fold_gate_copies: the net {old} is declared {declared.get(old, 0)} times")
    return ''.join(pieces)


def write_fault(text, gates, target):
    """Move the enable of the first copy to another gate's enable net."""
    copies = sorted(name for name in gates if COPY.search(name))
    if not copies:
        sys.exit("fold_gate_copies: no copy of a clock gate to fault")
    (start, end), _, pins = gates[copies[0]]
    other = next((gate_pins['ENA'] for name, (_, _, gate_pins) in sorted(gates.items())
                  if gate_pins.get('ENA') not in (None, pins.get('ENA'))), None)
    if other is None or 'ENA' not in pins:
        sys.exit("fold_gate_copies: no other enable net to move the copy to")
    block = text[start:end]
    faulty = re.sub(r'\.ENA\(\s*' + re.escape(pins['ENA']) + r'\s*\)', lambda match: f'.ENA({other})', block, count=1)
    with open(target, 'w') as handle:
        handle.write(text[:start] + faulty + text[end:])
    print(f"fold_gate_copies: the enable of {copies[0]} moved from {pins['ENA']} to {other}, wrote {target}")


def main():
    fault = len(sys.argv) == 4 and sys.argv[1] == '--fault'
    if len(sys.argv) != 3 and not fault:
        sys.exit("usage: python3 tests/fold_gate_copies.py [--fault] NETLIST OUTPUT_NETLIST")
    source, target = sys.argv[-2], sys.argv[-1]
    with open(source) as handle:
        text = handle.read()

    gates = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        gates[name] = (match.span(), match.group(1), pins)

    if fault:
        write_fault(text, gates, target)
        return

    joins = {}
    spans = []
    for name, (span, cell, pins) in gates.items():
        if not COPY.search(name):
            continue
        gate = COPY.sub('', name)
        if gate not in gates:
            sys.exit(f"fold_gate_copies: the copy {name} has no gate {gate}")
        if gates[gate][1] != cell:
            sys.exit(f"fold_gate_copies: the copy {name} is {cell} and its gate {gates[gate][1]}")
        if 'GCLK' not in pins or 'GCLK' not in gates[gate][2]:
            sys.exit(f"fold_gate_copies: {name} or its gate has no GCLK connection")
        joins[pins['GCLK']] = gates[gate][2]['GCLK']
        spans.append(span)

    # Take the copies out, then join their clock nets to their gates' nets
    pieces = []
    last = 0
    for start, end in sorted(spans):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = ''.join(pieces)
    if joins:
        text = join_nets(text, joins)

    with open(target, 'w') as handle:
        handle.write(text)
    gates_split = len({COPY.sub('', name) for name in gates if COPY.search(name)})
    print(f"fold_gate_copies: {len(spans)} copies of {gates_split} clock gates folded, wrote {target}")


if __name__ == '__main__':
    main()
