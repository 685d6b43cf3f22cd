#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNIT GROUPS
# Instance prefixes as in wigeon_demod.v, listed in the order of the data flow.
GROUPS = [
    ("front", "Front end", ["u_capture", "u_fifo", "u_monitor", "u_demod"], 0x1F6FD0),
    ("deint", "Deinterleaver", ["u_deint"], 0xF08C00),
    ("viterbi", "Viterbi decoder", ["u_viterbi"], 0x2CA02C),
    ("packet", "Packetizer and output", ["u_packetizer", "u_outbuf"], 0x9B4FC8),
    ("memtest", "Memory test", ["u_memtest"], 0xD4B000),
    ("regs", "Register file", ["u_regs"], 0xE0201B),
    ("clock", "Clock control and resets", ["u_clock"], 0x00B8C8),
    ("spare", "Spare cells", ["spare_*"], 0x000000),
]
NO_UNIT = ("none", "No unit: clock tree, repair and port buffers", 0xB4B4B4)
PORT_GROUPS = [
    ("samples", r"^sample_"),
    ("output stream", r"^out_"),
    ("register port", r"^reg_"),
    ("clocks, resets and test", r"^(clk_|rst_|scan_|test_mode)"),
]
SYNTHESIS_MODULES = {
    "sample_capture": "front", "sample_fifo": "front", "sample_clock_monitor": "front", "demodulator": "front",
    "deinterleaver": "deint", "viterbi_decoder": "viterbi", "packetizer": "packet", "output_buffer": "packet",
    "memory_test": "memtest", "register_file": "regs", "clock_control": "clock",
    "deinterleaver_compact": "deint", "viterbi_decoder_compact": "viterbi", "memory_test_compact": "memtest",
}

# Cells added by the clock tree builder, by repair and by the flow's reset, scan enable and
# tie stages carry names of their own and no hierarchy. Synthesized logic is named _N_, and remapN after resizing, so its unit is
# taken from the connections.
UNITLESS = re.compile(r"^(clkbuf_|rebuffer|fanout|hold|input|output|load_slew|max_cap|ANTENNA_|reset_tree_|reset_logic_|scan_tree_|scan_out_buffer_|tie_)")
INFERRED = re.compile(r"^(_\d+_|remap\d+)$")
# The spare stage names its groups' cells spare_<region>_<n>_<cell>.
SPARE = re.compile(r"^spare_")
# Clock, scan and reset pins join units that share a tree or a chain, not a data path.
SKIPPED_PINS = {"CLK", "GATE", "SCD", "SCE", "RESET_B", "SET_B", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
LARGEST_NET = 64
MACRO_MASTERS = set()


def read_lef_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                kinds[macro] = " ".join(words[1:])
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                macro = None
    return sizes, kinds


def statements(handle, first_line):
    text = first_line
    for line in handle:
        if line.startswith("END "):
            return
        text += line
        if text.rstrip().endswith(";"):
            yield text
            text = ""


def read_def(path):
    design = {"name": "layout", "units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    pin_place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design["name"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                for text in statements(handle, ""):
                    found = placement.search(text)
                    if found:
                        name = found.group(1).replace("\\", "")
                        design["components"][name] = (found.group(2), int(found.group(3)), int(found.group(4)),
                                                      found.group(5))
            elif line.startswith("PINS"):
                for text in statements(handle, ""):
                    if "USE POWER" in text or "USE GROUND" in text:
                        continue
                    name = re.match(r"\s*-\s+(\S+)", text)
                    found = pin_place.search(text)
                    if name and found:
                        design["pins"][name.group(1).replace("\\", "")] = (int(found.group(1)), int(found.group(2)))
            elif line.startswith("NETS"):
                read_nets(handle, design["nets"])
    if design["units"] is None or design["die"] is None or not design["components"] or not design["nets"]:
        sys.exit(f"unit picture: {path} has no units, die area, components or nets")
    return design


def read_nets(handle, nets):
    # Only the connections before the first '+' are kept; the routing that follows is skipped.
    name = None
    head = ""
    in_connections = False
    for line in handle:
        if line.startswith("END NETS"):
            return
        stripped = line.strip()
        if stripped.startswith("- ") and name is None:
            name = stripped.split()[1].replace("\\", "")
            head = stripped[2 + len(stripped.split()[1]) + 1:]
            in_connections = True
        elif in_connections:
            head += " " + stripped
        if in_connections and ("+" in head or head.rstrip().endswith(";")):
            connections = head.split("+")[0].split(";")[0]
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            in_connections = False
        if name is not None and stripped.endswith(";"):
            name = None
            head = ""
            in_connections = False


def unit_of(name, prefixes):
    return prefixes.get(name.split(".")[0])


def assign_units(design, kinds, prefixes):
    units = {}
    sources = {}
    for name, (master, _, _, _) in design["components"].items():
        if kinds.get(master, "").startswith("CORE SPACER"):
            continue
        unit = unit_of(name, prefixes)
        if SPARE.match(name):
            units[name] = "spare"
            sources[name] = "named"
        elif unit:
            units[name] = unit
            sources[name] = "named"
        elif UNITLESS.match(name):
            units[name] = "none"
            sources[name] = "unitless"
        elif INFERRED.match(name):
            sources[name] = "inferred"
        else:
            units[name] = "none"
            sources[name] = "unknown"

    # Nets of a unit carry its prefix, so their cells vote for it as a named neighbour would.
    open_cells = {name for name, source in sources.items() if source in ("inferred", "unitless")}
    neighbours = collections.defaultdict(list)
    net_votes = collections.defaultdict(list)
    for net, pins in design["nets"].items():
        members = [inst for inst, pin in pins if pin not in SKIPPED_PINS and inst in sources]
        if len(members) > LARGEST_NET:
            continue
        net_unit = unit_of(net, prefixes)
        for inst in members:
            if inst not in open_cells:
                continue
            if net_unit:
                net_votes[inst].append(net_unit)
            neighbours[inst].extend(other for other in members if other != inst)

    # Each round gives an open cell the unit most common among its neighbours that already
    # have one. Unitless buffers carry a unit on to their neighbours but are drawn without
    # one, so a chain of repair buffers does not cut a cell off from its unit.
    carried = {name: unit for name, unit in units.items() if unit != "none"}
    waiting = sorted(open_cells)
    rounds = 0
    while waiting:
        decided = {}
        for inst in waiting:
            votes = collections.Counter(net_votes[inst])
            for other in neighbours[inst]:
                if other in carried:
                    votes[carried[other]] += 1
            if votes:
                decided[inst] = max(sorted(votes), key=lambda unit: votes[unit])
        if not decided:
            break
        rounds += 1
        carried.update(decided)
        for inst, unit in decided.items():
            if sources[inst] == "inferred":
                units[inst] = unit
        waiting = [inst for inst in waiting if inst not in decided]
    for inst in waiting:
        if sources[inst] == "inferred":
            units[inst] = "none"
            sources[inst] = "unreached"
    return units, sources, rounds


def cell_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = x / design["units"]
    y0 = y / design["units"]
    return (x0, y0, x0 + width, y0 + height)


def read_synthesis_units(path):
    counts = collections.Counter()
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] in SYNTHESIS_MODULES and words[1].isdigit():
            counts[SYNTHESIS_MODULES[words[0]]] += int(words[1])
    if not counts:
        sys.exit(f"unit picture: no unit counts in {path}")
    return counts


def write_report(path, def_path, design, sizes, units, sources, rounds, synthesis):
    names = {key: label for key, label, _, _ in GROUPS}
    names[NO_UNIT[0]] = "No unit"
    rows = []
    total_area = 0.0
    for key in [group[0] for group in GROUPS] + [NO_UNIT[0]]:
        members = [name for name, unit in units.items() if unit == key and not is_macro(design, name)]
        boxes = [cell_box(design, sizes, name) for name in members]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        total_area += area
        rows.append((key, members, boxes, area))

    lines = [f"Placed cells of {def_path} by unit group", ""]
    lines.append("Cells with a hierarchical name (flops, clock gates, tie cells) belong to their unit. Synthesized")
    lines.append("logic without one (_N_, remapN) takes the unit most common among its neighbours on signal nets,")
    lines.append(f"spread from the named cells and nets in {rounds} rounds. Clock tree, repair and port buffers")
    lines.append("have no unit. Fill cells and SRAMs are left out of the counts. Coordinates in um, centroid of")
    lines.append("cell centres.")
    lines.append("")
    header = f"{'group':<26} {'cells':>6} {'named':>6} {'voted':>6} {'area um2':>9} {'share':>6}  " \
             f"{'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7}  {'cx':>7} {'cy':>7}"
    if synthesis:
        header += f"  {'synthesis':>9}"
    lines.append(header)
    for key, members, boxes, area in rows:
        if not boxes:
            lines.append(f"{names[key]:<26} {0:>6}")
            continue
        named = sum(1 for name in members if sources[name] == "named")
        voted = sum(1 for name in members if sources[name] == "inferred")
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        cx = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        cy = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        line = f"{names[key]:<26} {len(boxes):>6} {named:>6} {voted:>6} {area:>9.0f} {100 * area / total_area:>5.1f}%  " \
               f"{x0:>7.1f} {y0:>7.1f} {x1:>7.1f} {y1:>7.1f}  {cx:>7.1f} {cy:>7.1f}"
        if synthesis:
            line += f"  {synthesis.get(key, 0):>9}" if key != NO_UNIT[0] else f"  {'-':>9}"
        lines.append(line)
    total_cells = sum(len(boxes) for _, _, boxes, _ in rows)
    lines.append(f"{'total':<26} {total_cells:>6} {'':>6} {'':>6} {total_area:>9.0f}")
    lines.append("")
    unreached = sum(1 for source in sources.values() if source == "unreached")
    if unreached:
        lines.append(f"{unreached} synthesized cells reach no named cell or net and are counted as no unit.")
    if synthesis:
        lines.append("The synthesis column counts cells by unit in the synthesis run that keeps the hierarchy, before")
        lines.append("placement and repair.")
    lines.append("")
    lines.append(f"{'SRAM':<28} {'master':<34} {'group':<22} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7}")
    for name in sorted(design["components"]):
        if not is_macro(design, name):
            continue
        box = cell_box(design, sizes, name)
        lines.append(f"{name:<28} {design['components'][name][0]:<34} {names.get(units.get(name), 'No unit'):<22} "
                     f"{box[0]:>7.1f} {box[1]:>7.1f} {box[2]:>7.1f} {box[3]:>7.1f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def is_macro(design, name):
    return design["components"][name][0] in MACRO_MASTERS


def draw(path, width, def_path, design, sizes, units, sources):
    die = [value / design["units"] for value in design["die"]]
    die_width = die[2] - die[0]
    scale = 1000
    margin = die_width * 0.02
    row = die_width * 0.028
    legend_rows = 4
    image_box = db.DBox(die[0] - margin, die[1] - margin - row * (legend_rows + 1.6),
                        die[2] + margin, die[3] + margin + row * 1.4)

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell(design["name"])
    view.select_cell(top.cell_index(), index)

    def layer(number, fill, frame, pattern, line_width=1):
        index = layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
        return index

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))

    def label(target, text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        shape = db.Text(text, db.Trans(db.Vector(round(x * scale), round(y * scale))))
        shape.halign = halign
        shape.valign = valign
        top.shapes(target).insert(shape)

    # CORE AND CELLS
    # Layers are drawn in order. The unitless layer follows the units because most of its cells
    # are narrower than a pixel and would otherwise be painted over by their neighbours.
    outline = layer(1, 0xF4F4F4, 0x606060, 0)
    top.shapes(outline).insert(box(*die))
    colours = {key: colour for key, _, _, colour in GROUPS}
    colours[NO_UNIT[0]] = NO_UNIT[2]
    cell_layers = {}
    for number, key in enumerate([group[0] for group in GROUPS] + [NO_UNIT[0]]):
        cell_layers[key] = layer(10 + number, colours[key], colours[key], 0, 0)
    for name, unit in units.items():
        if is_macro(design, name):
            continue
        top.shapes(cell_layers[unit]).insert(box(*cell_box(design, sizes, name)))

    # SRAMS
    # Each SRAM is filled with a pale tint of its unit colour.
    def tint(colour):
        red, green, blue = (colour >> 16) & 255, (colour >> 8) & 255, colour & 255
        return (round(red + (255 - red) * 0.75) << 16) | (round(green + (255 - green) * 0.75) << 8) | \
            round(blue + (255 - blue) * 0.75)

    sram_layers = {}
    sram_labels = []
    for name in sorted(design["components"]):
        if not is_macro(design, name):
            continue
        unit = units.get(name, NO_UNIT[0])
        if unit not in sram_layers:
            sram_layers[unit] = layer(50 + len(sram_layers), tint(colours[unit]), 0x000000, 0, 2)
        x0, y0, x1, y1 = cell_box(design, sizes, name)
        top.shapes(sram_layers[unit]).insert(box(x0, y0, x1, y1))
        master = design["components"][name][0]
        shape = re.search(r"_(\d+P)_(\d+x\d+)_", master)
        text = f"{name.rsplit('.u_macro', 1)[0]}  {shape.group(2)} {shape.group(1)}" if shape else name
        sram_labels.append((text, (x0 + x1) / 2, (y0 + y1) / 2))
    texts = layer(90, 0x000000, 0x000000, 1)
    for text, x, y in sram_labels:
        label(texts, text, x, y, db.HAlign.HAlignCenter)

    # PORTS
    pins = layer(91, 0x000000, 0x000000, 0)
    mark = die_width * 0.003
    for x, y in design["pins"].values():
        x /= design["units"]
        y /= design["units"]
        top.shapes(pins).insert(box(x - mark, y - mark, x + mark, y + mark))

    # TITLE AND LEGEND
    label(texts, f"{def_path}: placed cells by unit group, logic without a hierarchical name coloured by its nets",
          die[0], die[3] + margin + row * 0.6)
    entries = [(key, f"{label_text} ({', '.join(prefixes)})") for key, label_text, prefixes, _ in GROUPS]
    entries.append((NO_UNIT[0], NO_UNIT[1]))
    columns = 2
    column_width = (die_width + 2 * margin) / columns
    swatch = row * 0.55
    for position, (key, text) in enumerate(entries):
        column = position // legend_rows
        line = position % legend_rows
        x = die[0] + column * column_width
        y = die[1] - margin - row * (line + 0.9)
        top.shapes(cell_layers[key]).insert(box(x, y - swatch / 2, x + swatch * 1.6, y + swatch / 2))
        label(texts, text, x + swatch * 2.2, y)
    sram_key = next(iter(sram_layers), None)
    x = die[0] + (len(entries) // legend_rows) * column_width
    y = die[1] - margin - row * ((len(entries) % legend_rows) + 0.9)
    if sram_key is not None:
        top.shapes(sram_layers[sram_key]).insert(box(x, y - swatch / 2, x + swatch * 1.6, y + swatch / 2))
    label(texts, "SRAM, tinted in the colour of its unit", x + swatch * 2.2, y)

    # The side of each port group is read from the pin positions.
    sides = collections.defaultdict(collections.Counter)
    for name, (x, y) in design["pins"].items():
        x /= design["units"]
        y /= design["units"]
        group = next((group for group, pattern in PORT_GROUPS if re.match(pattern, name)), "other ports")
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[group][min(distances, key=distances.get)] += 1
    placed = [f"{group} ({' and '.join(sorted(sides[group]))})" for group in [entry[0] for entry in PORT_GROUPS] + ["other ports"]
              if group in sides]
    y = die[1] - margin - row * (legend_rows + 0.9)
    top.shapes(pins).insert(box(die[0] + swatch * 0.5, y - mark, die[0] + swatch * 0.5 + 2 * mark, y + mark))
    label(texts, "Ports: " + ", ".join(placed), die[0] + swatch * 2.2, y)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "1")
    view.set_config("text-color", "#000000")
    view.max_hier()
    height = round(width * image_box.height() / image_box.width())
    view.save_image_with_options(path, width, height, 0, 3, 0, image_box, False)
    print(f"unit picture: {path}, {width} x {height} px")


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--synthesis-units", help="cells by unit from synthesis, for comparison")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, kinds = read_lef_sizes(args.lef)
    MACRO_MASTERS.update(master for master, kind in kinds.items() if kind.startswith("BLOCK"))
    design = read_def(args.def_path)
    missing = sorted({master for master, _, _, _ in design["components"].values() if master not in sizes})
    if missing:
        sys.exit(f"unit picture: no LEF size for {', '.join(missing[:5])}")
    prefixes = {prefix: key for key, _, names, _ in GROUPS for prefix in names}
    units, sources, rounds = assign_units(design, kinds, prefixes)
    for name, source in sources.items():
        if source == "unknown":
            sys.exit(f"unit picture: {name} has neither a unit prefix nor a known name pattern")
    synthesis = read_synthesis_units(args.synthesis_units) if args.synthesis_units else None
    write_report(args.report, args.def_path, design, sizes, units, sources, rounds, synthesis)
    draw(args.image, args.width, args.def_path, design, sizes, units, sources)


if __name__ == "__main__":
    main()
