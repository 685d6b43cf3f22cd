#!/usr/bin/env python3
"""Compare a block's Liberty timing views with those of an earlier release, port by port and arc by arc."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("CORNER", "REFERENCE", "VIEW"),
                    help="a corner, the earlier release's view of it and the new view")
parser.add_argument("--cell", default="wigeon_demod")
parser.add_argument("--report", help="file for the summary, the misses and every value difference")
args = parser.parse_args()


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def label(self):
        return f"{self.kind}({','.join(self.names)})"


# PARSER
# One statement a line, as the timing model writer puts it, with a trailing backslash joining
# the rows of a table. A line of any other form stops the comparison of that view.
OPEN = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*;?\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
WORD = re.compile(r'\s*("([^"]*)"|[^,"\s][^,]*?)\s*(?:,|$)')


def split_words(text):
    words = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = WORD.match(text, position)
        if not match or match.end() == position:
            return None
        words.append(match.group(2) if match.group(2) is not None else match.group(1).strip())
        position = match.end()
    return words


def read_library(path, faults):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return None
    root = Group("file", [], 0)
    stack = [root]
    comment = False
    pending = ""
    pending_line = 0
    for number, line in enumerate(lines, 1):
        if comment:
            if "*/" not in line:
                continue
            line = line[line.index("*/") + 2:]
            comment = False
        line = re.sub(r"/\*.*?\*/", "", line)
        if "/*" in line:
            line = line[:line.index("/*")]
            comment = True
        if pending:
            line = pending + line.strip()
        else:
            pending_line = number
        if line.rstrip().endswith("\\"):
            pending = line.rstrip()[:-1]
            continue
        pending = ""
        if not line.strip():
            continue
        where = f"{path}:{pending_line}"
        if match := OPEN.match(line):
            names = split_words(match.group(2))
            if names is None:
                faults.append(f"{where}: cannot parse the group name: {line.strip()}")
                return None
            group = Group(match.group(1), names, pending_line)
            stack[-1].groups.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                faults.append(f"{where}: a closing brace without a group")
                return None
            stack.pop()
        elif match := SIMPLE.match(line):
            value = match.group(2)
            if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
                value = value[1:-1]
            stack[-1].attributes.setdefault(match.group(1), []).append(value)
        elif match := COMPLEX.match(line):
            words = split_words(match.group(2))
            if words is None:
                faults.append(f"{where}: cannot parse the values: {line.strip()}")
                return None
            stack[-1].attributes.setdefault(match.group(1), []).append(words)
        else:
            faults.append(f"{where}: cannot parse: {line.strip()}")
            return None
    if comment or pending or len(stack) != 1:
        faults.append(f"{path}: ends inside a {'comment' if comment else 'statement' if pending else 'group'}")
        return None
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or len(root.groups) != 1:
        faults.append(f"{path}: holds {len(libraries)} library groups and {len(root.groups) - len(libraries)} others")
        return None
    return libraries[0]


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def numbers(words, where, faults):
    values = []
    for word in words:
        for part in word.split(","):
            value = number(part)
            if value is None:
                faults.append(f"{where}: '{part.strip()}' is no number")
                return None
            values.append(value)
    return values


# TABLES
# A table's axes come from its template unless the table names its own.
def table_axes(table, templates, where, faults):
    template = table.names[0] if table.names else ""
    variables = []
    axes = []
    if template != "scalar":
        if template not in templates:
            faults.append(f"{where}: template {template} is not in the library")
            return None
        source = templates[template]
        for index in (1, 2, 3):
            variable = source.attributes.get(f"variable_{index}")
            if not variable:
                break
            axis = table.attributes.get(f"index_{index}") or source.attributes.get(f"index_{index}")
            if not axis:
                faults.append(f"{where}: no index_{index} for {variable[0]}")
                return None
            values = numbers(axis[0], where, faults)
            if values is None:
                return None
            variables.append(variable[0])
            axes.append(values)
    rows = table.attributes.get("values")
    if not rows or len(rows) != 1:
        faults.append(f"{where}: {len(rows or [])} values statements")
        return None
    values = [numbers([row], where, faults) for row in rows[0]]
    if any(row is None for row in values):
        return None
    if len(axes) == 2:
        if len(values) != len(axes[0]) or any(len(row) != len(axes[1]) for row in values):
            faults.append(f"{where}: {len(values)} rows for {len(axes[0])} x {len(axes[1])} points")
            return None
        grid = values
    else:
        flat = [value for row in values for value in row]
        size = len(axes[0]) if axes else 1
        if len(axes) > 2 or len(flat) != size:
            faults.append(f"{where}: {len(flat)} values for {size} points")
            return None
        grid = [flat]
    return variables, axes, grid


def segment(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    for index in range(len(axis) - 2, -1, -1):
        if value >= axis[index] or index == 0:
            break
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


# The reference at a point of the new table, between its own grid points where the axes differ,
# and beyond its ends by the last segment, as a timer reads a table.
def evaluate(variables, axes, grid, point):
    if not axes:
        return grid[0][0]
    if len(axes) == 1:
        row = grid[0]
        index, weight = segment(axes[0], point[0])
        if len(row) == 1:
            return row[0]
        return row[index] + weight * (row[index + 1] - row[index])
    first, weight_1 = segment(axes[0], point[0])
    second, weight_2 = segment(axes[1], point[1])
    def at(i, j):
        return grid[min(i, len(grid) - 1)][min(j, len(grid[0]) - 1)]
    low = at(first, second) + weight_2 * (at(first, second + 1) - at(first, second))
    high = at(first + 1, second) + weight_2 * (at(first + 1, second + 1) - at(first + 1, second))
    return low + weight_1 * (high - low)


# ARCS
ARC_KINDS = (("setup", "setup"), ("hold", "hold"), ("recovery", "recovery"), ("removal", "removal"),
             ("rising_edge", "clock-to-output"), ("falling_edge", "clock-to-output"),
             ("combinational", "combinational"), ("three_state", "three-state"),
             ("min_clock_tree_path", "clock tree"), ("max_clock_tree_path", "clock tree"),
             ("min_pulse_width", "pulse width"), ("minimum_period", "period"))


def arc_kind(timing_type, table):
    kind = next((name for prefix, name in ARC_KINDS if timing_type.startswith(prefix)), timing_type)
    return f"{kind} transition" if "transition" in table else kind


# Early clock-to-output times stand in the group with an sdf_cond, so that condition is part of
# the arc's name, beside the related pin, the type and any when condition.
def arcs_of(pin):
    found = {}
    for timing in pin.groups:
        if timing.kind != "timing":
            continue
        attributes = timing.attributes
        related = attributes.get("related_pin", ["-"])[0]
        timing_type = attributes.get("timing_type", ["combinational"])[0]
        name = f"{related} {timing_type}"
        if "sdf_cond" in attributes:
            name += " early"
        if "when" in attributes:
            name += f" when {attributes['when'][0]}"
        label = name
        count = 2
        while label in found:
            label = f"{name} #{count}"
            count += 1
        found[label] = timing
    return found


def ports_of(cell):
    found = {}
    for group in cell.groups:
        if group.kind in ("pin", "pg_pin") and group.names:
            found[f"{group.kind} {group.names[0]}"] = group
        elif group.kind == "bus" and group.names:
            found[f"bus {group.names[0]}"] = group
            for member in group.groups:
                if member.kind == "pin" and member.names:
                    found[f"pin {member.names[0]}"] = member
    return found


# COMPARISON
class Corner:
    def __init__(self, name):
        self.name = name
        self.misses = []
        self.differences = []
        self.worst = {}
        self.counts = {"ports": 0, "arcs": 0, "tables": 0, "points": 0, "attributes": 0, "interpolated": 0}
        self.arc_counts = {}
        self.texts = []

    def miss(self, text):
        self.misses.append(f"{self.name} {text}")

    def difference(self, kind, where, reference, view, note=""):
        change = view - reference
        if change == 0:
            return
        self.differences.append((kind, where, reference, view, change, note))
        if kind not in self.worst or abs(change) > abs(self.worst[kind][4]):
            self.worst[kind] = (kind, where, reference, view, change, note)


# Attributes with numbers are compared by value. A port's direction and clock role, and every
# attribute of the library, must be equal, while other text is listed when it differs.
STRICT = ("direction", "clock", "bus_type", "timing_type", "related_pin", "timing_sense")


def compare_attributes(corner, where, reference, view, skip=(), strict=STRICT):
    for name in sorted(set(reference.attributes) | set(view.attributes)):
        if name in skip:
            continue
        ours = view.attributes.get(name)
        theirs = reference.attributes.get(name)
        if ours is None or theirs is None:
            corner.miss(f"{where}: {name} only in the {'view' if theirs is None else 'reference'}")
            continue
        if len(ours) != len(theirs):
            corner.miss(f"{where}: {name} stated {len(ours)} times, {len(theirs)} in the reference")
            continue
        for mine, other in zip(ours, theirs):
            corner.counts["attributes"] += 1
            mine_words = mine if isinstance(mine, list) else [mine]
            other_words = other if isinstance(other, list) else [other]
            mine_values = [number(word) for word in mine_words]
            other_values = [number(word) for word in other_words]
            if len(mine_words) == len(other_words) and None not in mine_values + other_values:
                for index, (value, reference_value) in enumerate(zip(mine_values, other_values)):
                    suffix = f"[{index}]" if len(mine_values) > 1 else ""
                    if strict is None and value != reference_value:
                        corner.miss(f"{where}: {name}{suffix} is {value:g}, the reference has {reference_value:g}")
                    corner.difference(name, f"{where} {name}{suffix}", reference_value, value)
            elif mine_words != other_words:
                text = f"{where}: {name} is {', '.join(mine_words)}, the reference has {', '.join(other_words)}"
                if strict is None or name in strict:
                    corner.miss(text)
                else:
                    corner.texts.append(f"{corner.name} {text}")


def compare_table(corner, where, kind, reference, view, reference_templates, view_templates, faults):
    theirs = table_axes(reference, reference_templates, f"reference {where}", faults)
    ours = table_axes(view, view_templates, f"view {where}", faults)
    if theirs is None or ours is None:
        return
    if theirs[0] != ours[0]:
        corner.miss(f"{where}: axes {' x '.join(ours[0]) or 'scalar'}, the reference {' x '.join(theirs[0]) or 'scalar'}")
        return
    corner.counts["tables"] += 1
    variables, axes, grid = ours
    reference_axes = theirs[1]
    held = [{value: index for index, value in enumerate(axis)} for axis in reference_axes]
    for axis, (mine, other) in enumerate(zip(axes, reference_axes)):
        if mine != other:
            corner.texts.append(f"{corner.name} {where}: {variables[axis]} at {','.join(f'{value:g}' for value in mine)}, "
                                f"the reference at {','.join(f'{value:g}' for value in other)}")
    for row_index, row in enumerate(grid):
        for column_index, value in enumerate(row):
            if len(axes) == 2:
                point = (axes[0][row_index], axes[1][column_index])
            elif len(axes) == 1:
                point = (axes[0][column_index],)
            else:
                point = ()
            indices = [held[axis].get(coordinate) for axis, coordinate in enumerate(point)]
            note = ""
            if None in indices:
                reference_value = evaluate(*theirs, point)
                note = "interpolated"
                corner.counts["interpolated"] += 1
            elif len(indices) == 2:
                reference_value = theirs[2][indices[0]][indices[1]]
            elif len(indices) == 1:
                reference_value = theirs[2][0][indices[0]]
            else:
                reference_value = theirs[2][0][0]
            corner.counts["points"] += 1
            at = " ".join(f"{name}={coordinate:g}" for name, coordinate in zip(variables, point))
            corner.difference(kind, f"{where} [{at or 'scalar'}]", reference_value, value, note)


def compare_corner(name, reference_path, view_path):
    corner = Corner(name)
    faults = []
    reference = read_library(reference_path, faults)
    view = read_library(view_path, faults)
    for fault in faults:
        corner.miss(fault)
    if reference is None or view is None:
        return corner
    faults.clear()

    # LIBRARY
    # Units, thresholds and the operating point must agree, or the values mean other things.
    compare_attributes(corner, "library", reference, view, skip=("comment",), strict=None)
    for kind in ("type", "operating_conditions"):
        theirs = {group.names[0]: group for group in reference.groups if group.kind == kind and group.names}
        mine = {group.names[0]: group for group in view.groups if group.kind == kind and group.names}
        for key in sorted(set(theirs) ^ set(mine)):
            corner.miss(f"library {kind} {key} only in the {'view' if key in mine else 'reference'}")
        for key in sorted(set(theirs) & set(mine)):
            compare_attributes(corner, f"library {kind} {key}", theirs[key], mine[key], strict=None)
    templates = [{group.names[0]: group for group in library.groups if group.kind.endswith("_template") and group.names}
                 for library in (reference, view)]

    # CELL
    cells = [[group for group in library.groups if group.kind == "cell"] for library in (reference, view)]
    for side, found in zip(("reference", "view"), cells):
        if [group.names[0] for group in found if group.names] != [args.cell]:
            corner.miss(f"the {side} holds the cells {[group.names for group in found]}, not {args.cell} alone")
    if corner.misses:
        return corner
    reference_cell, view_cell = cells[0][0], cells[1][0]
    compare_attributes(corner, f"cell {args.cell}", reference_cell, view_cell)

    # PORTS
    reference_ports = ports_of(reference_cell)
    view_ports = ports_of(view_cell)
    for key in sorted(set(reference_ports) - set(view_ports)):
        corner.miss(f"{key} of the reference is missing")
    for key in sorted(set(view_ports) - set(reference_ports)):
        corner.miss(f"{key} is not in the reference")
    for key in sorted(set(reference_ports) & set(view_ports)):
        theirs = reference_ports[key]
        ours = view_ports[key]
        corner.counts["ports"] += key.startswith("pin ")
        compare_attributes(corner, key, theirs, ours)
        unknown = [group.label() for group in ours.groups + theirs.groups if group.kind not in ("timing", "pin")]
        if unknown:
            corner.miss(f"{key}: groups that the comparison does not read: {', '.join(sorted(set(unknown)))}")

        # TIMING ARCS
        reference_arcs = arcs_of(theirs)
        view_arcs = arcs_of(ours)
        pin = key.split(" ", 1)[1]
        for arc in sorted(set(reference_arcs) - set(view_arcs)):
            corner.miss(f"arc {pin} {arc} of the reference is missing")
        for arc in sorted(set(view_arcs) - set(reference_arcs)):
            corner.miss(f"arc {pin} {arc} is not in the reference")
        for arc in sorted(set(reference_arcs) & set(view_arcs)):
            corner.counts["arcs"] += 1
            where = f"{pin} {arc}"
            timing_type = view_arcs[arc].attributes.get("timing_type", ["combinational"])[0]
            compare_attributes(corner, where, reference_arcs[arc], view_arcs[arc])
            reference_tables = {group.kind: group for group in reference_arcs[arc].groups}
            view_tables = {group.kind: group for group in view_arcs[arc].groups}
            for table in sorted(set(reference_tables) ^ set(view_tables)):
                corner.miss(f"{where}: table {table} only in the {'view' if table in view_tables else 'reference'}")
            for table in sorted(set(reference_tables) & set(view_tables)):
                kind = arc_kind(timing_type, table)
                corner.arc_counts[kind] = corner.arc_counts.get(kind, 0) + 1
                compare_table(corner, f"{where} {table}", kind, reference_tables[table], view_tables[table],
                              templates[0], templates[1], faults)
    for fault in faults:
        corner.miss(fault)
    return corner


# REPORT
corners = [compare_corner(*entry) for entry in args.view]
summary = []
details = []
misses = [miss for corner in corners for miss in corner.misses]
for corner, (name, reference_path, view_path) in zip(corners, args.view):
    counts = corner.counts
    summary.append(f"{name}: {reference_path} against {view_path}")
    summary.append(f"{name}: {counts['ports']} pins, {counts['arcs']} timing arcs, {counts['tables']} tables, "
                   f"{counts['points']} table points ({counts['interpolated']} of them interpolated in the reference), "
                   f"{counts['attributes']} attributes; {len(corner.differences)} values differ, {len(corner.misses)} misses")
    if corner.arc_counts:
        summary.append(f"{name}: tables by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(corner.arc_counts.items())))
    for kind, where, reference, view, change, note in sorted(corner.worst.values(), key=lambda entry: -abs(entry[4])):
        summary.append(f"{name}: largest {kind} difference {change:+.5f} at {where}: reference {reference:.5f}, "
                       f"view {view:.5f}{' (' + note + ')' if note else ''}")
    for kind, where, reference, view, change, note in corner.differences:
        details.append(f"{name:<5} {kind:<26} {reference:>10.5f} {view:>10.5f} {change:>+10.5f}  {where}"
                       f"{'  (' + note + ')' if note else ''}")

verdict = f"Liberty view comparison: {'FAIL (%d misses)' % len(misses) if misses else 'PASS'}"
texts = [text for corner in corners for text in corner.texts]
summary.append(f"text attributes and table axes that differ: {len(texts)}, listed in the report")
lines = summary + [f"MISS: {miss}" for miss in misses] + [verdict]
print("\n".join(lines))
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n\n")
        report.write("\n".join(f"text: {text}" for text in texts) + "\n\n")
        report.write(f"{'corner':<5} {'kind':<26} {'reference':>10} {'view':>10} {'change':>10}  where\n")
        report.write("\n".join(details) + "\n")
sys.exit(1 if misses else 0)
