#!/usr/bin/env python3
"""Compare a metal-only change's DEF with its base: cells, pins and grid must be equal, and
every net whose connections or wires differ is listed with the layers that changed."""
import argparse
import collections
import re
import sys

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS"}
FROZEN = ("OTHER", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS")
KEYWORDS = {"(", ")", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "*"}


class DefError(Exception):
    pass


# The lines outside the sections (header, die, rows, tracks) are kept under OTHER. Track lines
# are left out of it, because the router may set tracks again without moving any shape.
def read_sections(path):
    sections = collections.defaultdict(list)
    current = None
    with open(path) as stream:
        for line in stream:
            if line.lstrip().startswith("#"):
                continue
            words = line.split()
            if current is None and len(words) == 3 and words[0] in SECTIONS and words[2] == ";":
                current = words[0]
            if current is None:
                if words and words[0] != "TRACKS":
                    sections["OTHER"].append(line)
                continue
            sections[current].append(line)
            if words == ["END", current]:
                current = None
    if current is not None:
        raise DefError("%s: section %s has no END line" % (path, current))
    return sections


def statements(lines):
    text = " ".join(line.strip() for line in lines[1:-1])
    return [part.strip() for part in text.split(" ;") if part.strip()]


# Each net gives its connections and its routing, cut into elements at NEW. An element with
# two points or a patch lies on its layer, and a via on its cut and both metal layers, since
# its enclosures are drawn on them.
def read_nets(lines, layers_of):
    nets = {}
    for statement in statements(lines):
        words = statement.split()
        if words[:1] != ["-"] or len(words) < 2:
            raise DefError("cannot read net statement '%s'" % statement[:80])
        name = words[1]
        head, _, routing = statement.partition(" + ROUTED ")
        connections = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head.split(" + ")[0])))
        elements = collections.Counter()
        for element in routing.split(" NEW ") if routing else []:
            element = element.split(" + ")[0].strip()
            tokens = element.split()
            layers = set()
            if element.count("(") >= 2 or "RECT" in tokens:
                layers.add(tokens[0])
            for token in tokens[1:]:
                if token in KEYWORDS or re.fullmatch(r"-?\d+", token):
                    continue
                if token not in layers_of:
                    raise DefError("net %s: via %s is not defined" % (name, token))
                layers.update(layers_of[token])
            elements[(element, tuple(sorted(layers)))] += 1
        nets[name] = (connections, elements)
    return nets


# Layers of each via, from the technology LEF (whose keywords take any case) and the DEF's own
# VIAS section.
def read_vias(lef_path, via_lines):
    layers_of = {}
    layer = None
    via = None
    via_layers = []
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            words[0] = words[0].upper()
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via, via_layers = words[1], []
            elif via and words[0] == "LAYER":
                via_layers.append(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
                if words[1] == via:
                    layers_of[via] = via_layers
                    via = None
                else:
                    layer = None
    for statement in statements(via_lines):
        match = re.search(r"^- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if match:
            layers_of[match.group(1)] = list(match.group(2, 3, 4))
    return layers_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    try:
        base = read_sections(args.base)
        changed = read_sections(args.changed)
        layers_of = read_vias(args.tech_lef, base["VIAS"] + changed["VIAS"])
        base_nets = read_nets(base["NETS"], layers_of)
        changed_nets = read_nets(changed["NETS"], layers_of)
    except (DefError, OSError) as error:
        print("def changes: %s" % error)
        print("def changes: FAIL")
        return 1

    misses = []
    for section in FROZEN:
        if base.get(section, []) != changed.get(section, []):
            differing = len(set(base.get(section, [])) ^ set(changed.get(section, [])))
            misses.append("MISS: section %s differs from the base (%d lines)" % (section, differing))
    if base.get("COMPONENTS") != changed.get("COMPONENTS"):
        lines = set(changed.get("COMPONENTS", [])) - set(base.get("COMPONENTS", []))
        for line in sorted(lines)[:10]:
            misses.append("MISS: component not in the base: %s" % line.strip())

    connected = []
    rerouted = []
    layers = collections.Counter()
    for name in sorted(set(base_nets) | set(changed_nets)):
        before = base_nets.get(name, ((), collections.Counter()))
        after = changed_nets.get(name, ((), collections.Counter()))
        if name not in changed_nets:
            misses.append("MISS: net %s of the base is gone" % name)
        if before[0] != after[0]:
            connected.append(name)
        if before[1] != after[1]:
            moved = set()
            for element, element_layers in (before[1] - after[1]) + (after[1] - before[1]):
                moved.update(element_layers)
            rerouted.append((name, sorted(moved)))
            layers.update(moved)

    report = ["Metal-only change %s against its base %s" % (args.changed, args.base), ""]
    report.append("Nets whose connections changed: %d" % len(connected))
    report += ["  " + name for name in connected]
    report.append("")
    report.append("Nets whose wires changed: %d (layers of the shapes that differ)" % len(rerouted))
    report += ["  %-50s %s" % (name, " ".join(found)) for name, found in rerouted]
    report.append("")
    report.append("Layers with changed shapes: %s" % (" ".join(sorted(layers)) or "none"))
    for layer in sorted(layers):
        report.append("  %-10s %5d nets" % (layer, layers[layer]))
    report.append("")
    report += misses
    report.append("def changes: %s" % ("FAIL, %d misses" % len(misses) if misses else "PASS"))
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    summary = [line for line in report if line.startswith(("Nets whose", "Layers with", "MISS", "def changes"))]
    print("\n".join(summary))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
