#!/usr/bin/env python3
# Induction split by rule group
#
# usage: split_induction.py IN.il OUT.il PATTERN
# The assertions whose names match PATTERN stay assertions. Every other rule
# becomes an assumption about the cycle before, through a flop of its own, so
# a task proves its group in a cycle from all rules in earlier cycles. When
# every group passes, no rule can fail first, so all rules hold. The names of
# all rules and of the kept ones go to rules.txt and targets.txt beside OUT.
import os
import re
import sys

source, target, pattern = sys.argv[1], sys.argv[2], re.compile(sys.argv[3])
lines = open(source).read().split('\n')
folder = os.path.dirname(os.path.abspath(target))

result = []
wires = []
cells = []
rules = []
targets = []
clocked = 0
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r'(\s*)cell \$check (\S+)$', line)
    if not match:
        result.append(line)
        index += 1
        continue
    end = index
    while lines[end].strip() != 'end':
        end += 1
    body = lines[index:end + 1]
    index = end + 1
    name = match.group(2)
    flavor = [entry for entry in body if '\\FLAVOR' in entry][0]
    if '"assert"' not in flavor:
        result += body
        continue
    rules.append(name)
    if pattern.search(name):
        targets.append(name)
        result += body
        continue

    # drop a clocked rule of the RTL, which its own task proves
    triggers = [entry for entry in body if '\\TRG_WIDTH' in entry][0]
    if not triggers.strip().endswith(' 0'):
        clocked += 1
        continue

    # assume the rule as it held a cycle before
    number = len(wires) // 3
    enable = [entry for entry in body if re.match(r'\s*connect \\EN ', entry)][0].split(None, 2)[2]
    holds = [entry for entry in body if re.match(r'\s*connect \\A ', entry)][0].split(None, 2)[2]
    wires += [f'  wire \\rule_off_{number}', f'  wire \\rule_met_{number}', f'  wire \\rule_met_q_{number}']
    cells += [f'  cell $not \\rule_not_{number}', '    parameter \\A_SIGNED 0', '    parameter \\A_WIDTH 1',
              '    parameter \\Y_WIDTH 1', f'    connect \\A {enable}', f'    connect \\Y \\rule_off_{number}', '  end',
              f'  cell $or \\rule_or_{number}', '    parameter \\A_SIGNED 0', '    parameter \\B_SIGNED 0',
              '    parameter \\A_WIDTH 1', '    parameter \\B_WIDTH 1', '    parameter \\Y_WIDTH 1',
              f'    connect \\A \\rule_off_{number}', f'    connect \\B {holds}', f'    connect \\Y \\rule_met_{number}', '  end',
              f'  cell $ff \\rule_ff_{number}', '    parameter \\WIDTH 1',
              f'    connect \\D \\rule_met_{number}', f'    connect \\Q \\rule_met_q_{number}', '  end']
    for entry in body:
        if '\\FLAVOR' in entry:
            entry = entry.replace('"assert"', '"assume"')
        elif re.match(r'\s*connect \\EN ', entry):
            entry = re.sub(r'connect \\EN .*', "connect \\\\EN 1'1", entry)
        elif re.match(r'\s*connect \\A ', entry):
            entry = re.sub(r'connect \\A .*', f'connect \\\\A \\\\rule_met_q_{number}', entry)
        result.append(entry)

if not targets:
    sys.exit(f'split_induction: FAIL, no assertion matches {pattern.pattern}')

# declare the flops in the top module
text = '\n'.join(result)
top = re.search(r'\nmodule \\fcxw_read_top\n', text)
if not top:
    sys.exit('split_induction: FAIL, no module fcxw_read_top')
text = text[:top.end()] + '\n'.join(wires) + '\n' + text[top.end():]
finish = text.index('\nend\n', top.end())
text = text[:finish] + '\n' + '\n'.join(cells) + text[finish:]
open(target, 'w').write(text)
open(os.path.join(folder, 'rules.txt'), 'w').write(''.join(f'{name}\n' for name in rules))
open(os.path.join(folder, 'targets.txt'), 'w').write(''.join(f'{name}\n' for name in targets))
print(f'split_induction: {len(targets)} rules kept, {len(wires) // 3} assumed a cycle before, {clocked} clocked ones left to their own task')
