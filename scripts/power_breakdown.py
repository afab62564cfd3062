#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

CLOCK_PORTS = ("clk", "pclk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER_SUFFIX = re.compile(r"\$?_+S?DFFE?_[A-Z0-9]+_$")
HOLD_BUFFER = re.compile(r"hold\d+$")
REPAIR_BUFFER = re.compile(r"(rebuffer|fanout|load_slew|max_cap|capbuf|wire)\d+$")
PORT_BUFFER = re.compile(r"(input\d+|output\d+|scan_(in|out)_\d+_port_buffer)$")


def fail(message):
    print("power breakdown failed: " + message, file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError as error:
                fail(f"{path}:{number}: cannot parse ({error}): {line.strip()[:120]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to the total")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    return instances


def read_def(path):
    cells = {}
    nets = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    words = words[2:]
                elif net is None:
                    continue
                # connections come first, wiring starts at the first '+'
                for index in range(0, len(words), 4):
                    if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        if words[index] in ("+", ";"):
                            net = None
                        break
                    nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
    if not cells or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return cells, nets


def is_buffer(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_inv_"))


def is_clock_gate(cell):
    return cell.startswith("sg13g2_slgcp_")


def is_flop(cell):
    return cell.startswith("sg13g2_") and "df" in cell


def is_macro(cell):
    return not cell.startswith("sg13g2_")


def is_filler(cell):
    return cell.startswith(("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna", "sg13g2_tie"))


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) == 1:
        if name.startswith("flags_eco_"):
            return "flags_eco (release 1.1 patch)"
        return "rag_guard" if REGISTER_SUFFIX.search(name) else None
    for part in parts:
        if part.startswith("u_"):
            return part
    return re.sub(r"\[\d+\]", "", parts[0])


def register_of(name):
    match = REGISTER_SUFFIX.search(name)
    base = name[:match.start()] if match else name
    kind = "enable" if match and "DFFE" in match.group() else "plain"
    return re.sub(r"\[\d+\]", "[*]", base), kind


def trace_clocks(cells, nets, pins_of):
    # walk from the clock ports through buffers, inverters and gates
    clock_cells = {}
    flops = {}
    macro_pins = []
    stray = []
    queue = collections.deque()
    for port in CLOCK_PORTS:
        if port not in nets:
            fail(f"no net for clock port {port}")
        queue.append((port, port, None, None))
    seen = set()
    while queue:
        net, root, gate, driver = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN" or instance == driver:
                continue
            cell = cells[instance]
            if is_buffer(cell) and pin == "A":
                clock_cells[instance] = (root, gate, net)
                for out_pin, out_net in pins_of[instance].items():
                    if out_pin in OUTPUT_PINS:
                        queue.append((out_net, root, gate, instance))
            elif is_clock_gate(cell) and pin == "CLK":
                clock_cells[instance] = (root, gate, net)
                queue.append((pins_of[instance]["GCLK"], root, instance, instance))
            elif is_flop(cell) and pin == "CLK":
                flops[instance] = (root, gate, net)
            elif is_macro(cell) and pin.endswith("CLK"):
                macro_pins.append((instance, pin, root, gate))
            else:
                stray.append((instance, pin, net))
    return clock_cells, flops, macro_pins, stray, seen


def clock_cell_units(clock_cells, flops, macro_pins, nets, pins_of):
    # a clock cell takes the unit of every sink below it when they agree
    units = collections.defaultdict(set)
    driver_of = {}
    for instance in clock_cells:
        for pin, net in pins_of[instance].items():
            if pin in OUTPUT_PINS:
                driver_of[net] = instance
    sinks = [(flop, clock_net) for flop, (_, _, clock_net) in flops.items()]
    sinks += [(macro, pins_of[macro][pin]) for macro, pin, _, _ in macro_pins]
    for sink, net in sinks:
        unit = unit_of_name(sink) or "rag_guard"
        while net in driver_of:
            units[driver_of[net]].add(unit)
            net = clock_cells[driver_of[net]][2]
    return {
        instance: (next(iter(units[instance])) if len(units[instance]) == 1 else "clock tree")
        for instance in clock_cells
    }


def data_cell_units(unnamed, nets, pins_of, named_units):
    # unnamed cells take the most common unit of the named cells that they drive
    memo = {}
    active = set()

    def resolve(instance):
        if instance in named_units:
            return collections.Counter([named_units[instance]])
        if instance in memo:
            return memo[instance]
        if instance in active:
            return collections.Counter()
        active.add(instance)
        votes = collections.Counter()
        for pin, net in pins_of.get(instance, {}).items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in nets[net]:
                if load == "PIN" or load == instance or load_pin in OUTPUT_PINS:
                    continue
                for unit, _ in resolve(load).most_common(1):
                    votes[unit] += 1
        active.discard(instance)
        memo[instance] = votes
        return votes

    sys.setrecursionlimit(100000)
    units = {}
    for instance in unnamed:
        votes = resolve(instance)
        units[instance] = votes.most_common(1)[0][0] if votes else "rag_guard"
    return units


def print_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(title)
    print("  ".join(str(name).ljust(width) for name, width in zip(header, widths)))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            text = str(value)
            cells.append(text.ljust(width) if index == 0 else text.rjust(width))
        print("  ".join(cells))
    print()


def milli(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off power folder with instances.tsv")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the same database")
    parser.add_argument("--report", help="sign-off report.json (default: beside the power folder)")
    parser.add_argument("--top", type=int, default=30)
    arguments = parser.parse_args()

    instances = read_instances(os.path.join(arguments.power, "instances.tsv"))
    cells, nets = read_def(arguments.layout)
    report_path = arguments.report or os.path.join(arguments.power, os.pardir, "report.json")
    with open(report_path) as report:
        reported_mw = json.load(report)["figures"]["power_mw"]

    # the two sources must describe the same instances
    missing = set(cells) - set(instances)
    extra = set(instances) - set(cells)
    if missing or extra:
        fail(f"{len(missing)} DEF instances not in instances.tsv, {len(extra)} rows not in the DEF "
             f"(e.g. {sorted(missing | extra)[:3]})")
    for name, cell in cells.items():
        if instances[name][0] != cell:
            fail(f"{name}: cell {cell} in the DEF, {instances[name][0]} in instances.tsv")

    pins_of = collections.defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance][pin] = net

    clock_cells, flops, macro_pins, stray, clock_nets = trace_clocks(cells, nets, pins_of)
    if stray:
        fail(f"{len(stray)} clock net loads that are no buffer, gate, flip-flop or SRAM clock pin "
             f"(e.g. {stray[:3]})")
    unclocked = [name for name, cell in cells.items() if is_flop(cell) and name not in flops]
    if unclocked:
        fail(f"{len(unclocked)} flip-flops not reached from {CLOCK_PORTS} (e.g. {unclocked[:3]})")

    # groups
    groups = {}

    def add(group, name, internal, switching):
        entry = groups.setdefault(group, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching

    leakage_total = 0.0
    for name, (cell, internal, switching, leakage) in instances.items():
        leakage_total += leakage
        if name in clock_cells:
            group = "clock gates" if is_clock_gate(cell) else "clock buffers and inverters"
            add(group, name, internal, switching)
        elif is_flop(cell):
            root, gate, _ = flops[name]
            if root == "pclk":
                add("flip-flops, internal, pclk", name, internal, 0.0)
            elif gate is None:
                add("flip-flops, internal, ungated clk", name, internal, 0.0)
            else:
                add("flip-flops, internal, gated clk", name, internal, 0.0)
            add("flip-flops, switching", name, 0.0, switching)
        elif is_macro(cell):
            add("SRAM " + name, name, internal, switching)
        elif is_filler(cell):
            add("fill, tie and antenna cells", name, internal, switching)
        elif is_buffer(cell) and HOLD_BUFFER.match(name):
            add("hold buffers (hold*)", name, internal, switching)
        elif is_buffer(cell) and REPAIR_BUFFER.match(name):
            add("repair buffers (rebuffer*, fanout*, load_slew*, ...)", name, internal, switching)
        elif is_buffer(cell) and PORT_BUFFER.match(name):
            add("port buffers (input*, output*, scan ports)", name, internal, switching)
        elif is_buffer(cell) and "scan_en" in name:
            add("scan enable tree", name, internal, switching)
        elif is_buffer(cell) and cell.startswith("sg13g2_buf_"):
            add("other buffers", name, internal, switching)
        else:
            add("logic, inverters included", name, internal, switching)

    total_w = sum(entry[1] + entry[2] for entry in groups.values()) + leakage_total
    order = ["clock buffers", "clock gates", "flip-flops, internal, ungated", "flip-flops, internal, gated",
             "flip-flops, internal, pclk", "flip-flops, switching", "logic", "hold", "repair", "port",
             "other", "scan", "SRAM", "fill"]
    rank = {group: next(index for index, start in enumerate(order) if group.startswith(start))
            for group in groups}
    rows = [
        [group, count, milli(internal), milli(switching), milli(internal + switching),
         f"{round(100 * (internal + switching) / total_w, 1) + 0.0:.1f}"]
        for group, (count, internal, switching) in
        sorted(groups.items(), key=lambda item: (rank[item[0]], item[0]))
    ]
    rows.append(["leakage, every cell", len(instances), "", "", milli(leakage_total),
                 f"{100 * leakage_total / total_w:.1f}"])
    rows.append(["total", len(instances), "", "", milli(total_w), "100.0"])
    print_table("power by group (mW; leakage in its own row)",
                ["group", "instances", "internal", "switching", "total", "%"], rows)

    # units
    named_units = {}
    for name, cell in cells.items():
        if name in clock_cells or is_filler(cell):
            continue
        unit = unit_of_name(name)
        if unit is not None:
            named_units[name] = unit
    units = dict(named_units)
    units.update(clock_cell_units(clock_cells, flops, macro_pins, nets, pins_of))
    units.update({name: "fill, tie and antenna" for name, cell in cells.items() if is_filler(cell)})
    unnamed = [name for name in cells if name not in units]
    known = {name: unit for name, unit in units.items() if not is_filler(cells[name])}
    units.update(data_cell_units(unnamed, nets, pins_of, known))

    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in instances.items():
        entry = by_unit[units[name]]
        power = internal + switching + leakage
        entry[0] += 1
        entry[6] += power
        if name in clock_cells:
            entry[2] += power
        elif is_flop(cell):
            entry[1] += 1
            entry[3] += power
        elif is_macro(cell):
            entry[5] += power
        else:
            entry[4] += power
    rows = [
        [unit, count, flop_count, milli(clock), milli(flop), milli(logic), milli(macro), milli(power),
         f"{100 * power / total_w:.1f}"]
        for unit, (count, flop_count, clock, flop, logic, macro, power) in
        sorted(by_unit.items(), key=lambda item: -item[1][6])
    ]
    print_table("power by unit (mW, leakage included; unnamed cells by the named cells they drive)",
                ["unit", "instances", "flip-flops", "clock", "flip-flops", "logic", "SRAM", "total", "%"],
                rows)

    # clock branches
    sink_nets = {net for _, _, net in flops.values()}
    sink_nets.update(pins_of[macro][pin] for macro, pin, _, _ in macro_pins)
    branches = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0, 0.0])
    for name, (root, gate, _) in clock_cells.items():
        branch = gate if gate else f"{root} (ungated)"
        if is_clock_gate(cells[name]):
            branch = name
        power = sum(instances[name][1:])
        branches[branch][0] += 1
        branches[branch][1] += power
        if any(pins_of[name].get(pin) in sink_nets for pin in ("X", "Y", "GCLK")):
            branches[branch][5] += 1
            branches[branch][6] += power
    for name, (root, gate, _) in flops.items():
        branch = gate if gate else f"{root} (ungated)"
        branches[branch][2] += 1
        branches[branch][3] += sum(instances[name][1:])
    for macro, pin, root, gate in macro_pins:
        branches[gate if gate else f"{root} (ungated)"][4] += 1
    rows = [
        [branch.replace(".u_cell", ""), cell_count, milli(cell_power), leaf_count, milli(leaf_power),
         flop_count, milli(flop_power), macro_count]
        for branch, (cell_count, cell_power, flop_count, flop_power, macro_count, leaf_count, leaf_power) in
        sorted(branches.items(), key=lambda item: -(item[1][1] + item[1][3]))
    ]
    print_table("clock branches (a gate is in its own branch; leaves drive flip-flop or SRAM clock pins)",
                ["branch", "clock cells", "mW", "leaves", "leaves mW", "flip-flops", "flip-flops mW",
                 "SRAM clock pins"],
                rows)

    # registers
    registers = collections.defaultdict(lambda: [0, 0.0, set(), set()])
    for name, (root, gate, _) in flops.items():
        register, kind = register_of(name)
        entry = registers[register]
        entry[0] += 1
        entry[1] += sum(instances[name][1:])
        entry[2].add(kind)
        entry[3].add(gate.replace(".u_cell", "") if gate else f"{root} (ungated)")

    def register_row(register, entry):
        count, power, kinds, clocks = entry
        clock = next(iter(clocks)) if len(clocks) == 1 else f"{len(clocks)} gates"
        return [register, "/".join(sorted(kinds)), count, milli(power), f"{power / count * 1e6:.2f}", clock]

    header = ["register", "kind", "flip-flops", "mW", "uW each", "clock"]
    ranked = sorted(registers.items(), key=lambda item: -item[1][1])
    print_table(f"flip-flop registers, top {arguments.top} by power",
                header, [register_row(*item) for item in ranked[:arguments.top]])

    windows = [item for item in registers.items() if re.search(r"\.s[0-6]_window\[\*\]$", item[0])]
    windows.sort(key=lambda item: item[0].split(".")[-1])
    rows = [register_row(*item) for item in windows]
    count = sum(entry[0] for _, entry in windows)
    power = sum(entry[1] for _, entry in windows)
    rows.append(["total", "", count, milli(power), f"{power / max(count, 1) * 1e6:.2f}", ""])
    print_table("window copies S0 to S6", header, rows)

    ungated = [item for item in ranked if "enable" in item[1][2]
               and any(clock.endswith("(ungated)") for clock in item[1][3])]
    rows = [register_row(*item) for item in ungated]
    count = sum(entry[0] for _, entry in ungated)
    power = sum(entry[1] for _, entry in ungated)
    rows.append(["total", "", count, milli(power), f"{power / max(count, 1) * 1e6:.2f}", ""])
    print_table("enable registers on an ungated clock", header, rows)

    plain = [item for item in ranked if item[1][2] == {"plain"}
             and any(clock.endswith("(ungated)") for clock in item[1][3])]
    rows = [register_row(*item) for item in plain[:15]]
    count = sum(entry[0] for _, entry in plain[15:])
    power = sum(entry[1] for _, entry in plain[15:])
    rows.append([f"{len(plain) - 15} others", "", count, milli(power),
                 f"{power / max(count, 1) * 1e6:.2f}", ""])
    count = sum(entry[0] for _, entry in plain)
    power = sum(entry[1] for _, entry in plain)
    rows.append(["total", "", count, milli(power), f"{power / max(count, 1) * 1e6:.2f}", ""])
    print_table("plain registers on an ungated clock", header, rows)

    # sanity
    tsv_w = sum(internal + switching + leakage for _, internal, switching, leakage in instances.values())
    miss = abs(total_w * 1e3 - reported_mw) / reported_mw
    print(f"clock nets traced: {len(clock_nets)}, clock cells: {len(clock_cells)}, "
          f"flip-flops: {len(flops)}, SRAM clock pins: {len(macro_pins)}")
    print(f"sum of groups {total_w * 1e3:.3f} mW, instances.tsv {tsv_w * 1e3:.3f} mW, "
          f"report.json {reported_mw:.3f} mW, difference {100 * miss:.4f}%")
    if miss > 0.001:
        fail(f"sum {total_w * 1e3:.3f} mW misses report.json's {reported_mw:.3f} mW by more than 0.1%")


if __name__ == "__main__":
    main()
