#!/usr/bin/env python3
import argparse
import collections
import json
import os

import power_netlist as netlist

KINDS = ["registers", "SRAM", "clock buffers", "clock gates", "clock logic", "other logic"]
TOLERANCE = 0.02


def table(headers, rows, align=None):
    align = align or ["<"] + [">"] * (len(headers) - 1)
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(f"{str(value):{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    netlist.add_arguments(parser)
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    signoff_mw = netlist.read_power_mw(report_path)
    report = json.load(open(report_path))
    rows, faults = netlist.read_instances(os.path.join(args.run, "power", "instances.tsv"))
    cells, instances, nets, clock, units = netlist.load(args)

    # CLASSIFY
    kinds = {}
    for name, row in rows.items():
        kind = netlist.kind_of(name, row["cell"], cells, clock)
        if kind is None:
            faults.append(f"instance {name}: cell {row['cell']} is in no Liberty file, so it has no kind")
            continue
        if name not in instances:
            if cells[row["cell"]]["outputs"]:
                faults.append(f"instance {name} ({row['cell']}) is not in the netlist {args.netlist}")
            units[name] = "physical cells"
        kinds[name] = kind
    for name in instances:
        if name not in rows:
            faults.append(f"instance {name} of the netlist has no row in the power table")

    # SUMS
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    register_units = collections.defaultdict(lambda: collections.Counter())
    register_power = collections.defaultdict(float)
    leakage = total = 0.0
    for name, kind in kinds.items():
        row = rows[name]
        key = f"SRAM {name}" if kind == "SRAM" else kind
        by_kind[key][0] += 1
        by_kind[key][1] += row["internal"] + row["switching"]
        leakage += row["leakage"]
        total += row["total"]
        unit = units.get(name, "top level")
        by_unit[unit][kind] += row["total"]
        by_unit[unit]["all"] += row["total"]
        if kind == "registers":
            cell = cells[row["cell"]]
            flavour = "latches" if cell["latch"] else "scan flops" if "SCE" in cell["pins"] else "flops"
            register_units[unit][flavour] += 1
            register_power[unit] += row["total"]

    lines = [f"Power of {report.get('name', '?')} from {args.run}",
             f"window of {netlist.window_ns(report['figures']) / 1e6:.3f} ms, netlist {args.netlist}", ""]

    # BY KIND
    body = []
    for kind in KINDS:
        if kind == "SRAM":
            srams = sorted(key for key in by_kind if key.startswith("SRAM "))
            count = sum(by_kind[key][0] for key in srams)
            power = sum(by_kind[key][1] for key in srams)
            body.append(["SRAMs", count, mw(power), f"{power / total:.1%}"])
            body += [[f"  {key[5:]}", by_kind[key][0], mw(by_kind[key][1]), f"{by_kind[key][1] / total:.1%}"]
                     for key in srams]
        elif kind in by_kind or kind != "clock logic":
            count, power = by_kind.get(kind, [0, 0.0])
            body.append([kind[0].upper() + kind[1:], count, mw(power), f"{power / total:.1%}"])
    body.append(["Leakage (every cell)", "", mw(leakage), f"{leakage / total:.1%}"])
    body.append(["Total", len(kinds), mw(total), ""])
    body.append(["Sign-off power_mw", "", f"{signoff_mw:.3f}", f"{total * 1e3 / signoff_mw - 1:+.2%}"])
    lines += ["Power by cell kind (mW, internal and switching, leakage apart)", "",
              table(["Kind", "Cells", "mW", "Share"], body), ""]

    figures = report["figures"]
    pairs = [("sequential_power_mw", ["registers"]), ("macro_power_mw", ["SRAM"]),
             ("clock_power_mw", ["clock buffers", "clock gates", "clock logic"]),
             ("combinational_power_mw", ["other logic"])]
    body = []
    for figure, group in pairs:
        ours = sum(rows[name]["total"] for name, kind in kinds.items() if kind in group)
        body.append([figure, f"{figures.get(figure, float('nan')):.3f}", mw(ours)])
    lines += ["Sign-off's own groups against the kinds above (mW, leakage included)", "",
              table(["Sign-off figure", "Sign-off", "This table"], body), ""]

    buffers = [name for name, kind in kinds.items() if kind == "clock buffers"]
    named = sum(name.startswith("clkbuf_") for name in buffers)
    lines += [f"Clock buffers are the buffers and inverters on nets that the clock ports reach through "
              f"buffers, inverters and clock gates: {len(buffers)} cells, of which {named} are named clkbuf_*. "
              f"Clock gates are the cells with a clock_gating_integrated_cell in the Liberty, registers "
              f"those with a flop or latch.", ""]

    # BY UNIT
    body = []
    for unit, sums in sorted(by_unit.items(), key=lambda item: -item[1]["all"]):
        if sums["all"] < 1e-6:
            continue
        flops = sum(register_units.get(unit, {}).values())
        body.append([unit, flops, mw(sums["registers"]), mw(sums["SRAM"]), mw(sums["clock buffers"] + sums["clock logic"]),
                     mw(sums["clock gates"]), mw(sums["other logic"]), mw(sums["all"])])
    lines += ["Power by unit (mW, leakage included, units above 1 uW)", "",
              table(["Unit", "Registers", "Registers mW", "SRAM", "Clock buffers", "Clock gates", "Other logic", "Total"],
                    body), ""]

    body = []
    for unit, count in sorted(register_units.items(), key=lambda item: -register_power[item[0]]):
        flops = sum(count.values())
        body.append([unit, count["scan flops"], count["flops"], count["latches"], mw(register_power[unit]),
                     f"{register_power[unit] / flops * 1e6:.2f}"])
    lines += ["Registers by unit and kind", "",
              table(["Unit", "Scan flops", "Flops", "Latches", "mW", "uW each"], body), ""]

    # CHECKS
    difference = total * 1e3 / signoff_mw - 1
    if abs(difference) > TOLERANCE:
        faults.append(f"the instances add up to {total * 1e3:.3f} mW, {difference:+.2%} from sign-off's "
                      f"power_mw {signoff_mw:.3f}, beyond {TOLERANCE:.0%}")
    lines += [f"MISS: {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f"MISS: {len(faults) - 40} more")
    lines.append(f"power table: {'FAIL' if faults else 'PASS'}, {total * 1e3:.3f} mW against power_mw {signoff_mw:.3f} "
                 f"({difference:+.2%}), {len(faults)} faults")
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.run, "power_table.rst"), "w").write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    raise SystemExit(netlist.main_guard(main, "power table"))
