#!/usr/bin/env python3
"""Apply a metal-only patch (.eco) to a flat Verilog netlist by reconnecting spare cells."""
import argparse
import re
import sys
from collections import defaultdict

KINDS = {
    "mux2": (["A0", "A1", "S"], "X"),
    "xor2": (["A", "B"], "X"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "inv": (["A"], "Y"),
    "a21oi": (["A1", "A2", "B1"], "Y"),
    "o21ai": (["A1", "A2", "B1"], "Y"),
    "dlygate4sd3": (["A"], "X"),
}
FLOP_INPUTS = ["D", "RESET_B"]
SPARE = re.compile(r"^spare_(.+_\d+)_(flop|mux2|xor2|nand2_[a-z]|nor2_[a-z]|inv_[a-z]|a21oi|o21ai|dlygate4sd3)$")
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

parser = argparse.ArgumentParser()
parser.add_argument("--lib", action="append", required=True, help="Liberty file, for pin directions")
parser.add_argument("--def", dest="def_file", help="placed DEF, to take the groups nearest --near first")
parser.add_argument("--near", default="u_demod.u_frame_sync.", help="instance prefix that the groups are ranked by")
parser.add_argument("--clock-of", help="a spare flop is taken only on the clock root of this instance")
parser.add_argument("--record", help="TSV of the spare cell taken for each line")
parser.add_argument("patch")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

faults = []


def fault(message):
    faults.append(message)


# LIBRARY
directions = {}
functions = {}
for path in args.lib:
    cell = pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            directions[cell] = {}
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found and cell:
            pin = found.group(1)
            continue
        found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if found and cell and pin:
            directions[cell][pin] = found.group(1)
        found = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if found and cell and pin:
            functions[(cell, pin)] = found.group(1).replace(" ", "")

# NETLIST
# Statements end at ';' outside escaped names, and an escaped name ends at white space.
text = open(args.netlist).read()
statements = []
start = 0
index = 0
while index < len(text):
    character = text[index]
    if character == "\\":
        while index < len(text) and not text[index].isspace():
            index += 1
        continue
    if character == ";":
        statements.append((start, index + 1))
        start = index + 1
    index += 1


def bare(name):
    name = name.strip()
    return name[1:].split()[0] if name.startswith("\\") else re.sub(r"\s+", "", name)


instances = {}
bus_ports = set()
nets = set()
last_declaration = 0
for begin, end in statements:
    body = text[begin:end - 1].strip()
    word = body.split(None, 1)[0] if body else ""
    if word in ("input", "output", "inout", "wire"):
        declared = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", body, re.S)
        name = bare(declared.group(5))
        if declared.group(2):
            low, high = sorted((int(declared.group(3)), int(declared.group(4))))
            bus_ports.add(name)
            nets.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            nets.add(name)
        last_declaration = end
        continue
    if word in ("module", ""):
        continue
    parsed = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", body, re.S)
    if not parsed:
        sys.exit(f"apply_eco_netlist: cannot read the statement '{body[:80]}'")
    pins = {}
    for connection in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", parsed.group(3)):
        if connection.group(2).strip():
            pins[connection.group(1)] = bare(connection.group(2))
    instances[bare(parsed.group(2))] = {"cell": parsed.group(1), "pins": pins, "span": (begin, end)}

driver = {}
for name, instance in instances.items():
    for pin, net in instance["pins"].items():
        nets.add(net)
        if directions.get(instance["cell"], {}).get(pin) == "output":
            driver[net] = (name, pin)
for name, instance in instances.items():
    if instance["cell"] not in directions:
        sys.exit(f"apply_eco_netlist: cell {instance['cell']} of {name} is in no --lib file")

# PATCH
lines = []
for number, raw in enumerate(open(args.patch), 1):
    words = raw.split("#", 1)[0].split()
    if not words:
        continue
    where = f"{args.patch}:{number}"
    if words[0] in ("flop", "gate"):
        if len(words) < 3:
            fault(f"{where}: incomplete line")
            continue
        kind = "flop" if words[0] == "flop" else words[2]
        pairs = words[2:] if words[0] == "flop" else words[3:]
        pins = {}
        for pair in pairs:
            # near= only steers the layout's choice of spare
            if pair.startswith("near="):
                continue
            found = re.match(r"^([A-Za-z0-9_]+)=((?:net|pin|new):\S+|tie:[01])$", pair)
            if not found:
                fault(f"{where}: '{pair}' is not PIN=net:NAME, pin:INSTANCE/PIN, new:NAME, tie:0 or tie:1")
            elif found.group(1) in pins:
                fault(f"{where}: pin {found.group(1)} is given twice")
            else:
                pins[found.group(1)] = found.group(2)
        lines.append({"verb": words[0], "where": where, "name": words[1], "kind": kind, "pins": pins})
    elif words[0] == "rewire":
        if len(words) != 3 or not re.match(r"^(?:net|pin|new):\S+$", words[2]) or "/" not in words[1]:
            fault(f"{where}: rewire takes INSTANCE/PIN and a net:, pin: or new: net")
            continue
        lines.append({"verb": "rewire", "where": where, "target": words[1], "reference": words[2]})
    else:
        fault(f"{where}: unknown line '{words[0]}'")
if not lines:
    fault(f"{args.patch} holds no change")


def split_pin(reference):
    instance, _, pin = reference.rpartition("/")
    return instance, pin


# CHECKS
# Every gate names each of its inputs and its output, because the spare groups tie their
# inputs to different levels. Only new nets may be driven, each by exactly one output.
drivers = defaultdict(list)
loads = defaultdict(list)
names = set()
rewired = set()
for line in lines:
    where = line["where"]
    if line["verb"] == "rewire":
        instance, pin = split_pin(line["target"])
        if instance not in instances:
            fault(f"{where}: no instance {instance} in the netlist")
        elif SPARE.match(instance):
            fault(f"{where}: {instance} is a spare cell, which only a flop or gate line takes")
        elif directions[instances[instance]["cell"]].get(pin) != "input":
            fault(f"{where}: {instance} ({instances[instance]['cell']}) has no input pin {pin}")
        elif pin not in instances[instance]["pins"]:
            fault(f"{where}: {instance}/{pin} is not connected in the netlist")
        if line["target"] in rewired:
            fault(f"{where}: {line['target']} is rewired twice")
        rewired.add(line["target"])
        references = {"": line["reference"]}
    else:
        name = line["name"]
        if not re.match(r"^[A-Za-z][A-Za-z0-9_]*$", name):
            fault(f"{where}: name '{name}' is not a plain identifier")
        if name in names:
            fault(f"{where}: name {name} is used twice")
        names.add(name)
        if line["verb"] == "flop":
            if sorted(line["pins"]) != sorted(FLOP_INPUTS):
                fault(f"{where}: a flop takes exactly D= and RESET_B=")
            drivers[name].append(where)
        elif line["kind"] not in KINDS:
            fault(f"{where}: unknown kind '{line['kind']}', not one of {' '.join(KINDS)}")
            continue
        else:
            inputs, output = KINDS[line["kind"]]
            expected = set(inputs) | {output}
            if set(line["pins"]) != expected:
                fault(f"{where}: {line['kind']} takes exactly {' '.join(inputs)} and {output}, "
                      f"got {' '.join(sorted(line['pins']))}")
            reference = line["pins"].get(output, "")
            if not reference.startswith("new:"):
                fault(f"{where}: output {output} may drive a new: net only")
            else:
                drivers[reference[4:]].append(where)
        references = {pin: reference for pin, reference in line["pins"].items()
                      if not (line["verb"] == "gate" and line["kind"] in KINDS and pin == KINDS[line["kind"]][1])}
    for pin, reference in references.items():
        kind, _, value = reference.partition(":")
        if kind == "net" and value not in nets:
            fault(f"{where}: no net {value} in the netlist")
        elif kind == "pin":
            instance, pin_name = split_pin(value)
            if instance not in instances or pin_name not in instances[instance]["pins"]:
                fault(f"{where}: no connected pin {value} in the netlist")
        elif kind == "new":
            if not re.match(r"^[A-Za-z][A-Za-z0-9_]*$", value):
                fault(f"{where}: new net '{value}' is not a plain identifier")
            loads[value].append(where)
for name in sorted(set(drivers) | set(loads)):
    if len(drivers[name]) != 1:
        fault(f"{args.patch}: new net {name} has {len(drivers[name])} drivers")
    if not loads[name]:
        fault(f"{args.patch}: new net {name} drives nothing")
    if f"eco_{name}" in nets:
        fault(f"{args.patch}: net eco_{name} is already in the netlist")

# SPARE CELLS
# A spare is free while every input sits on a tie net of its group and no output is used.
tie_nets = {}
for net, (name, pin) in driver.items():
    if re.match(r"^spare_.+_tie_(high|low)_\d+$", name):
        tie_nets[net] = "1" if instances[name]["cell"].startswith("sg13g2_tiehi") else "0"


def clock_root(instance_name):
    net = instances[instance_name]["pins"].get("CLK")
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        source, pin = driver[net]
        cell = instances[source]["cell"]
        inputs = [p for p, d in directions[cell].items() if d == "input"]
        if len(inputs) != 1 or functions.get((cell, pin)) not in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})"):
            break
        net = instances[source]["pins"].get(inputs[0])
    return net


reference_root = None
if args.clock_of:
    if args.clock_of not in instances:
        sys.exit(f"apply_eco_netlist: no instance {args.clock_of} for --clock-of")
    reference_root = clock_root(args.clock_of)

groups = defaultdict(dict)
for name, instance in instances.items():
    found = SPARE.match(name)
    if not found:
        continue
    group, part = found.groups()
    kind = re.sub(r"_[a-z]$", "", part)
    expected_cell = "sg13g2_sdfrbp_1" if kind == "flop" else f"sg13g2_{kind}_1"
    if instance["cell"] != expected_cell:
        sys.exit(f"apply_eco_netlist: spare {name} is a {instance['cell']}, not {expected_cell}")
    cell_pins = directions[instance["cell"]]
    tied = all(instance["pins"].get(pin) in tie_nets for pin, direction in cell_pins.items()
               if direction == "input" and not (kind == "flop" and pin == "CLK"))
    unused = all(pin not in instance["pins"] for pin, direction in cell_pins.items() if direction == "output")
    if not (tied and unused):
        continue
    if kind == "flop" and reference_root is not None and clock_root(name) != reference_root:
        continue
    groups[group].setdefault(kind, []).append(name)

order = sorted(groups)
if args.def_file:
    places = {}
    inside = False
    for raw in open(args.def_file):
        if raw.startswith("COMPONENTS"):
            inside = True
        elif raw.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", raw)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    near = [place for name, place in places.items() if name.startswith(args.near)]
    if not near:
        sys.exit(f"apply_eco_netlist: no instance of {args.def_file} starts with {args.near}")
    centre_x = sum(x for x, _ in near) / len(near)
    centre_y = sum(y for _, y in near) / len(near)

    def distance(group):
        members = [places[name] for kind in groups[group].values() for name in kind if name in places]
        if not members:
            return float("inf")
        x = sum(x for x, _ in members) / len(members)
        y = sum(y for _, y in members) / len(members)
        return abs(x - centre_x) + abs(y - centre_y)

    order.sort(key=distance)

taken = {}
spares_left = {group: {kind: list(names) for kind, names in kinds.items()} for group, kinds in groups.items()}
for line in lines:
    if line["verb"] == "rewire" or line["kind"] not in KINDS and line["kind"] != "flop":
        continue
    for group in order:
        if spares_left[group].get(line["kind"]):
            taken[line["name"]] = (group, spares_left[group][line["kind"]].pop(0))
            break
    else:
        total = sum(len(kinds.get(line["kind"], [])) for kinds in groups.values())
        fault(f"{line['where']}: no free spare {line['kind']} is left ({total} free in the netlist)")

if faults:
    for message in faults:
        print(f"apply_eco_netlist: {message}", file=sys.stderr)
    sys.exit(f"apply_eco_netlist: {len(faults)} faults in {args.patch}, nothing was written")

# CONNECTIONS
# pin: references are read from the netlist before any pin moves.
group_ties = defaultdict(dict)
for net, level in tie_nets.items():
    group = re.match(r"^spare_(.+_\d+)_tie_", driver[net][0]).group(1)
    group_ties[group].setdefault(level, net)


def resolve(reference, group=None):
    kind, _, value = reference.partition(":")
    if kind == "net":
        return value
    if kind == "pin":
        instance, pin = split_pin(value)
        return instances[instance]["pins"][pin]
    if kind == "new":
        return f"eco_{value}"
    return group_ties[group][value]


changes = defaultdict(dict)
for line in lines:
    if line["verb"] == "rewire":
        instance, pin = split_pin(line["target"])
        changes[instance][pin] = resolve(line["reference"])
        continue
    group, spare = taken[line["name"]]
    for pin, reference in line["pins"].items():
        changes[spare][pin] = resolve(reference, group)
    if line["verb"] == "flop":
        changes[spare]["Q"] = f"eco_{line['name']}"
new_nets = sorted(f"eco_{name}" for name in drivers)


def written(net):
    if IDENTIFIER.match(net) or (re.match(r"^(\w+)\[\d+\]$", net) and net.split("[")[0] in bus_ports):
        return net
    return f"\\{net} "


def instance_text(name, cell, pins):
    connections = ",\n    ".join(f".{pin}({written(net)})" for pin, net in pins.items())
    return f" {cell} {written(name)} ({connections});"


edits = []
for name, pins in changes.items():
    instance = instances[name]
    merged = dict(instance["pins"])
    merged.update(pins)
    begin, end = instance["span"]
    leading = len(text[begin:end]) - len(text[begin:end].lstrip())
    edits.append((begin + leading, end, instance_text(name, instance["cell"], merged).lstrip()))
declarations = "".join(f"\n wire {written(net)};" for net in new_nets)
edits.append((last_declaration, last_declaration, declarations))
edits.sort()
output = []
position = 0
for begin, end, replacement in edits:
    output.append(text[position:begin])
    output.append(replacement)
    position = end
output.append(text[position:])
open(args.output, "w").write("".join(output))

if args.record:
    with open(args.record, "w") as record:
        record.write("line\tkind\tgroup\tspare\n")
        for line in lines:
            if line["verb"] != "rewire":
                group, spare = taken[line["name"]]
                record.write(f"{line['name']}\t{line['kind']}\t{group}\t{spare}\n")

kinds_used = defaultdict(int)
for line in lines:
    if line["verb"] != "rewire":
        kinds_used[line["kind"]] += 1
print(f"apply_eco_netlist: {len(taken)} spare cells taken from {len({g for g, _ in taken.values()})} groups "
      f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds_used.items()))}), "
      f"{sum(1 for line in lines if line['verb'] == 'rewire')} pins rewired, {len(new_nets)} new nets")
