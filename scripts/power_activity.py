#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re

import power_netlist as netlist
from power_table import mw, table


def duty_of(activity, key, faults):
    if key not in activity:
        faults.append(f"no activity for pin {key}")
        return 0.0, 0.0
    return activity[key]


def main():
    parser = argparse.ArgumentParser()
    netlist.add_arguments(parser)
    parser.add_argument("--channels", type=int, required=True)
    parser.add_argument("--steps", type=int, required=True)
    parser.add_argument("--states", type=int, default=64)
    parser.add_argument("--acs-units", type=int, required=True)
    parser.add_argument("--writes-per-step", type=int, required=True,
                        help="survivor writes a trellis step: one per ACS group in release 1.3, one whole word from 1.4")
    parser.add_argument("--survivor-macros", type=int, default=2, choices=(1, 2),
                        help="SRAMs that hold the two survivor banks: one each, or both halves of one")
    args = parser.parse_args()

    faults = []
    report = json.load(open(netlist.need_file(os.path.join(args.run, "report.json"))))
    figures = report["figures"]
    window_s = netlist.window_ns(figures) * 1e-9
    activity = netlist.read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    rows, row_faults = netlist.read_instances(os.path.join(args.run, "power", "instances.tsv"))
    faults += row_faults
    cells, instances, nets, clock, units = netlist.load(args)
    power = lambda name: rows[name]["total"] if name in rows else 0.0

    log = open(netlist.need_file(os.path.join(args.run, "activity", "run.log"))).read()
    frames = len(set(re.findall(r"^\[[\d.]+ ns\] frame (\d+): \d+ bits in", log, re.M)))
    if frames == 0:
        raise netlist.Fault("the bench log names no decoded frame")
    cycles = {}
    for port in set(clock["domain"].values()):
        toggles, _ = duty_of(activity, port, faults)
        cycles[port] = toggles / 2 * window_s

    lines = [f"Activity of {report.get('name', '?')} from {args.run}",
             f"window {window_s * 1e3:.3f} ms, {frames} decoded frames, "
             + ", ".join(f"{port} {count:,.0f} cycles" for port, count in sorted(cycles.items())), ""]

    # SRAM ACCESSES
    body = []
    survivor = []
    for name in sorted(name for name, instance in instances.items() if cells[instance["cell"]]["macro"]):
        pins = instances[name]["pins"]
        for port in ("A", "B"):
            if f"{port}_MEN" not in pins:
                continue
            missing = [pin for pin in ("CLK", "MEN", "WEN") if f"{port}_{pin}" not in cells[instances[name]["cell"]]["pins"]]
            if missing:
                faults.append(f"{instances[name]['cell']} has no pin {port}_{missing[0]} in its Liberty")
            domain = clock["domain"].get(pins.get(f"{port}_CLK"))
            if domain is None:
                faults.append(f"{name}.{port}_CLK is on no clock net")
                continue
            _, enable = duty_of(activity, f"{name}.{port}_MEN", faults)
            _, write = duty_of(activity, f"{name}.{port}_WEN", faults)
            enabled = enable * cycles[domain]
            writes = write * cycles[domain]
            # A write enable high outside the memory enable would count idle cycles as writes.
            if write > enable + 1e-9:
                faults.append(f"{name}.{port}_WEN is high for a share of {write:.4f}, more than {port}_MEN's "
                              f"{enable:.4f}, so writes cannot be counted from its duty")
            energy = power(name) * window_s / (enabled if enabled else 1) * 1e12
            body.append([name.removesuffix(".u_macro"), port, domain, f"{enable:.4f}", f"{enabled:,.0f}",
                         f"{write:.4f}", f"{writes:,.0f}", f"{enabled - writes:,.0f}", f"{enabled / frames:,.0f}",
                         f"{writes / frames:,.0f}", mw(power(name)) if port == "A" else "", f"{energy:.1f}" if port == "A" else ""])
            if ".survivor" in name:
                survivor.append((name, enabled, writes))
    lines += ["SRAM accesses (writes are cycles with the write enable high, which the RTL asserts only "
              "with the memory enable)", "",
              table(["SRAM", "Port", "Clock", "MEN duty", "Enabled", "WEN duty", "Writes", "Reads", "Enabled/frame",
                     "Writes/frame", "mW", "pJ/enabled"], body), ""]

    # SURVIVOR SCHEDULE
    groups = args.states // args.acs_units
    blocks = args.channels // args.survivor_macros
    writes = args.writes_per_step
    scheduled_writes = frames * blocks * args.steps * writes
    scheduled_enabled = frames * blocks * args.steps * (writes + 1)
    if writes == groups:
        step = (f"{groups} masked writes (one per ACS group, {args.states} states over {args.acs_units} units)")
    else:
        step = (f"{writes} write{'s' if writes != 1 else ''} of the whole word (the {groups} ACS groups' decisions "
                f"held until the last)")
    if args.survivor_macros == 2:
        holder, each = "survivor bank", "a bank"
        sharing = f"{args.channels} channels a frame alternate between the two banks, so {blocks} blocks"
    else:
        holder, each = "survivor SRAM", "an SRAM"
        sharing = f"the two banks are the halves of one SRAM, so all {blocks} blocks"
    lines += [f"Schedule of a {holder}: {sharing} of {args.steps} steps {each} a frame. A step is {step} and 1 "
              f"traceback read, so {blocks * args.steps * (writes + 1):,} enabled cycles and "
              f"{blocks * args.steps * writes:,} writes {each} a frame, {scheduled_enabled:,} and "
              f"{scheduled_writes:,} over {frames} frames.", ""]
    body = [[name.removesuffix(".u_macro"), f"{enabled:,.0f}", f"{scheduled_enabled:,}",
             f"{enabled / scheduled_enabled - 1:+.2%}", f"{writes:,.0f}", f"{scheduled_writes:,}",
             f"{writes / scheduled_writes - 1:+.2%}"] for name, enabled, writes in survivor]
    lines += [table(["Bank", "Enabled", "Schedule", "Difference", "Writes", "Schedule", "Difference"], body), ""]

    # CLOCK GATES
    gates = [name for name, instance in instances.items() if cells[instance["cell"]]["clock_gate"]]
    gate_of = {}
    behind = collections.defaultdict(lambda: collections.Counter())
    behind_power = collections.defaultdict(lambda: collections.defaultdict(float))
    memories = collections.defaultdict(set)
    for net, loads in clock["sinks"].items():
        for sink in loads:
            gate = clock["parent_gate"][net]
            if cells[instances[sink]["cell"]]["macro"]:
                memories[gate].add(sink)
                continue
            gate_of[sink] = gate
            behind[gate]["registers"] += 1
            behind_power[gate]["registers"] += power(sink)
    for name, domain in clock["cells"].items():
        upstream = clock["parent_gate"][clock_input(instances[name], cells, clock)]
        if name in gates:
            gate_of[name] = upstream
            behind[upstream]["gates"] += 1
        else:
            behind_power[upstream]["clock buffers"] += power(name)
    root = {name for name in gates if gate_of.get(name) is None}
    body = []
    order = sorted(gates, key=lambda name: (clock["cells"].get(name, "?"), name not in root,
                                            -behind_power[name]["registers"]))
    for name in order:
        if name not in clock["cells"]:
            faults.append(f"clock gate {name} is on no clock net")
            continue
        _, enable = duty_of(activity, f"{name}.GATE", faults)
        clocked, _ = duty_of(activity, f"{name}.GCLK", faults)
        domain = clock["cells"][name]
        body.append([name.removesuffix(".u_cell"), domain, "root" if name in root else "fine", f"{enable:.4f}",
                     f"{clocked / 2 / (cycles[domain] / window_s):.4f}", behind[name]["registers"], behind[name]["gates"],
                     len(memories[name]), mw(behind_power[name]["registers"]), mw(behind_power[name]["clock buffers"]),
                     mw(power(name))])
    lines += ["Clock gates (enable is the GATE pin's duty, clocked the share of the domain's edges at GCLK; "
              "flops, gates and SRAMs directly behind the gate, down to the next gate)", "",
              table(["Gate", "Clock", "Level", "Enable", "Clocked", "Flops", "Gates", "SRAMs", "Flops mW", "Buffers mW",
                     "Gate mW"], body), ""]

    # FLOPS ON NO FINE-GRAIN GATE
    ungated = collections.defaultdict(lambda: [0, 0.0])
    for sink, gate in gate_of.items():
        if sink in gates:
            continue
        if gate is None or gate in root:
            key = (units.get(sink, "top level"), gate.removesuffix(".u_cell") if gate else "none")
            ungated[key][0] += 1
            ungated[key][1] += power(sink)
    body = [[unit, gate, count, mw(watts)] for (unit, gate), (count, watts)
            in sorted(ungated.items(), key=lambda item: -item[1][1])]
    count = sum(value[0] for value in ungated.values())
    watts = sum(value[1] for value in ungated.values())
    body.append(["Total", "", count, mw(watts)])
    lines += ["Flops on no fine-grain gate, by unit and the root gate they sit behind", "",
              table(["Unit", "Root gate", "Flops", "mW"], body), ""]

    if clock["data_loads"]:
        lines += [f"note: a clock reaches the data pin {pin} of {name} ({port})" for name, pin, port in clock["data_loads"]]
    lines += [f"MISS: {fault}" for fault in faults[:40]]
    lines.append(f"power activity: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.run, "power_activity.rst"), "w").write(text)
    print(text, end="")
    return 1 if faults else 0


def clock_input(instance, cells, clock):
    for pin, net in instance["pins"].items():
        if net in clock["domain"] and pin not in cells[instance["cell"]]["outputs"]:
            return net
    raise netlist.Fault(f"a clock cell of {instance['cell']} has no clock input")


if __name__ == "__main__":
    raise SystemExit(netlist.main_guard(main, "power activity"))
