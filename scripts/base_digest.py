#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys

MISS_LIMIT = 10
DIGESTS_PER_LINE = 8
SECTIONS = {b"VIAS", b"NONDEFAULTRULES", b"REGIONS", b"COMPONENTMASKSHIFT", b"COMPONENTS", b"PINS", b"PINPROPERTIES",
            b"BLOCKAGES", b"SLOTS", b"FILLS", b"SPECIALNETS", b"NETS", b"SCANCHAINS", b"GROUPS", b"STYLES",
            b"PROPERTYDEFINITIONS"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


# DEF
# A line whose first character other than a blank is '#' is a DEF comment, where writers put
# dates and their own versions. Those lines are left out of every DEF digest and counted.
# Each section gets a digest of its own, and the lines outside the sections (header, rows,
# tracks, grid) share one under OTHER.
def read_def(path):
    whole = hashlib.sha256()
    sections = collections.OrderedDict([("OTHER", hashlib.sha256())])
    counts = {}
    excluded = 0
    current = None
    component_lines = []
    with open(path, "rb") as stream:
        for raw in stream:
            if raw.lstrip().startswith(b"#"):
                excluded += 1
                continue
            whole.update(raw)
            words = raw.split()
            if current is None and len(words) == 3 and words[0] in SECTIONS and words[2] == b";":
                current = words[0].decode()
                if current in sections:
                    raise CheckError("%s: section %s appears twice" % (path, current))
                sections[current] = hashlib.sha256()
                counts[current] = int(words[1])
            sections[current or "OTHER"].update(raw)
            if current == "COMPONENTS":
                component_lines.append(raw.decode())
            if current is not None and words == [b"END", current.encode()]:
                current = None
    if current is not None:
        raise CheckError("%s: section %s has no END line" % (path, current))
    if "COMPONENTS" not in sections:
        raise CheckError("%s: no COMPONENTS section" % path)
    instances = parse_components(path, component_lines, counts["COMPONENTS"])
    return {
        "sha256": whole.hexdigest(),
        "excluded": excluded,
        "sections": [(name, digest.hexdigest(), counts.get(name)) for name, digest in sections.items()],
        "instances": instances,
    }


# Each instance becomes one line of name, master, status, place and orientation. An
# unplaced instance has no place.
def parse_components(path, lines, declared):
    words = " ".join(lines[1:]).split()
    if words[-2:] != ["END", "COMPONENTS"]:
        raise CheckError("%s: COMPONENTS does not end with END COMPONENTS" % path)
    words = words[:-2]
    instances = {}
    statement = []
    for word in words:
        if word != ";":
            statement.append(word)
            continue
        if len(statement) < 3 or statement[0] != "-":
            raise CheckError("%s: cannot read component '%s'" % (path, " ".join(statement)))
        name, master = statement[1], statement[2]
        status, place, orientation = "UNPLACED", "", ""
        for index, word in enumerate(statement):
            if word == "+" and index + 1 < len(statement) and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
                status = statement[index + 1]
                fields = statement[index + 2:index + 7]
                if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                    raise CheckError("%s: cannot read the place of %s" % (path, name))
                place, orientation = "%s %s" % (fields[1], fields[2]), fields[4]
        if name in instances:
            raise CheckError("%s: instance %s appears twice" % (path, name))
        instances[name] = " ".join(word for word in (name, master, status, place, orientation) if word)
        statement = []
    if statement:
        raise CheckError("%s: component '%s' has no closing ';'" % (path, " ".join(statement)))
    if len(instances) != declared:
        raise CheckError("%s: COMPONENTS declares %d instances and holds %d" % (path, declared, len(instances)))
    return instances


def short_digest(line):
    return hashlib.sha256(line.encode()).hexdigest()[:8]


# RECORD
def describe(def_path, gds_path, layout_threads):
    layout = read_def(def_path)
    instances = layout["instances"]
    table = hashlib.sha256()
    for name in sorted(instances):
        table.update((instances[name] + "\n").encode())
    gds = hashlib.sha256()
    size = 0
    with open(gds_path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            gds.update(block)
            size += len(block)
    masters = collections.Counter(line.split()[1] for line in instances.values())
    statuses = collections.Counter(line.split()[2] for line in instances.values())
    values = collections.OrderedDict()
    values["layout_threads"] = str(layout_threads)
    values["def_sha256"] = layout["sha256"]
    values["def_comment_lines_excluded"] = str(layout["excluded"])
    for name, digest, count in layout["sections"]:
        values["def_section %s" % name] = digest if count is None else "%s %d" % (digest, count)
    values["gds_sha256"] = gds.hexdigest()
    values["gds_bytes"] = str(size)
    values["instances_sha256"] = table.hexdigest()
    values["instances"] = str(len(instances))
    for status in sorted(statuses):
        values["instances %s" % status] = str(statuses[status])
    for master in sorted(masters):
        values["master %s" % master] = str(masters[master])
    digests = sorted(short_digest(line) for line in instances.values())
    return values, instances, digests


def write(arguments):
    values, _, digests = describe(arguments.def_file, arguments.gds, arguments.layout_threads)
    digest_lines = [" ".join(digests[start:start + DIGESTS_PER_LINE])
                    for start in range(0, len(digests), DIGESTS_PER_LINE)]
    digest_text = "".join(line + "\n" for line in digest_lines)
    generated = "# Generated by '%s' from %s and %s. Do not edit.\n" % (arguments.command, arguments.def_file,
                                                                        arguments.gds)
    with open(arguments.instances, "w") as stream:
        stream.write(generated)
        stream.write("# The first 8 hex digits of the SHA-256 of each instance line, sorted.\n")
        stream.write(digest_text)
    values["instance_digests_sha256"] = hashlib.sha256(digest_text.encode()).hexdigest()
    with open(arguments.record, "w") as stream:
        stream.write(generated)
        for key, value in values.items():
            stream.write("%s = %s\n" % (key, value))
    print("base record: %s and %s, %s instances" % (arguments.record, arguments.instances, values["instances"]))


def read_record(path):
    values = collections.OrderedDict()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"([a-z_0-9]+(?: \S+)?) = (\S.*)", line)
            if not match:
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line))
            values[match.group(1)] = match.group(2)
    for key in ("layout_threads", "def_sha256", "gds_sha256", "instances_sha256", "instances",
                "instance_digests_sha256"):
        if key not in values:
            raise CheckError("%s: no %s line" % (path, key))
    return values


def read_instance_digests(path, expected):
    digest_lines = []
    digests = collections.Counter()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if not words or any(not re.fullmatch(r"[0-9a-f]{8}", word) for word in words):
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line.rstrip()))
            digest_lines.append(line)
            digests.update(words)
    if hashlib.sha256("".join(digest_lines).encode()).hexdigest() != expected:
        raise CheckError("%s does not belong to the record: its digest differs from instance_digests_sha256" % path)
    return digests


# TOOL VERSIONS
# The tool notes hold one list-table row per tool under their Versions heading, the tool's
# name in the first cell and its version line in double back-quotes in the second.
def read_tool_notes(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^Versions\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n|\Z)", text, re.M | re.S)
    if not match:
        raise CheckError("%s: no Versions section" % path)
    notes = collections.OrderedDict()
    for name, version in re.findall(r"^\s*\* - (\S+)\n\s+- ``([^`]+)``", match.group(1), re.M):
        if name == "Tool":
            continue
        notes[name] = version
    if not notes:
        raise CheckError("%s: no tool rows in the Versions table" % path)
    return notes


def read_tool_versions(path):
    versions = collections.OrderedDict()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = re.fullmatch(r"([A-Za-z0-9_.-]+)=(\S.*)", line)
            if not match:
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line))
            versions[match.group(1)] = match.group(2)
    if not versions:
        raise CheckError("%s is empty" % path)
    return versions


def compare_versions(notes, installed):
    misses = []
    for name, version in notes.items():
        if name not in installed:
            misses.append("MISS: %s is in the tool notes, but its version was not read" % name)
        elif installed[name] != version:
            misses.append("MISS: version of %s is '%s', the tool notes give '%s'" % (name, installed[name], version))
    for name in installed:
        if name not in notes:
            misses.append("MISS: %s has no version in the tool notes" % name)
    return misses


# CHECK
def check(arguments):
    misses = compare_versions(read_tool_notes(arguments.tool_notes), read_tool_versions(arguments.tool_versions))
    record = read_record(arguments.record)
    recorded_digests = read_instance_digests(arguments.instances, record["instance_digests_sha256"])
    values, instances, _ = describe(arguments.def_file, arguments.gds, arguments.layout_threads)
    for key, value in values.items():
        if key not in record:
            misses.append("MISS: %s = %s is not in the record" % (key, value))
        elif record[key] != value:
            misses.append("MISS: %s = %s, the record gives %s" % (key, value, record[key]))
    for key in record:
        if key not in values and key != "instance_digests_sha256":
            misses.append("MISS: %s of the record is not in the rebuilt base" % key)

    # Instances that no recorded instance equals are named, in the order of their names.
    unmatched = []
    for name in sorted(instances):
        digest = short_digest(instances[name])
        if recorded_digests[digest]:
            recorded_digests[digest] -= 1
        else:
            unmatched.append(instances[name])
    for line in unmatched[:MISS_LIMIT]:
        misses.append("MISS: instance %s is not in the record" % line)
    if len(unmatched) > MISS_LIMIT:
        misses.append("MISS: %d more instances are not in the record" % (len(unmatched) - MISS_LIMIT))
    left = sum(recorded_digests.values())
    if left:
        misses.append("MISS: %d recorded instances are not in the rebuilt base" % left)

    for line in misses:
        print(line)
    if misses:
        print("base check: FAIL (%d differences; %d instances differ)" % (len(misses), len(unmatched)))
        return 1
    print("base check: PASS (%s instances, DEF, GDS and tool versions as recorded)" % values["instances"])
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command_name", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--gds", required=True)
        command.add_argument("--layout-threads", required=True, type=int)
        command.add_argument("--record", required=True)
        command.add_argument("--instances", required=True)
    commands.choices["write"].add_argument("--command", required=True)
    commands.choices["check"].add_argument("--tool-versions", required=True)
    commands.choices["check"].add_argument("--tool-notes", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command_name == "write":
            write(arguments)
            return 0
        return check(arguments)
    except (CheckError, OSError, ValueError) as error:
        print("base check: FAIL (%s)" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
