#!/usr/bin/env python3
"""Break the sign-off's power down by module instance, by cell class and by register group.

Usage: power_breakdown.py SIGNOFF_DIR [GROUPS]

SIGNOFF_DIR is the sign-off's output folder of the design. The script reads
report.json (the power figures), power/instances.tsv (power by instance),
layout/final.v (the netlist that was judged) and activity/activity.tcl (the
workload's activity on each pin). It prints:
  - the sign-off's clock, sequential, combinational, internal, switching and
    leakage figures;
  - power summed by module instance (the first part of the instance name);
  - power summed by cell class: clock-tree buffers (cells that drive only
    clock pins or clock-tree nets, traced from the clock ports and the clock
    gates), clock gates, flip-flops by whether a clock gate drives their clock,
    logic, fill and taps, macros;
  - the clock gates with their flops, their flops' power and the share of time
    that their enable is high;
  - the GROUPS largest register groups (a register name less its bit index) by
    flop power, gated or not, with the share of clock cycles in which a bit of
    the group changes.
It is a reading aid for power recovery and judges nothing. A missing file, a
missing figure or a line that does not parse stops it with an error.
"""
import collections
import json
import os
import re
import sys

FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_PORTS = ("clk",)


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    figures = json.load(open(path)).get("figures", {})
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{path} lacks the figures {missing}")
    return {name: figures[name] for name in wanted}


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(handle, start=2):
            parts = line.rstrip("\n").split("\t")
            try:
                power[parts[0]] = (parts[1], *map(float, parts[2:6]))
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not parse")
    if not power:
        fail(f"{path} holds no instances")
    return power


def read_netlist(folder):
    """Cells with their pin-to-net connections, from a flat structural netlist."""
    path = os.path.join(folder, "layout", "final.v")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    text = open(path).read()
    body = text[text.find(");") + 2:]
    cells = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    pin = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    for chunk in body.split(";\n"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("input", "output", "wire", "inout", "assign", "endmodule", "//")):
            continue
        match = statement.match(chunk + ";")
        if not match:
            fail(f"{path}: cannot read the statement '{chunk[:80]}'")
        cell, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        cells[name] = (cell, {p: n.strip().lstrip("\\").strip() for p, n in pin.findall(pins.strip() + ",")})
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            match = line_form.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number} does not parse")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path} has no activity for the clock port clk")
    return activity


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    shown = int(sys.argv[2]) if len(sys.argv) > 2 else 25
    figures = read_figures(folder)
    power = read_instances(folder)
    cells = read_netlist(folder)
    activity = read_activity(folder)
    clock_rate = activity["clk"][0]

    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin_name, net in pins.items():
            if pin_name in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                drivers[net] = (name, pin_name)
            else:
                loads[net].append((name, pin_name))

    # Clock nets: from the clock ports and through buffers, inverters and gates to the clock pins
    clock_nets, clock_buffers, gate_of_net = set(), set(), {}
    frontier = [(port, None) for port in CLOCK_PORTS]
    while frontier:
        net, gate = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        gate_of_net[net] = gate
        for name, pin_name in loads[net]:
            cell = cells[name][0]
            if BUFFER.match(cell) and pin_name == "A":
                clock_buffers.add(name)
                frontier.append((cells[name][1]["Y"], gate))
            elif GATE.match(cell) and pin_name == "CLK":
                frontier.append((cells[name][1]["GCLK"], name))

    total_w = sum(entry[4] for entry in power.values())
    print("Sign-off figures (mW):")
    for name, value in figures.items():
        print(f"  {name:24s} {value:8.3f}")
    print(f"  {'instances summed':24s} {total_w * 1e3:8.3f}  (power_mw less the specification's macro estimates)")
    print(f"  {'logic (power less macro)':24s} {figures['power_mw'] - figures['macro_power_mw']:8.3f}")

    by_module = collections.defaultdict(lambda: [0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    gates = collections.defaultdict(lambda: [0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, None])
    for name, (cell, internal, switching, leakage, total) in power.items():
        module = name.split(".")[0] if "." in name else "(top level)"
        by_module[module][0] += 1
        by_module[module][1] += total
        pins = cells.get(name, (cell, {}))[1]
        if FILL.match(cell):
            kind = "fill and taps"
        elif cell.startswith("fakeregfile"):
            kind = "macros (pins only)"
        elif GATE.match(cell):
            kind = "clock gates"
            gates[name][1] += total
        elif name in clock_buffers:
            kind = "clock-tree buffers"
        elif FLOP.match(cell):
            gate = gate_of_net.get(pins.get("CLK"))
            kind = "flops, gated clock" if gate else "flops, free clock"
            if gate:
                gates[gate][0] += 1
                gates[gate][1] += total
            base = re.sub(r"(\[\d+\])*\$.*$", "", name)
            toggles = activity.get(f"{name}.QN", (0.0, 0.0))[0]
            group = groups[(base, gate is not None)]
            group[0] += 1
            group[1] += total
            group[2] += toggles
        else:
            kind = "logic"
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total

    print("\nBy module instance (mW):")
    for module, (count, total) in sorted(by_module.items(), key=lambda item: -item[1][1]):
        print(f"  {module:24s} {count:7d} cells {total * 1e3:8.3f}")
    print("\nBy cell class (mW): cells, internal, switching, leakage, total")
    for kind, (count, internal, switching, leakage, total) in sorted(by_class.items(), key=lambda item: -item[1][4]):
        print(f"  {kind:24s} {count:7d} {internal * 1e3:8.3f} {switching * 1e3:8.3f} {leakage * 1e3:8.3f} {total * 1e3:8.3f}")

    print(f"\nClock gates: {len(gates)}; flops, power of gate and flops (mW), enable high")
    for gate, (count, total) in sorted(gates.items(), key=lambda item: -item[1][1])[:shown]:
        enable = cells.get(gate, ("", {}))[1].get("ENA")
        high = activity.get(f"{gate}.ENA", (0.0, float("nan")))[1]
        print(f"  {gate:24s} {count:5d} {total * 1e3:7.3f} {high:6.3f}  enable {enable}")

    print(f"\nRegister groups by flop power (mW): bits, power, share of cycles in which a bit changes")
    for (base, gated), (count, total, toggles, _) in sorted(groups.items(), key=lambda item: -item[1][1])[:shown]:
        change = toggles / count / clock_rate * 2 if clock_rate else 0.0
        print(f"  {base:40s} {'gated' if gated else 'free '} {count:5d} {total * 1e3:7.3f} {change:6.3f}")


if __name__ == "__main__":
    main()
