#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict

FIXED = ("SRAM macros", "fixed power from the limits")


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, required):
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in required if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)} (columns: {', '.join(reader.fieldnames or [])})")
        rows = list(reader)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(text, path, line, column, optional=False, scale=1.0):
    if optional and text in ("", None):
        return None
    try:
        return float(text) * scale
    except (TypeError, ValueError):
        fail(f"{path} line {line}: unparsed {column} value {text!r}")


# Dots inside brackets do not separate levels.
def path_parts(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name.lstrip("\\"))


def unit_of(name):
    units = []
    for part in path_parts(name)[:-1]:
        if not part.startswith("u_"):
            break
        units.append(part)
    while units and units[-1].endswith("gate"):
        units.pop()
    return ".".join(units) or "dmr"


# The register's path below its unit, without indices (u_satd row_chain)
def register_array(name):
    unit = unit_of(name)
    depth = 0 if unit == "dmr" else len(unit.split("."))
    inner = [re.sub(r"\[[^\]]*\]", "", part) for part in path_parts(name)[depth:]]
    return unit + " " + re.sub(r"\$.*", "", ".".join(inner))


# Cells that the resizer adds are named by a word and a number (hold12, rebuffer3, place170),
# while synthesis names its cells by RTL path or as _N_.
def is_repair_cell(name):
    return re.fullmatch(r"[A-Za-z]+(_[A-Za-z]+)*_?\d+", name) is not None


def main():
    parser = argparse.ArgumentParser(description="Power by group and by unit from a per-instance table")
    parser.add_argument("table", help="tab-separated table with one row per instance")
    parser.add_argument("--name-column", required=True)
    parser.add_argument("--power-column", required=True, help="total power of the instance")
    parser.add_argument("--power-unit", choices=["W", "mW"], default="mW", help="unit of every power column")
    parser.add_argument("--units", required=True, help="units.tsv of the same database, from power_estimate.tcl")
    parser.add_argument("--split-columns", help="internal, switching and leakage columns in mW, comma-separated")
    parser.add_argument("--clock-pin-column", help="clock pin share of a register's internal power in mW")
    parser.add_argument("--activity-columns", help="clock pin and output toggles per us, comma-separated")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw is added to each macro, as sign-off does")
    parser.add_argument("--period-ns", type=float, default=0.943)
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    scale = 1000.0 if args.power_unit == "W" else 1.0
    split_columns = args.split_columns.split(",") if args.split_columns else []
    if split_columns and len(split_columns) != 3:
        fail("--split-columns takes exactly three columns: internal, switching, leakage")
    activity_columns = args.activity_columns.split(",") if args.activity_columns else []
    if activity_columns and len(activity_columns) != 2:
        fail("--activity-columns takes two columns: clock pin and output toggles")
    optional_columns = ([args.clock_pin_column] if args.clock_pin_column else []) + activity_columns
    rows = read_table(args.table, [args.name_column, args.power_column] + split_columns + optional_columns)
    units = {row["instance"].lstrip("\\"): row
             for row in read_table(args.units, ["instance", "cell", "class", "anchor", "clock_gate"])}
    macro_mw = {}
    if args.limits:
        try:
            with open(args.limits, "rb") as stream:
                macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {args.limits}: {error}")
        if not macro_mw:
            fail(f"{args.limits} gives no [power] macro_mw")

    # GROUPS
    # Each value is [internal, switching, leakage, total] in mW.
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    gate_subtrees = defaultdict(float)
    arrays = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    gates = defaultdict(lambda: [0, 0.0, 0.0])
    unmapped = []
    for line, row in enumerate(rows, start=2):
        name = row[args.name_column].lstrip("\\")
        if name not in units:
            unmapped.append(name)
            continue
        mapping = units[name]
        total = number(row[args.power_column], args.table, line, args.power_column, scale=scale)
        parts = [number(row[column], args.table, line, column, scale=scale) for column in split_columns] or [0.0] * 3
        values = parts + [total]
        kind = mapping["class"]
        unit = unit_of(mapping["anchor"] or name)
        gate = mapping["clock_gate"]

        if kind == "macro":
            key = ("SRAM macros", unit)
            if macro_mw:
                if mapping["cell"] not in macro_mw:
                    fail(f"{args.limits} gives no macro_mw for {mapping['cell']}")
                groups[FIXED][3] += macro_mw[mapping["cell"]]
        elif kind == "clock_gate":
            key = ("clock network", "clock gates (ICG)")
        elif kind == "clock_buffer":
            key = ("clock network", "clock buffers")
        elif kind == "register":
            key = ("sequential", unit)
        elif kind == "physical":
            key = ("physical cells", "taps and row ends")
        elif is_repair_cell(name):
            key = ("buffers", "hold buffers" if name.startswith("hold") else f"repair buffers, {unit}")
        else:
            key = ("combinational", unit)

        if kind == "register" and args.clock_pin_column:
            clock_pin = number(row[args.clock_pin_column], args.table, line, args.clock_pin_column, scale=scale)
            pins = groups[("clock network", "register clock pins")]
            pins[0] += clock_pin
            pins[3] += clock_pin
            values[0] -= clock_pin
            values[3] -= clock_pin
            if gate:
                gate_subtrees[gate] += clock_pin
        for index, value in enumerate(values):
            groups[key][index] += value
        if kind in ("clock_gate", "clock_buffer") and gate:
            gate_subtrees[gate] += total

        if activity_columns and kind in ("register", "clock_gate"):
            clock_rate = number(row[activity_columns[0]], args.table, line, activity_columns[0], optional=True)
            output_rate = number(row[activity_columns[1]], args.table, line, activity_columns[1], optional=True)
            if clock_rate is None or output_rate is None:
                fail(f"{args.table} line {line}: {name} has no activity")
            if kind == "register":
                entry = arrays[register_array(name)]
                entry[3] += clock_pin if args.clock_pin_column else 0.0
            else:
                entry = gates[re.sub(r"_split\d+$", "", name)]
            entry[0] += 1
            entry[1] += clock_rate
            entry[2] += output_rate
    if unmapped:
        fail(f"{len(unmapped)} instances are not in {args.units}, for example {unmapped[0]}")

    # BREAKDOWN
    heading = ["internal", "switching", "leakage", "total"] if split_columns else ["total"]
    columns = range(4) if split_columns else [3]
    print("power by group (mW)")
    print(f"{'group':44s}" + "".join(f"{title:>11s}" for title in heading))
    sums = [0.0] * 4
    for section in ["SRAM macros", "clock network", "sequential", "combinational", "buffers", "physical cells"]:
        members = sorted(((key[1], value) for key, value in groups.items() if key[0] == section),
                         key=lambda item: -item[1][3])
        if not members:
            continue
        section_sum = [sum(value[index] for _, value in members) for index in range(4)]
        print(f"{section:44s}" + "".join(f"{section_sum[index]:11.3f}" for index in columns))
        for label, value in members:
            print(f"  {label:42s}" + "".join(f"{value[index]:11.3f}" for index in columns))
        sums = [sums[index] + section_sum[index] for index in range(4)]
    print(f"{'total':44s}" + "".join(f"{sums[index]:11.3f}" for index in columns))
    if split_columns:
        print(f"{'share':44s}" + "".join(f"{100 * sums[index] / sums[3]:10.1f}%" for index in columns))
    if macro_mw:
        print("The fixed macro power counts in the total only.")

    # LARGEST CONTRIBUTORS
    print()
    print(f"largest {args.top} groups, without the fixed macro power (mW)")
    ranked = sorted((item for item in groups.items() if item[0] != FIXED), key=lambda item: -item[1][3])[:args.top]
    for (section, label), value in ranked:
        print(f"  {section + ': ' + label:60s}{value[3]:9.3f}")
    merged = defaultdict(float)
    copies = defaultdict(int)
    for gate, value in gate_subtrees.items():
        merged[re.sub(r"_split\d+$", "", gate)] += value
        copies[re.sub(r"_split\d+$", "", gate)] += 1
    if merged:
        print()
        print(f"largest {args.top} clock gate subtrees: the gate with all its copies, clock buffers below them "
              "and their registers' clock pins (mW)")
        for gate, value in sorted(merged.items(), key=lambda item: -item[1])[:args.top]:
            print(f"  {gate:66s}{copies[gate]:6d} copies{value:9.3f}")

    # REGISTER ACTIVITY
    cycles_per_us = 1000.0 / args.period_ns
    if arrays:
        by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for label, entry in arrays.items():
            for index, value in enumerate(entry):
                by_unit[label.split()[0]][index] += value
        for title, table, limit in [("unit", by_unit, None), ("unit and register array", arrays, args.top * 3)]:
            print()
            print(f"registers by {title}: clock edges per cycle at the clock pin, share of those edges at which "
                  "the register changes, clock pin power (mW)")
            print(f"  {title:62s}{'flops':>7s}{'edges':>8s}{'changes':>9s}{'clock pin':>11s}")
            ranked = sorted(table.items(), key=lambda item: -item[1][3])
            for label, (count, clock_rate, output_rate, clock_pin) in ranked[:limit]:
                edges = clock_rate / 2
                share = output_rate / edges if edges else 0.0
                print(f"  {label:62s}{count:7d}{edges / count / cycles_per_us:8.3f}{100 * share:8.2f}%"
                      f"{clock_pin:11.4f}")
    if gates:
        families = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for label, (count, clock_rate, output_rate) in gates.items():
            family = register_array(label)
            families[family][0] += count
            families[family][1] += clock_rate
            families[family][2] += output_rate
            families[family][3] += merged.get(label, 0.0)
        print()
        print("clock gates by kind: gates with their copies, share of clock edges passed on, subtree power (mW)")
        for label, (count, clock_rate, output_rate, power) in sorted(families.items(), key=lambda item: -item[1][3]):
            share = output_rate / clock_rate if clock_rate else 0.0
            print(f"  {label:62s}{count:7d}{100 * share:8.2f}%{power:11.3f}")


if __name__ == "__main__":
    main()
