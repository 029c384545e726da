#!/usr/bin/env python3
# Clock gates as enables
#
# usage: gates_to_enables.py IN.il OUT.il
# A flop behind a clock gate takes an edge of the main clock when the gate's
# enable was high in the low phase before it, which is an enable flop on the
# main clock. The proof model then needs one step a cycle.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split('\n')

# find each gate's output and its enable
gate_of_clock = {}
for line in lines:
    match = re.match(r'\s*connect (\S+)\.u_icg\.GCLK (\S+)$', line)
    if match:
        gate_of_clock[match.group(2)] = match.group(1)
enable_of_gate = {}
for line in lines:
    match = re.match(r'\s*wire (\$flatten(\S+)\.u_icg\.\$or\$\S+_Y)$', line)
    if match:
        enable_of_gate[match.group(2)] = match.group(1)
if not gate_of_clock:
    sys.exit('gates_to_enables: FAIL, no clock gate found')

# find the one clock of every other flop
clocks = set()
for line in lines:
    match = re.match(r'\s*connect \\CLK (\S+)$', line)
    if match and match.group(1) not in gate_of_clock:
        clocks.add(match.group(1))
if len(clocks) != 1:
    sys.exit(f'gates_to_enables: FAIL, flops on {len(clocks)} clocks besides the gates: {sorted(clocks)}')
main_clock = clocks.pop()

# rewrite the flops on gate outputs
result = []
converted = {}
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r'(\s*)cell (\$\w+) (\S+)$', line)
    if not match:
        result.append(line)
        index += 1
        continue
    end = index
    while lines[end].strip() != 'end':
        end += 1
    body = lines[index:end + 1]
    clock = [entry.split()[2] for entry in body if re.match(r'\s*connect \\CLK ', entry)]
    if clock and clock[0] in gate_of_clock:
        gate = gate_of_clock[clock[0]]
        if match.group(2) != '$dff':
            sys.exit(f'gates_to_enables: FAIL, {match.group(2)} {match.group(3)} behind {gate} is not a plain flop')
        if gate not in enable_of_gate:
            sys.exit(f'gates_to_enables: FAIL, no enable found for {gate}')
        indent = match.group(1)
        body[0] = f'{indent}cell $dffe {match.group(3)}'
        body = [entry.replace(clock[0], main_clock) if re.match(r'\s*connect \\CLK ', entry) else entry for entry in body]
        body.insert(1, f'{indent}  parameter \\EN_POLARITY 1')
        body.insert(-1, f'{indent}  connect \\EN {enable_of_gate[gate]}')
        converted[gate] = converted.get(gate, 0) + 1
    result += body
    index = end + 1

open(target, 'w').write('\n'.join(result))
print(f'gates_to_enables: {sum(converted.values())} flops behind {len(converted)} of {len(gate_of_clock)} clock gates')
