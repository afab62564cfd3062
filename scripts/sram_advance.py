#!/usr/bin/env python3
import argparse
import bisect
import re
import sys


def fail(message):
    sys.exit(f"sram_advance: {message}")


# liberty

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(items, position):
    """Statements of one group up to its closing brace: (name, args, body)."""
    statements = []
    while position < len(items) and items[position] != "}":
        name = items[position]
        position += 1
        if items[position] == ":":
            value = items[position + 1]
            position += 2
            if items[position] == ";":
                position += 1
            statements.append((name, value.strip('"'), None))
        elif items[position] == "(":
            args = []
            position += 1
            while items[position] != ")":
                if items[position] != ",":
                    args.append(items[position].strip('"'))
                position += 1
            position += 1
            if position < len(items) and items[position] == "{":
                body, position = parse_group(items, position + 1)
                position += 1
                statements.append((name, args, body))
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                statements.append((name, args, None))
        else:
            fail(f"unexpected Liberty token {items[position]!r} after {name!r}")
    return statements, position


def groups(body, name):
    return [statement for statement in body if statement[0] == name and statement[2] is not None]


def attribute(body, name):
    for statement in body:
        if statement[0] == name and statement[2] is None:
            return statement[1]
    return None


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def read_library(path, cells):
    """Library templates and the named cells (all cells if cells is None)."""
    with open(path) as handle:
        text = handle.read()
    if cells is not None:
        # only the cells asked for, to keep the parse short
        kept = [text[:re.search(r"\bcell\s*\(", text).start()]]
        for cell in cells:
            match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*{" % re.escape(cell), text)
            if not match:
                fail(f"no cell {cell} in {path}")
            depth = 0
            for end in range(match.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            kept.append(text[match.start():end + 1])
        text = "\n".join(kept) + "\n}"
    items = tokens(text)
    if items[0] != "library":
        fail(f"{path} is not a Liberty library")
    body, _ = parse_group(items, items.index("{") + 1)
    if attribute(body, "time_unit") != "1ns":
        fail(f"{path}: time unit is not 1ns")
    unit = [statement[1] for statement in body if statement[0] == "capacitive_load_unit"]
    if not unit or [value.lower() for value in unit[0]] != ["1", "pf"]:
        fail(f"{path}: capacitance unit is not 1 pF")
    templates = {}
    for _, args, template in groups(body, "lu_table_template"):
        templates[args[0]] = [attribute(template, "variable_1"), attribute(template, "variable_2")]
    return body, templates


def interpolate(axis, value):
    """Index and fraction on an axis, extrapolating past its ends as a timer does."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, values):
    """A one- or two-dimensional table at the named variables."""
    template = templates.get(table[1][0]) if table[1] else None
    variables = template if template else [None, None]
    index_1 = numbers(attribute_args(table[2], "index_1"))
    index_2 = attribute_args(table[2], "index_2")
    rows = [numbers([row]) for row in attribute_args(table[2], "values")]
    x = values[variables[0]]
    i, fraction_i = interpolate(index_1, x)
    if index_2 is None:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[i] + fraction_i * (line[i + 1] - line[i]) if len(line) > 1 else line[0]
    index_2 = numbers(index_2)
    y = values[variables[1]]
    j, fraction_j = interpolate(index_2, y)
    low = rows[i][j] + fraction_j * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + fraction_j * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + fraction_i * (high - low)


def attribute_args(body, name):
    for statement in body:
        if statement[0] == name and statement[2] is None:
            return statement[1]
    return None


def timing_groups(pin_body, related, kind):
    found = []
    for _, _, timing in groups(pin_body, "timing"):
        if attribute(timing, "related_pin") == related and attribute(timing, "timing_type") == kind:
            found.append(timing)
    return found


def clock_to_dout(library, macro, port, edge, slew, load):
    body, templates = library
    cells = [cell for cell in groups(body, "cell") if cell[1][0] == macro]
    if not cells:
        fail(f"no cell {macro} in its Liberty")
    for bus in groups(cells[0][2], "bus"):
        if bus[1][0] != f"{port}_DOUT":
            continue
        timings = timing_groups(bus[2], f"{port}_CLK", "rising_edge")
        if not timings:
            fail(f"{macro}: no rising_edge arc from {port}_CLK to {port}_DOUT")
        values = {"input_net_transition": slew, "total_output_net_capacitance": load}
        delays = [lookup(table, templates, values) for timing in timings for table in groups(timing, f"cell_{edge}")]
        if not delays:
            fail(f"{macro}: no cell_{edge} table on {port}_DOUT")
        return max(delays)
    fail(f"{macro}: no bus {port}_DOUT")


def setup_time(body, templates, cell, edge, clock_slew, data_slew):
    cells = [group for group in groups(body, "cell") if group[1][0] == cell]
    for pin in groups(cells[0][2], "pin"):
        if pin[1][0] != "D":
            continue
        values = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
        checks = [lookup(table, templates, values) for timing in timing_groups(pin[2], "CLK", "setup_rising")
                  for table in groups(timing, f"{edge}_constraint")]
        if checks:
            return max(checks)
    fail(f"{cell}: no setup_rising check on D against CLK")


# constraints

def read_constraints(path):
    with open(path) as handle:
        text = handle.read()
    found = {
        "period": re.search(r"dict get \{func ([0-9.]+)", text),
        "uncertainty": re.search(r"set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]", text),
        "early": re.search(r"set_timing_derate -early -cell_delay ([0-9.]+)", text),
        "late": re.search(r"set_timing_derate -late -cell_delay ([0-9.]+)", text),
        "early_net": re.search(r"set_timing_derate -early -net_delay ([0-9.]+)", text),
        "late_net": re.search(r"set_timing_derate -late -net_delay ([0-9.]+)", text),
    }
    missing = [name for name, match in found.items() if match is None]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    values = {name: float(match.group(1)) for name, match in found.items()}
    # one derate per side: the clock path term below treats cells and wires alike
    if values["early"] != values["early_net"] or values["late"] != values["late_net"]:
        fail(f"{path}: cell and net derates differ")
    return values


# measured paths

def read_paths(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0][0] != "root" or lines[1][0] != "macro":
        fail(f"{path}: no root line and column line")
    root = (lines[0][1], float(lines[0][2]))
    columns = lines[1]
    rows = []
    for fields in lines[2:]:
        if len(fields) != len(columns):
            fail(f"{path}: line with {len(fields)} fields, not {len(columns)}: {' '.join(fields)}")
        row = dict(zip(columns, fields))
        for name in columns:
            if name not in ("macro", "pin", "capture_cell", "dout_edge", "d_edge"):
                row[name] = float(row[name])
        rows.append(row)
    if not rows:
        fail(f"{path}: no paths")
    return root, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--read", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--short-wire", type=float, default=0.1)
    args = parser.parse_args()

    constraints = read_constraints(args.sdc)
    late = constraints["late"]
    early = constraints["early"]
    period = constraints["period"]
    uncertainty = constraints["uncertainty"]
    (root_pin, root_latency), rows = read_paths(args.read)

    macro_libs = {}
    for path in args.macros:
        name = re.sub(r"_slow_.*$", "", path.split("/")[-1])
        macro_libs[name] = read_library(path, None)
    cell_body, cell_templates = read_library(args.cells, sorted({row["capture_cell"] for row in rows}))

    # each DOUT pin: its need with the capture register's latency kept and the
    # SRAM pin on a branch from the root, and the slack it predicts on the
    # measured tree, for comparison with the timer
    worst = {}
    short = {}
    mismatch = 0.0
    dout_excess = 0.0
    for row in rows:
        if row["macro"] not in macro_libs:
            fail(f"no Liberty given for {row['macro']}")
        port = re.search(r"/([AB])_DOUT\[", row["pin"]).group(1)
        row["dout"] = late * clock_to_dout(macro_libs[row["macro"]], row["macro"], port, row["dout_edge"],
                                           row["clock_slew"], row["dout_load"])
        row["setup_lib"] = setup_time(cell_body, cell_templates, row["capture_cell"], row["d_edge"],
                                      row["capture_clock_slew"], row["d_slew"])
        fixed = row["dout"] + row["wire"] + row["select"] + row["setup_lib"] + uncertainty - period
        beyond = row["capture_latency"] - root_latency
        row["advance"] = (fixed + (late - early) * beyond) / late
        row["clock_derate"] = (late - 1.0) * (beyond - row["advance"]) + (1.0 - early) * beyond
        measured_derate = (late - 1.0) * (row["sram_latency"] - row["common_latency"]) \
            + (1.0 - early) * (row["capture_latency"] - row["common_latency"])
        row["predicted"] = row["capture_latency"] - row["sram_latency"] - (fixed + measured_derate)
        dout_excess = max(dout_excess, row["dout"] - row["dout_delay"])
        mismatch = max(mismatch, row["dout_delay"] - row["dout"], abs(row["setup_lib"] - row["setup"]),
                       row["predicted"] - row["slack"])
        if row["macro"] not in worst or row["advance"] > worst[row["macro"]]["advance"]:
            worst[row["macro"]] = row
        if row["wire"] <= args.short_wire:
            short[row["macro"]] = max(short.get(row["macro"], -1.0), row["advance"])

    # The lookups must give the timer's own figures, or they rest on another
    # view of the macros than the timer's. The timer drives the DOUT wire's
    # effective capacitance, less than the whole net's, so clock to DOUT may
    # only come out higher than the timer's, by a little.
    if mismatch > 0.002 or dout_excess > 0.010:
        fail(f"Liberty figures differ from the timer's: {mismatch:.4f} ns, clock to DOUT {dout_excess:.4f} ns higher")

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/sram_advance.py from {args.read}, the slow Liberty views and {args.sdc}\n")
        out.write(f"# period {period} ns, setup uncertainty {uncertainty} ns, derates {early} and {late}, "
                  f"clock root {root_pin} at {root_latency:.3f} ns; clock to DOUT up to {dout_excess * 1000:.1f} ps "
                  f"above the timer's\n")
        columns = ["macro", "pins", "worst_pin", "clock_slew", "dout_load", "clock_to_dout", "setup",
                   "uncertainty", "clock_derate", "wire", "select", "capture_latency", "short_wire_advance",
                   "advance"]
        out.write(" ".join(columns) + "\n")
        for macro in sorted(worst):
            row = worst[macro]
            pins = sum(1 for other in rows if other["macro"] == macro)
            out.write(f"{macro} {pins} {row['pin']} {row['clock_slew']:.3f} {row['dout_load'] * 1000:.1f}fF "
                      f"{row['dout']:.3f} {row['setup_lib']:.3f} {uncertainty:.3f} {row['clock_derate']:.3f} "
                      f"{row['wire']:.3f} {row['select']:.3f} {row['capture_latency']:.3f} "
                      f"{short.get(macro, float('nan')):.3f} {row['advance']:.3f}\n")
        out.write(f"# short_wire_advance: the worst pin whose DOUT wire takes at most {args.short_wire} ns\n")
        out.write("# worst measured path of each macro: advance over its capture register, slack from the "
                  "timer and from these figures\n")
        instances = {}
        for row in rows:
            instance = row["pin"].split("/")[0]
            if instance not in instances or row["slack"] < instances[instance]["slack"]:
                instances[instance] = row
        for instance, row in sorted(instances.items(), key=lambda item: item[1]["slack"]):
            out.write(f"# {instance} {row['pin'].split('/')[1]} advance "
                      f"{row['capture_latency'] - row['sram_latency']:.3f} slack {row['slack']:.3f} "
                      f"predicted {row['predicted']:.3f}\n")


if __name__ == "__main__":
    main()
