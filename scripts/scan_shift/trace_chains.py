#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

PORT_VALUES = {
    "scan_clk": "scan_clk",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
    "scan_mode": "1'b1",
    "scan_en": "1'b1",
    "fc_rst_n": "1'b1",
    "fc2_rst_n": "1'b1",
    "ring_rst_n": "1'b1",
}


def fail(text):
    print(f"scan trace: FAIL {text}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {top} in {path} has no end")
    body = text[text.find(";", start.end()) + 1:end]

    ports = []
    instances = []
    aliases = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement)
            if not match:
                fail(f"unparsed declaration: {statement}")
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
            for name in match.group(5).split(","):
                ports.append((match.group(1), clean(name), width))
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
            if not match:
                fail(f"unparsed assignment: {statement}")
            aliases.append((clean(match.group(1)), clean(match.group(2))))
        else:
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement)
            if not match:
                fail(f"unparsed statement: {statement[:120]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
                if net:
                    pins[pin] = clean(net)
            instances.append((match.group(1), clean(match.group(2)), pins))
    return ports, instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fcx")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"scan trace: reading {arguments.netlist}")
    ports, instances, aliases = read_netlist(arguments.netlist, arguments.top)
    print(f"scan trace: {len(instances)} instances, {len(ports)} ports")

    # Join nets that an assignment makes equal.
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    loads = defaultdict(list)
    master_of = {}
    pins_of = {}
    for master, name, pins in instances:
        master_of[name] = master
        pins_of[name] = pins
        for pin, net in pins.items():
            loads[root(net)].append((name, pin))

    port_names = {name for _, name, _ in ports}
    for needed in ("scan_in", "scan_out", "scan_clk", "scan_en", "scan_mode"):
        if needed not in port_names:
            fail(f"the netlist has no port {needed}")

    # Spare flops wait for a metal fix with their clock tied low, on no chain.
    tie_nets = {root(pins["L"]) for name, pins in pins_of.items() if master_of[name].startswith("TIELO") and "L" in pins}
    spare_flops = {name for name, master in master_of.items()
                   if master.startswith("SDF") and name.startswith("spare_") and root(pins_of[name].get("CLK", "")) in tie_nets}
    print(f"scan trace: {len(spare_flops)} spare flops with their clock tied low are left out")

    # A metal fix may clock a spare flop and leave it out of scan, with SE and SI still on their tie nets.
    unscanned = {name for name, master in master_of.items()
                 if master.startswith("SDF") and name.startswith("spare_") and name not in spare_flops
                 and root(pins_of[name].get("SE", "")) in tie_nets and root(pins_of[name].get("SI", "")) in tie_nets}
    print(f"scan trace: {len(unscanned)} spare flops in use are left out of scan, with SE and SI tied low: "
          + (" ".join(sorted(unscanned)) if unscanned else "none"))
    scan_flops = {name for name, master in master_of.items() if master.startswith("SDF")} - spare_flops - unscanned
    if not scan_flops:
        fail("the netlist has no scan flops")
    out_port_of = {root(f"scan_out[{index}]"): index for index in range(arguments.chains)}

    # Find where the chain goes on from a net: through buffers and inverters to a scan input, a
    # latch input or a scan_out port. Exactly one such place must be found.
    def next_stop(net):
        stops = []
        seen = set()
        work = [(root(net), 0)]
        while work:
            current, parity = work.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_port_of:
                stops.append(("port", out_port_of[current], parity))
            for inst, pin in loads[current]:
                master = master_of[inst]
                if master.startswith(("BUF", "HB", "CKBUF")) and pin == "A" and "Y" in pins_of[inst]:
                    work.append((root(pins_of[inst]["Y"]), parity))
                elif master.startswith(("INV", "CKINV")) and pin == "A" and "Y" in pins_of[inst]:
                    work.append((root(pins_of[inst]["Y"]), parity ^ 1))
                elif master.startswith("SDF") and pin == "SI":
                    stops.append(("flop", inst, parity))
                elif master.startswith(("DLL", "DHL")) and pin == "D":
                    stops.append(("latch", inst, parity))
        return stops

    lengths = []
    inversions = []
    on_chain = set()
    report = open(f"{arguments.out}/chains.txt", "w")
    for index in range(arguments.chains):
        net = f"scan_in[{index}]"
        parity = 0
        flops = 0
        latches = 0
        while True:
            stops = next_stop(net)
            if len(stops) == 0:
                fail(f"chain {index} stops at net {net} after {flops} flops")
            if len(stops) > 1:
                fail(f"chain {index} branches at net {net} to " + ", ".join(str(stop[1]) for stop in stops))
            kind, where, step_parity = stops[0]
            parity ^= step_parity
            if kind == "port":
                if where != index:
                    fail(f"chain {index} reaches scan_out[{where}]")
                break
            if where in on_chain:
                fail(f"chain {index} reaches {where} a second time")
            on_chain.add(where)
            pins = pins_of[where]
            if kind == "flop":
                if "QN" not in pins:
                    fail(f"scan flop {where} drives nothing from QN")
                for pin in ("CLK", "SE"):
                    if pin not in pins:
                        fail(f"scan flop {where} has no {pin} connection")
                flops += 1
                parity ^= 1
                net = pins["QN"]
                print(f"{index} flop {where} {master_of[where]}", file=report)
            else:
                if "Q" not in pins:
                    fail(f"latch {where} drives nothing from Q")
                latches += 1
                net = pins["Q"]
                print(f"{index} latch {where} {master_of[where]}", file=report)
        lengths.append(flops)
        inversions.append(parity)
        print(f"scan trace: chain {index}: {flops} flops, {latches} lockup latches, "
              f"{'inverting' if parity else 'not inverting'}")
    report.close()

    missing = sorted(scan_flops - on_chain)
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    print(f"scan trace: every one of {len(scan_flops)} scan flops is on a chain")

    # chain figures for the testbench
    with open(f"{arguments.out}/chains.svh", "w") as header:
        print("// Generated by scripts/scan_shift/trace_chains.py from " + arguments.netlist, file=header)
        print(f"localparam int CHAINS = {arguments.chains};", file=header)
        print("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};",
              file=header)
        print("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(value) for value in inversions) + "};",
              file=header)
        print(f"localparam int LONGEST = {max(lengths)};", file=header)

    # Connect every port of the netlist: scan ports to the testbench, controls to shift mode, every
    # other input low and every other output open.
    with open(f"{arguments.out}/dut.svh", "w") as header:
        print("// Generated by scripts/scan_shift/trace_chains.py from " + arguments.netlist, file=header)
        connections = []
        for direction, name, width in ports:
            if name in PORT_VALUES:
                connections.append(f"    .{name} ({PORT_VALUES[name]})")
            elif direction == "input":
                connections.append(f"    .{name} ({width}'d0)")
            else:
                connections.append(f"    .{name} ()")
        print(f"  {arguments.top} dut (", file=header)
        print(",\n".join(connections), file=header)
        print("  );", file=header)


if __name__ == "__main__":
    main()
