#!/usr/bin/env python3
# Area and power breakdown

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

GROUPS = ["clock", "sequential", "combinational", "macro"]
COLUMNS = ["row", "cells", "area_um2", "power_mw", "clock_mw", "sequential_mw", "combinational_mw", "macro_mw",
           "leakage_mw"]
GATING_COLUMNS = ["bank", "unit", "clock", "width", "rtl", "flop_power_mw", "clock_pin_mw", "load_duty",
                  "feedback_logic_mw", "gate_mw", "gate_area_um2", "saving_mw"]
DRIVER_PINS = {"OUTPUT", "INOUT"}


class InputError(Exception):
    pass


def say(text):
    print(f"power breakdown: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"no file at {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# LEF sizes, classes and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        with open(need(path)) as lef:
            for number, line in enumerate(lef, start=1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    current = {"class": "", "width": None, "height": None, "pins": {}}
                    masters[words[1]] = current
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path} line {number}: SIZE does not parse")
                    current["width"] = float(words[1])
                    current["height"] = float(words[3])
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    current["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin:
                    pin = None
    for name, master in masters.items():
        if master["width"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters


# DEF components and net connections
def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    open_net = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(need(path)) as layout:
        for number, line in enumerate(layout, start=1):
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                if len(words) < 3:
                    raise InputError(f"{path} line {number}: component does not parse")
                components[plain(words[1])] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    words = text.split(None, 2)
                    net = plain(words[1])
                    nets[net] = []
                    open_net = True
                    rest = words[2] if len(words) > 2 else ""
                elif open_net:
                    rest = text
                else:
                    continue
                cut = len(rest)
                for mark in ("+", ";"):
                    found = rest.find(mark)
                    if found >= 0:
                        cut = min(cut, found)
                for instance, pin in connection.findall(rest[:cut]):
                    nets[net].append((plain(instance), pin))
                if cut < len(rest):
                    open_net = False
    if not components or not nets:
        raise InputError(f"{path} has no components or no nets")
    return components, nets


# sign-off command's per-instance power and groups
def read_instances(path):
    power = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path} has the header {header}, not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise InputError(f"{path} line {number} has {len(fields)} fields, not {len(expected)}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path} line {number}: a power figure does not parse")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-4, abs_tol=1e-12):
                raise InputError(f"{path} line {number}: the parts do not add up to the total")
            if fields[0] in power:
                raise InputError(f"{path} line {number} repeats {fields[0]}")
            power[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not power:
        raise InputError(f"{path} lists no instance")
    return power


def read_groups(path):
    groups = {}
    clocks = {}
    finished = False
    with open(need(path)) as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            if words[0] == "GROUP":
                if len(words) != 3 or words[1] not in ("sequential", "clock"):
                    raise InputError(f"{path}: group line does not parse: {line.strip()}")
                if words[1] == "sequential" or words[2] not in groups:
                    groups[words[2]] = words[1]
            elif words[0] == "CLOCK":
                clocks[words[1]] = float(words[2])
            elif words[0] == "SCRIPT" and words[1:] == ["FINISHED"]:
                finished = True
    if not finished or not groups:
        raise InputError(f"{path} did not finish or names no group")
    return groups, clocks


def read_report(path):
    with open(need(path)) as source:
        report = json.load(source)
    figures = {}

    # Collect every figure by name, wherever the report nests it.
    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if isinstance(value, (int, float)) and not isinstance(value, bool):
                    figures.setdefault(key, value)
                else:
                    walk(value)
        elif isinstance(node, list):
            for item in node:
                walk(item)

    walk(report)
    names = ["power_mw", "leakage_power_mw", "cell_area_um2"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in names if name not in figures]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return figures


def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as source:
        for number, line in enumerate(source, start=1):
            # The table ends where the loop that applies it begins.
            if line.startswith("foreach "):
                break
            found = line_form.match(line.strip())
            if not found:
                raise InputError(f"{path} line {number} does not parse")
            activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


def workload_name(report_path, command_path):
    with open(need(report_path)) as source:
        report = json.load(source)
    items = report.get("checks", {}).get("power", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", texts[0]) if texts else None
    if not found:
        raise InputError(f"{report_path} names no workload run in its power check")
    name = f"{found.group(1).rstrip(',')} (mode {found.group(2).rstrip(',')}, corner {found.group(3)})"
    with open(need(command_path)) as source:
        command = source.read()
    plusargs = " ".join(re.findall(r"(\+(?!verilator)\S+=\S+)", command))
    plusargs = re.sub(r"\s*\+so_\S+", "", plusargs)
    return f"{name}, {plusargs}" if plusargs else name


# power that the sign-off configuration adds to each macro
def read_macro_power(config):
    added = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(need(path), "rb") as source:
            settings = tomllib.load(source)
        pending += settings.get("include", [])
        for cell, value in settings.get("power", {}).get("macro_mw", {}).items():
            added[cell] = float(value)
    return added


# connectivity
class Netlist:
    def __init__(self, components, nets, masters):
        self.components = components
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = set()
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.ports.add(net)
                    continue
                master = masters.get(components.get(instance, ""))
                if master is None:
                    raise InputError(f"net {net} reaches {instance}, which has no LEF master")
                self.pin_net[(instance, pin)] = net
                if master["pins"].get(pin, "INPUT") in DRIVER_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def outputs(self, instance):
        master = self.masters[self.components[instance]]
        return [self.pin_net[(instance, pin)] for pin, direction in master["pins"].items()
                if direction in DRIVER_PINS and (instance, pin) in self.pin_net]

    def input_net(self, instance, pin):
        return self.pin_net.get((instance, pin))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


# Find hold buffers whose output reaches, through buffers alone, only SI pins of scan flops and D pins of
# lockup latches.
def on_scan_hop(netlist, instance, sequential):
    front = netlist.outputs(instance)
    reached = 0
    seen = set()
    while front:
        following = []
        for net in front:
            if net in netlist.ports:
                return False
            for load, pin in netlist.loads[net]:
                if (load, pin) in seen:
                    continue
                seen.add((load, pin))
                master = netlist.components[load]
                if is_buffer(master):
                    following += netlist.outputs(load)
                elif pin == "SI" and load in sequential:
                    reached += 1
                elif pin == "D" and load.startswith("scan_lockup_"):
                    reached += 1
                else:
                    return False
        front = following
    return reached > 0


def unit_of(name):
    if "." not in name:
        return None
    if name.startswith("u_ctx_pipe.g_lookup"):
        return "LOOKUP queues"
    return name.split(".", 1)[0]


# Give each cell without hierarchy in its name the unit that most of its loads belong to, looking through
# other such cells. Cells that reach only ports or nothing stay at the top.
def attribute_units(netlist, flat_cells):
    label = {}
    state = {}
    for start in flat_cells:
        if start in label:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in label:
                continue
            loads = [load for net in netlist.outputs(cell) for load, pin in netlist.loads[net]]
            if not expanded:
                state[cell] = "open"
                stack.append((cell, True))
                for load in loads:
                    if load in flat_cells and load not in label and state.get(load) != "open":
                        stack.append((load, False))
                continue
            votes = collections.Counter()
            for load in loads:
                if load in flat_cells:
                    if load in label and label[load] != "top":
                        votes[label[load]] += 1
                else:
                    unit = unit_of(load)
                    if unit:
                        votes[unit] += 1
            label[cell] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "top"
            state[cell] = "done"
    return label


# Follow a register's clock pin up through buffers and inverters to a clock gate, a clock mux or a port.
def clock_source(netlist, instance):
    pin = "CLK" if (instance, "CLK") in netlist.pin_net else "CLKN" if (instance, "CLKN") in netlist.pin_net else None
    if pin is None:
        return None, None
    net = netlist.pin_net[(instance, pin)]
    gate = None
    for depth in range(64):
        if net in netlist.ports:
            return gate, net
        if net not in netlist.driver:
            return gate, None
        driver, driver_pin = netlist.driver[net]
        master = netlist.components[driver]
        if master.startswith("ICG"):
            gate = gate or driver
            net = netlist.pin_net.get((driver, "CLK"))
        elif "_clk_mux." in driver:
            net = netlist.pin_net.get((driver, "A1"))
        elif is_buffer(master) or is_inverter(master):
            net = netlist.pin_net.get((driver, "A"))
        else:
            return gate, None
        if net is None:
            return gate, None
    return gate, None


# A bank is a register less its last bit index, so that each entry of an array is a bank of its own.
def bank_of(name):
    base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def family_of(bank):
    return re.sub(r"\[\d+\]", "[*]", bank)


# RTL modules by instance name, and the file of each module
def read_rtl(rtl_folder):
    modules = {}
    instances = {}
    instance_form = re.compile(r"\b(fcx_\w+)\s*(?:#\s*\(.*?\)\s*)?\b(u_\w+)\s*\(", re.S)
    for name in sorted(os.listdir(rtl_folder)):
        if not name.endswith(".sv"):
            continue
        with open(os.path.join(rtl_folder, name)) as source:
            text = source.read()
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            modules[module] = name
        for module, instance in instance_form.findall(text):
            instances.setdefault(instance, module)
    if not modules:
        raise InputError(f"no RTL module in {rtl_folder}")
    return modules, instances


# Find the line that assigns a register in the module that holds it.
def rtl_assignment(rtl_folder, rtl, bank):
    modules, instances = rtl
    parts = bank.split(".")
    module = "fcx"
    for part in parts[:-1]:
        if part in instances:
            module = instances[part]
    file_name = modules.get(module)
    if file_name is None:
        return "not found"
    register = re.sub(r"\[\d+\]", "", parts[-1])
    pattern = re.compile(r"\b" + re.escape(register) + r"\b(\.\w+)?(\s*\[[^\]]*\])*\s*<=")
    with open(os.path.join(rtl_folder, file_name)) as source:
        for number, line in enumerate(source, start=1):
            if pattern.search(line):
                return f"{file_name}:{number}"
    return "not found"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


ROW_ORDER = ["Hold buffers, scan shift hops", "Hold buffers, functional", "Clock tree buffers and inverters",
             "Clock gates", "Clock muxes", "Registers", "LOOKUP queues", "Logic", "Spares", "Port buffers",
             "Taps, fill and decaps", "SRAMs"]
AREA_ONLY = {"Taps, fill and decaps", "SRAMs"}


# Put every component in one row. The first rule that matches decides.
def sort_rows(components, masters, netlist, groups):
    sequential = {name for name, group in groups.items() if group == "sequential"}
    row_of = {}
    flat_logic = set()
    for name, master_name in components.items():
        master = masters[master_name]
        if master["class"].startswith("BLOCK"):
            row = "SRAMs"
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master_name) or master["class"].startswith("CORE SPACER"):
            row = "Taps, fill and decaps"
        elif name.startswith(("spare_", "tie_spare_")):
            row = "Spares"
        elif name.startswith("hold"):
            row = "Hold buffers, scan shift hops" if on_scan_hop(netlist, name, sequential) \
                else "Hold buffers, functional"
        elif re.match(r"(input|output|port_buffer)\d+$", name):
            row = "Port buffers"
        elif "_clk_mux." in name:
            row = "Clock muxes"
        elif unit_of(name) == "LOOKUP queues":
            row = "LOOKUP queues"
        elif master_name.startswith("ICG"):
            row = "Clock gates"
        elif (is_buffer(master_name) or is_inverter(master_name)) and (
                groups.get(name) == "clock" or re.match(r"(clkbuf_|sram_clock|scan_clock_|\w+_delay\d+$)", name)):
            row = "Clock tree buffers and inverters"
        elif name in sequential:
            row = f"Registers, {unit_of(name) or 'top'}"
        elif unit_of(name):
            row = f"Logic, {unit_of(name)}"
        else:
            flat_logic.add(name)
            continue
        row_of[name] = row

    say(f"attributing {len(flat_logic)} cells without hierarchy to units by their loads")
    labels = attribute_units(netlist, flat_logic)
    for name in flat_logic:
        row_of[name] = "LOOKUP queues" if labels[name] == "LOOKUP queues" else f"Logic, {labels[name]}"
    return row_of


def sum_rows(row_of, components, masters, power, group_of, macro_added):
    totals = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in row_of.items():
        master = masters[components[name]]
        entry = totals[row]
        entry["cells"] += 1
        entry["area_um2"] += master["width"] * master["height"]
        if name not in power:
            continue
        watts = power[name]
        entry["power_mw"] += 1e3 * watts["total"]
        entry[f"{group_of(name)}_mw"] += 1e3 * watts["total"]
        entry["leakage_mw"] += 1e3 * watts["leakage"]
        added = macro_added.get(components[name], 0.0)
        entry["power_mw"] += added
        entry["macro_mw"] += added

    def order(row):
        for rank, prefix in enumerate(ROW_ORDER):
            if row.startswith(prefix):
                return (rank, row)
        return (len(ROW_ORDER), row)

    table = []
    sums = {title: collections.defaultdict(float) for title in ("Hold buffers, all", "Standard cells", "Whole block")}
    for row in sorted(totals, key=order):
        table.append([row] + [totals[row][column] for column in COLUMNS[1:]])
        for column in COLUMNS[1:]:
            sums["Whole block"][column] += totals[row][column]
            if row not in AREA_ONLY:
                sums["Standard cells"][column] += totals[row][column]
            if row.startswith("Hold buffers"):
                sums["Hold buffers, all"][column] += totals[row][column]
    table += [[title] + [sums[title][column] for column in COLUMNS[1:]] for title in sums]
    return table, sums


# Compare the sums with the sign-off command's figures, within the rounding of a table.
def compare(sums, figures):
    standard = sums["Standard cells"]
    whole = sums["Whole block"]
    checks = [("cell_area_um2", standard["area_um2"], figures["cell_area_um2"], 0.01),
              ("power_mw", whole["power_mw"], figures["power_mw"], 0.001),
              ("leakage_power_mw", whole["leakage_mw"], figures["leakage_power_mw"], 0.001)]
    checks += [(f"{group}_power_mw", whole[f"{group}_mw"], figures[f"{group}_power_mw"], 0.001) for group in GROUPS]
    failures = []
    for name, ours, theirs, tolerance in checks:
        verdict = "matches" if abs(ours - theirs) <= tolerance else "differs from"
        say(f"{name} {ours:.4f} {verdict} the sign-off figure {theirs}")
        if abs(ours - theirs) > tolerance:
            failures.append(f"{name}: sum {ours:.4f}, sign-off {theirs}")
    return failures


def median(values):
    values = sorted(values)
    return values[len(values) // 2] if values else None


def survey_gating(components, masters, netlist, groups, power, activity, clock_periods, rtl_folder):
    # Spare flops have their clock pins tied off and are left out.
    registers = sorted(name for name, group in groups.items() if group == "sequential" and name in components
                       and not masters[components[name]]["class"].startswith("BLOCK") and not name.startswith("spare_"))
    rtl = read_rtl(rtl_folder)
    source = {name: clock_source(netlist, name) for name in registers}
    gated = [name for name in registers if source[name][0]]

    # Take the clock pin power of a flop as the median internal power of the ungated flops of its cell and
    # clock whose output never toggles on this workload, so that all of it comes from the clock pin. A cell
    # with no such flop on its clock takes the median of all of them on that clock.
    still = collections.defaultdict(list)
    for name in registers:
        if source[name][0] or name not in power:
            continue
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if output and output[0] == 0:
            still[(components[name], source[name][1])].append(1e3 * power[name]["internal"])
            still[(None, source[name][1])].append(1e3 * power[name]["internal"])

    def clock_pin_mw(name):
        clock = source[name][1]
        return median(still.get((components[name], clock)) or still.get((None, clock), []))

    ungated_units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in registers:
        if source[name][0]:
            continue
        entry = ungated_units[unit_of(name) or "top"]
        entry[0] += 1
        entry[1] += 1e3 * power.get(name, {"total": 0.0})["total"]
        entry[2] += clock_pin_mw(name) or 0.0

    # price a new gate as the existing ICGx1 and ICGx2 gates of the same clock on this workload
    gate_power = collections.defaultdict(list)
    for name, master in components.items():
        if re.match(r"ICGx[12]_", master) and name in power:
            gate_power[clock_source(netlist, name)[1]].append(1e3 * power[name]["total"])
    gate_master = masters.get("ICGx1_ASAP7_75t_R")
    gate_area = gate_master["width"] * gate_master["height"] if gate_master else None

    # ungated banks with an enable, as synthesis named them
    banks = collections.defaultdict(list)
    for name in registers:
        if not source[name][0] and re.search(r"\$_(S?DFFE|ALDFFE|DFFSRE)_", name):
            banks[bank_of(name)].append(name)
    gating_rows = []
    for bank, flops in sorted(banks.items()):
        clock = source[flops[0]][1]
        pins = [clock_pin_mw(name) for name in flops]
        pin_mw = None if None in pins else sum(pins)

        # The load duty is taken as the change rate of the busiest bit, the fewest loads that the bank can
        # take, so the saving is an upper bound.
        period = clock_periods.get(clock or "")
        changes = max((activity.get(f"{name}.QN") or activity.get(f"{name}.Q") or (0.0, 0.0))[0] for name in flops)
        duty = min(1.0, changes * period / 2.0) if period else None

        feedback = {netlist.driver[net][0] for net in (netlist.input_net(name, "D") for name in flops)
                    if net in netlist.driver}
        feedback_mw = sum(1e3 * power[cell]["total"] for cell in feedback if cell in power)
        gate_mw = median(gate_power.get(clock) or [value for values in gate_power.values() for value in values])
        saving = None
        if pin_mw is not None and duty is not None and gate_mw is not None:
            saving = pin_mw * (1.0 - duty) + feedback_mw - gate_mw
        gating_rows.append({"bank": bank, "unit": unit_of(flops[0]) or "top", "clock": clock or "unknown",
                            "width": len(flops), "rtl": rtl_assignment(rtl_folder, rtl, bank),
                            "flop_power_mw": sum(1e3 * power.get(name, {"total": 0.0})["total"] for name in flops),
                            "clock_pin_mw": pin_mw, "load_duty": duty, "feedback_logic_mw": feedback_mw,
                            "gate_mw": gate_mw, "gate_area_um2": gate_area, "saving_mw": saving})
    return registers, gated, ungated_units, gating_rows, gate_area


def mw(value):
    return "" if value is None else f"{value:.3f}"


# Join the entries of an array into one line, and the banks under eight flops into one more.
def bank_families(gating_rows, gate_area):
    widths = collections.Counter()
    for entry in gating_rows:
        widths[family_of(entry["bank"])] += entry["width"]
    families = {}
    for entry in gating_rows:
        key = family_of(entry["bank"]) if widths[family_of(entry["bank"])] >= 8 else "smaller banks"
        family = families.setdefault(key, {"clock": set(), "rtl": set(), "banks": 0, "width": 0, "flop": 0.0,
                                           "pins": 0.0, "feedback": 0.0, "gates": 0.0, "saving": 0.0,
                                           "complete": True})
        family["clock"].add(entry["clock"])
        family["rtl"].add(entry["rtl"])
        family["banks"] += 1
        family["width"] += entry["width"]
        family["flop"] += entry["flop_power_mw"]
        family["feedback"] += entry["feedback_logic_mw"]
        if entry["saving_mw"] is None:
            family["complete"] = False
            continue
        family["pins"] += entry["clock_pin_mw"]
        family["gates"] += entry["gate_mw"]
        family["saving"] += entry["saving_mw"]
    shown = []
    for key, family in sorted(families.items(), key=lambda item: (item[0] == "smaller banks", -item[1]["saving"])):
        rtl_text = ", ".join(sorted(family["rtl"])) if len(family["rtl"]) <= 2 else f"{len(family['rtl'])} places"
        shown.append([key, "/".join(sorted(family["clock"])), family["banks"], family["width"], rtl_text,
                      mw(family["flop"]), mw(family["pins"]), mw(family["feedback"]), mw(family["gates"]),
                      f"{family['banks'] * gate_area:.1f}" if gate_area else "",
                      mw(family["saving"]) + ("" if family["complete"] else " (part)")])
    return shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off command's run")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()
    folder = arguments.signoff

    # read the inputs
    say(f"reading {arguments.layout}")
    masters = read_lef(arguments.lef)
    components, nets = read_def(arguments.layout)
    netlist = Netlist(components, nets, masters)
    say(f"{len(components)} components, {len(nets)} nets")
    power = read_instances(os.path.join(folder, "power", "instances.tsv"))
    groups, clock_periods = read_groups(os.path.join(folder, "power", "clocks.log"))
    figures = read_report(os.path.join(folder, "report.json"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    workload = workload_name(os.path.join(folder, "report.json"), os.path.join(folder, "activity", "run.log.cmd"))
    macro_added = read_macro_power(arguments.config)
    say(f"{len(power)} instances with power, workload {workload}")

    # match the power table to the layout
    missing = sorted(set(power) - set(components))
    if missing:
        raise InputError(f"{len(missing)} instances with power are not in the layout, first {missing[0]}")
    for name, entry in power.items():
        if entry["cell"] != components[name]:
            raise InputError(f"{name} is {entry['cell']} in the power table and {components[name]} in the layout")

    def group_of(name):
        if masters[components[name]]["class"].startswith("BLOCK"):
            return "macro"
        return groups.get(name, "combinational")

    # breakdown
    row_of = sort_rows(components, masters, netlist, groups)
    table, sums = sum_rows(row_of, components, masters, power, group_of, macro_added)
    failures = compare(sums, figures)

    # clock-gating survey
    say("surveying the clock of every register")
    registers, gated, ungated_units, gating_rows, gate_area = survey_gating(
        components, masters, netlist, groups, power, activity, clock_periods, arguments.rtl)

    # write the tables
    os.makedirs(arguments.out, exist_ok=True)
    breakdown_csv = os.path.join(arguments.out, "power_breakdown.csv")
    with open(breakdown_csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(COLUMNS)
        for row in table:
            writer.writerow([row[0], int(row[1])] + [f"{value:.4f}" for value in row[2:]])
    gating_csv = os.path.join(arguments.out, "clock_gating.csv")
    with open(gating_csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(GATING_COLUMNS)
        for entry in gating_rows:
            writer.writerow([f"{entry[column]:.5f}" if isinstance(entry[column], float) else entry[column]
                             for column in GATING_COLUMNS])

    # threshold voltage flavours of the standard cells
    flavours = {}
    for name, cell in components.items():
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not found or masters[cell]["class"].startswith("BLOCK") or cell.startswith(("TAPCELL", "DECAP", "FILLER")):
            continue
        entry = flavours.setdefault(found.group(1), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += masters[cell]["width"] * masters[cell]["height"]
        entry[2] += 1000.0 * power[name]["total"] if name in power else 0.0
    flavour_cells = sum(entry[0] for entry in flavours.values())
    vt_csv = os.path.join(arguments.out, "vt_breakdown.csv")
    with open(vt_csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["flavour", "cells", "share_pct", "area_um2", "power_mw"])
        for flavour in ("L", "R", "SL"):
            count, area, total = flavours.get(flavour, [0, 0.0, 0.0])
            writer.writerow([f"{flavour}VT", count, f"{100.0 * count / max(flavour_cells, 1):.2f}", f"{area:.2f}",
                             f"{total:.4f}"])

    share = 100.0 * len(gated) / len(registers) if registers else 0.0
    lines = [f"Figures of {arguments.run}, layout ``{arguments.layout}``, with the activity of the bench run",
             f"{workload}.", ""]
    lines += [simple_table(["Row", "Cells", "Area (um2)", "Power (mW)", "Clock", "Sequential", "Combinational",
                            "Macro", "Leakage"],
                           [[row[0], f"{int(row[1]):,}", f"{row[2]:,.1f}"] + [mw(value) for value in row[3:]]
                            for row in table]), ""]
    lines += [simple_table(["Flavour", "Cells", "Share", "Area (um2)", "Power (mW)"],
                           [[f"{flavour}VT", f"{flavours.get(flavour, [0])[0]:,}",
                             f"{100.0 * flavours.get(flavour, [0])[0] / max(flavour_cells, 1):.2f}%",
                             f"{flavours.get(flavour, [0, 0.0])[1]:,.1f}", mw(flavours.get(flavour, [0, 0.0, 0.0])[2])]
                            for flavour in ("L", "R", "SL")]), ""]
    lines += [f"Registers behind a clock gate: {len(gated):,} of {len(registers):,} ({share:.1f}%).", ""]
    lines += [simple_table(["Unit", "Ungated registers", "Power (mW)", "Clock pin power (mW)"],
                           [[unit, f"{count:,}", mw(total), mw(pins)]
                            for unit, (count, total, pins) in sorted(ungated_units.items())]), ""]
    lines += [simple_table(["Bank", "Clock", "Gates", "Flops", "RTL", "Flop power (mW)", "Clock pins (mW)",
                            "Feedback logic (mW)", "New gates (mW)", "New gates (um2)", "Saving (mW)"],
                           bank_families(gating_rows, gate_area)), ""]
    rst_path = os.path.join(arguments.out, "power_breakdown.rst")
    with open(rst_path, "w") as output:
        output.write("\n".join(lines))
    say(f"tables in {breakdown_csv}, {gating_csv}, {vt_csv} and {rst_path}")
    for flavour in ("L", "R", "SL"):
        count, area, total = flavours.get(flavour, [0, 0.0, 0.0])
        say(f"{flavour}VT cells {count} ({100.0 * count / max(flavour_cells, 1):.2f}%), {area:.1f} um2, {total:.3f} mW")

    # summary
    complete = [entry for entry in gating_rows if entry["saving_mw"] is not None]
    say(f"hold buffers: {int(sums['Hold buffers, all']['cells'])}, of them on scan shift hops "
        f"{sum(1 for row in row_of.values() if row == 'Hold buffers, scan shift hops')}")
    say(f"registers behind a clock gate: {len(gated)} of {len(registers)}")
    say(f"ungated banks with an enable: {len(gating_rows)} of {sum(entry['width'] for entry in gating_rows)} flops, "
        f"at most {sum(entry['saving_mw'] for entry in complete):.3f} mW to save with {len(complete)} new clock gates")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        say(f"FAIL {error}")
        sys.exit(1)
