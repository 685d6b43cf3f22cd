import collections
import json
import os
import re


class Fault(Exception):
    pass


def window_ns(figures):
    """Length of the power window: the bench marks of a whole run, or the power check's own
    workload figure in a run of that check alone. A report with neither is a fault."""
    if "bench_power_to_ns" in figures:
        return figures["bench_power_to_ns"] - figures.get("bench_power_from_ns", 0.0)
    if "workload_ns" in figures:
        return figures["workload_ns"]
    raise Fault("report.json has neither bench_power_to_ns nor workload_ns")


def need_file(path):
    if not os.path.isfile(path):
        raise Fault(f"missing input {path}")
    return path


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        pin_depth = 0
        for line in open(need_file(path)):
            text = line.split("/*")[0].strip()
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if found and depth == 1:
                cell = {"pins": {}, "sequential": False, "latch": False, "clock_gate": False,
                        "macro": False}
                cells[found.group(1)] = cell
            elif cell is not None:
                found = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if found and pin is None:
                    pin = cell["pins"].setdefault(found.group(2), {"direction": None, "function": None, "clock": False})
                    pin_depth = depth
                    if found.group(1) == "bus":
                        cell["macro"] = True
                elif pin is not None and re.match(r"direction\s*:", text):
                    pin["direction"] = text.split(":")[1].strip(' ";')
                elif pin is not None and re.match(r"function\s*:", text):
                    pin["function"] = text.split(":", 1)[1].strip(' ";')
                elif pin is not None and re.match(r"clock\s*:\s*true", text):
                    pin["clock"] = True
                elif re.match(r"ff\s*\(", text):
                    cell["sequential"] = True
                elif re.match(r"latch\s*\(", text):
                    cell["sequential"] = True
                    cell["latch"] = True
                elif re.match(r"clock_gating_integrated_cell\s*:", text):
                    cell["clock_gate"] = True
                elif re.match(r"memory\s*\(", text):
                    cell["macro"] = True
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= 1:
                cell = None
    for cell in cells.values():
        outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        cell["outputs"] = outputs
        function = cell["pins"][outputs[0]]["function"] if len(outputs) == 1 else None
        cell["buffer"] = len(inputs) == 1 and function == inputs[0]
        bare = (function or "").replace(" ", "").replace("(", "").replace(")", "")
        cell["inverter"] = len(inputs) == 1 and bare in (f"!{inputs[0]}", f"{inputs[0]}'")
    return cells


# NETLIST
def clean(name):
    return name.strip().replace("\\", "").strip()


def read_netlist(path):
    text = open(need_file(path)).read()
    body = text.split(");", 1)[1].rsplit("endmodule", 1)[0]
    instances = {}
    nets = collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "assign":
            raise Fault(f"{path}: assign statements are not read: {statement[:80]}")
        if head in ("input", "output", "inout", "wire"):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise Fault(f"{path}: cannot read statement {statement[:80]}")
        cell, name, connections = found.group(1), clean(found.group(2)), found.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            if value.startswith("{"):
                members = [clean(member) for member in value[1:-1].split(",")]
                for index, member in enumerate(members):
                    pins[f"{pin}[{len(members) - 1 - index}]"] = member
            elif value:
                pins[pin] = clean(value)
        for pin, net in pins.items():
            if not re.match(r"\d+'", net):
                nets[net].append((name, pin))
        instances[name] = {"cell": cell, "pins": pins}
    return instances, nets


# CLOCK NETWORK
def trace_clocks(instances, nets, cells, clocks):
    # A net is in the clock network when a clock port reaches it through combinational cells and
    # clock gates. A clock that reaches a data pin is listed and not followed.
    domain = {}
    parent_gate = {}
    driver = {}
    upstream = {}
    network_cells = {}
    sinks = collections.defaultdict(list)
    data_loads = []
    for port in clocks:
        if port not in nets:
            raise Fault(f"clock port {port} drives no net of the netlist")
        domain[port] = port
        parent_gate[port] = None
        frontier = [port]
        while frontier:
            net = frontier.pop()
            for name, pin in nets[net]:
                instance = instances[name]
                cell = cells.get(instance["cell"])
                if cell is None:
                    raise Fault(f"cell {instance['cell']} of {name} is in no Liberty file")
                if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                    continue
                pin_data = cell["pins"].get(pin, {})
                if cell["clock_gate"] and pin_data.get("clock"):
                    outputs = cell["outputs"]
                    gate = name
                elif cell["sequential"] or cell["macro"]:
                    if pin_data.get("clock") or cell["macro"] and pin.endswith("CLK"):
                        sinks[net].append(name)
                    else:
                        data_loads.append((name, pin, port))
                    continue
                elif cell["clock_gate"]:
                    data_loads.append((name, pin, port))
                    continue
                else:
                    outputs = cell["outputs"]
                    gate = parent_gate[net]
                    network_cells[name] = port
                for output in outputs:
                    driven = instance["pins"].get(output)
                    if driven and driven not in domain:
                        domain[driven] = port
                        parent_gate[driven] = gate
                        driver[driven] = name
                        upstream[driven] = net
                        frontier.append(driven)
                if cell["clock_gate"]:
                    network_cells[name] = port
    return {"domain": domain, "parent_gate": parent_gate, "driver": driver, "upstream": upstream,
            "cells": network_cells, "sinks": sinks, "data_loads": data_loads}


# UNITS
SKIPPED_PINS = {"CLK", "GATE", "SCD", "SCE", "RESET_B", "SET_B", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
LARGEST_NET = 64


def unit_of_name(name, depths):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    # A clock gate's wrapper belongs to the unit that holds it.
    levels = [part for part in parts[:-1] if not part.startswith("u_gate_")] or parts[:1]
    return ".".join(levels[:depths.get(parts[0], 1)])


def assign_units(instances, nets, clock, depths):
    units = {}
    for name in instances:
        if name.startswith("spare_"):
            units[name] = "spare cells"
        else:
            unit = unit_of_name(name, depths)
            if unit:
                units[name] = unit

    # Clock tree cells take the unit that all their sinks share. A net is found after the net
    # that drives it, so the nets in reverse order see every sink below them first.
    below = collections.defaultdict(set)
    for net, loads in clock["sinks"].items():
        below[net].update(units.get(sink, "?") for sink in loads)
    for net in reversed(list(clock["domain"])):
        driver = clock["driver"].get(net)
        if driver is None:
            continue
        below[clock["upstream"][net]] |= below[net]
        if driver not in units:
            common = below[net] - {"?"}
            units[driver] = common.pop() if len(common) == 1 else f"clock tree {clock['domain'][net]}"

    # Synthesized and repair cells vote by their neighbours and by the names of their nets.
    open_cells = {name for name in instances if name not in units}
    neighbours = collections.defaultdict(list)
    for net, loads in nets.items():
        if net in clock["domain"]:
            continue
        members = [name for name, pin in loads if pin not in SKIPPED_PINS]
        if len(members) > LARGEST_NET:
            continue
        net_unit = unit_of_name(net, depths)
        for name in members:
            if name in open_cells:
                if net_unit:
                    neighbours[name].append(net_unit)
                neighbours[name].extend(member for member in members if member != name)
    waiting = sorted(open_cells)
    while waiting:
        decided = {}
        for name in waiting:
            votes = collections.Counter()
            for other in neighbours[name]:
                unit = other if other not in instances else units.get(other)
                if unit and not unit.startswith("clock tree"):
                    votes[unit] += 1
            if votes:
                decided[name] = max(sorted(votes), key=lambda unit: votes[unit])
        if not decided:
            break
        units.update(decided)
        waiting = [name for name in waiting if name not in decided]
    for name in waiting:
        units[name] = "top level"
    return units


# RUN FOLDER
def read_power_mw(report_path):
    try:
        figure = json.load(open(need_file(report_path)))["figures"]["power_mw"]
    except (KeyError, ValueError) as error:
        raise Fault(f"{report_path} has no power_mw figure ({error})")
    if not isinstance(figure, (int, float)):
        raise Fault(f"{report_path}: power_mw is {figure!r}")
    return float(figure)


def read_instances(path):
    rows = {}
    faults = []
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fault(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                # Liberty's internal energy may be below zero, as on an antenna diode's pin.
                if min(switching, leakage) < 0:
                    raise ValueError("switching or leakage power below zero")
                if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                    raise ValueError("parts do not add up to the total")
            except ValueError as error:
                faults.append(f"{path}:{number}: cannot read row ({error}): {line.strip()[:100]}")
                continue
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not rows:
        faults.append(f"{path}: no instance rows")
    return rows, faults


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(need_file(path)), 1):
        found = pattern.match(line.strip())
        if found:
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
        elif line.startswith("set "):
            raise Fault(f"{path}:{number}: cannot read activity line {line.strip()[:80]}")
    if not activity:
        raise Fault(f"{path}: no activity lines")
    return activity


def load(args):
    cells = read_liberty(args.liberty)
    instances, nets = read_netlist(args.netlist)
    clocks = json.load(open(need_file(args.design)))["clocks"]
    clock = trace_clocks(instances, nets, cells, [entry["port"] for entry in clocks])
    depths = {item.split("=")[0]: int(item.split("=")[1]) for item in args.unit_depth}
    units = assign_units(instances, nets, clock, depths)
    return cells, instances, nets, clock, units


def add_arguments(parser):
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--unit-depth", nargs="*", default=["u_demod=2", "u_viterbi=2"])


def kind_of(name, cell_name, cells, clock):
    cell = cells.get(cell_name)
    if cell is None:
        return None
    if cell["macro"]:
        return "SRAM"
    if cell["clock_gate"]:
        return "clock gates"
    if cell["sequential"]:
        return "registers"
    if name in clock["cells"]:
        return "clock buffers" if cell["buffer"] or cell["inverter"] else "clock logic"
    return "other logic"


def main_guard(function, label):
    try:
        return function()
    except Fault as fault:
        print(f"MISS: {fault}")
        print(f"{label}: FAIL")
        return 1
