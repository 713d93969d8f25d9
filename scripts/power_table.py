#!/usr/bin/env python3
"""Logic power of the block by kind, register bank and unit, from a per-instance power report."""

import argparse
import json
import math
import os
import re
import textwrap
from collections import defaultdict

RUN = os.environ.get("POWER_RUN", "build/so_power11")
LAYOUT = os.environ.get("POWER_LAYOUT", "release 1.1's final layout")
TOLERANCE_MW = 0.1
TOP_BANKS = 40
SRAM_CONFIGURED_MW = 3.0

# output pins of the standard cells
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
KINDS = ["clock tree", "clock gates", "flip-flops", "hold buffers", "other combinational"]
COMBINATIONAL = ("hold buffers", "other combinational")


def fail(message):
    raise SystemExit(f"power_table: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{path}:{line}: '{text}' is not a number")
    return value


def read_tsv(path, columns):
    need(path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}:1: columns {header}, expected {columns}")
        for line, text in enumerate(handle, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(columns) or not fields[0]:
                fail(f"{path}:{line}: cannot parse '{text.rstrip()}'")
            if fields[0] in rows:
                fail(f"{path}:{line}: {fields[0]} given twice")
            rows[fields[0]] = (line, fields[1:])
    return rows


def read_power(path):
    power = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for name, (line, fields) in read_tsv(path, columns).items():
        internal, switching, leakage, total = (number(field, path, line) * 1e3 for field in fields[1:])
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{line}: {name} total is not the sum of its parts")
        power[name] = (fields[0], (internal, switching, leakage, total))
    return power


def read_units(path):
    return {name: fields[0] for name, (line, fields) in read_tsv(path, ["instance", "unit"]).items()}


def read_activity(path):
    need(path)
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line, text in enumerate(handle, 1):
            match = entry.match(text.rstrip("\n"))
            if match:
                pin = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[pin] = (number(match.group(2), path, line), number(match.group(3), path, line))
            elif text.startswith("foreach "):
                # the loop that applies the table to the pins closes the file
                break
            elif text.strip():
                fail(f"{path}:{line}: cannot parse '{text.rstrip()}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def net_names(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_names(part)[0] for part in text[1:-1].split(",")]
    return [re.sub(r"\s+", "", text.lstrip("\\"))] if text else []


def read_netlist(path):
    need(path)
    with open(path) as handle:
        text = handle.read()
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        fail(f"{path}: does not end with endmodule")
    instance = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
    cells = {}
    inputs = set()
    for statement in statements[:-1]:
        body = statement.strip()
        keyword = body.split(None, 1)[0] if body else ""
        if keyword in ("module", "wire", "output", "inout"):
            continue
        if keyword == "input":
            names = re.sub(r"^input\s+(\[[^]]*\])?", "", body).split(",")
            inputs.update(name.strip().lstrip("\\") for name in names)
            continue
        match = instance.fullmatch(body)
        if not match or connection.sub("", match.group(3)).replace(",", "").strip():
            fail(f"{path}: cannot parse '{body[:100]}'")
        pins = {pin: net_names(nets) for pin, nets in connection.findall(match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells, inputs


def figures_of(path):
    need(path)
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")


def is_macro(cell):
    return cell.startswith("fakeram")


def is_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return cell.startswith("BUF")


def is_buffer_or_inverter(cell):
    return cell.startswith(("BUF", "INV", "CKINV", "HB"))


class Design:
    def __init__(self, cells, inputs):
        self.cells = cells
        self.inputs = inputs
        self.driver = {}
        for name, (cell, pins) in cells.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or (is_macro(cell) and pin.startswith("rd_out")):
                    for net in nets:
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
        self.clock_cells = set()
        self.roots = {}

    def clock_pin(self, name):
        cell, pins = self.cells[name]
        nets = pins.get("clk" if is_macro(cell) else "CLK", [])
        return nets[0] if nets else None

    def trace(self, net):
        """First gate, port or other cell behind a clock net, through buffers and inverters."""
        path = []
        while net not in self.roots:
            path.append(net)
            if net not in self.driver:
                root = ("port", net) if net in self.inputs else ("open", net)
                break
            name = self.driver[net][0]
            cell, pins = self.cells[name]
            if is_gate(cell):
                root = ("gate", name)
                break
            if not is_buffer_or_inverter(cell) or "A" not in pins:
                root = ("logic", name)
                break
            self.clock_cells.add(name)
            net = pins["A"][0]
        else:
            root = self.roots[net]
        for step in path:
            self.roots[step] = root
        return root

    def port_behind(self, name):
        kind, where = self.trace(self.clock_pin(name))
        while kind == "gate":
            kind, where = self.trace(self.clock_pin(where))
        return where if kind == "port" else None


def kind_of(name, cell, design):
    if is_gate(cell):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload")) or name in design.clock_cells:
        return "clock tree"
    if "CLK" in design.cells[name][1]:
        return "flip-flops"
    if name.startswith("hold") and is_buffer(cell):
        return "hold buffers"
    return "other combinational"


def bank_of(name):
    base = name.split("$", 1)[0]
    if not base or re.fullmatch(r"_\d+_", base):
        return "unnamed"
    return re.sub(r"\[\d+\]", "[]", base)


def add(total, values):
    return [a + b for a, b in zip(total, values)] if total else list(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", default=f"{RUN}/power/instances.tsv")
    parser.add_argument("--activity", default=f"{RUN}/activity/activity.tcl")
    parser.add_argument("--report", default=f"{RUN}/report.json")
    parser.add_argument("--units", default="build/power/units.tsv")
    parser.add_argument("--netlist", default="build/eco/final.v")
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    args = parser.parse_args()

    for path in (args.power, args.activity, args.report, args.units, args.netlist):
        need(path)

    power = read_power(args.power)
    units = read_units(args.units)
    activity = read_activity(args.activity)
    cells, inputs = read_netlist(args.netlist)
    figures = figures_of(args.report)
    design = Design(cells, inputs)

    # instances against netlist and units
    for name, (cell, _) in power.items():
        if name not in units:
            fail(f"{name} ({cell}) in {args.power} has no unit in {args.units}")
        if name in cells:
            if cells[name][0] != cell:
                fail(f"{name} is {cell} in {args.power} but {cells[name][0]} in {args.netlist}")
        elif units[name] != "physical":
            fail(f"{name} ({cell}) in {args.power} is not in {args.netlist}")
    for name in cells:
        if name not in power:
            fail(f"{name} in {args.netlist} is not in {args.power}")

    # clock network from every clock pin
    sequential = [name for name, (cell, pins) in cells.items() if "CLK" in pins or is_macro(cell)]
    for name in sequential:
        if design.clock_pin(name) is None:
            fail(f"{name} has no clock")
        design.trace(design.clock_pin(name))
    hertz = {}
    for port in {design.port_behind(name) for name in sequential} - {None}:
        if port not in activity:
            fail(f"no activity for clock port {port}")
        hertz[port] = activity[port][0] / 2

    # kinds
    kinds = {kind: [0, None] for kind in KINDS}
    cell_kind = {}
    macro = [0, None]
    physical = [0, None]
    for name, (cell, values) in power.items():
        if name not in cells:
            physical = [physical[0] + 1, add(physical[1], values)]
        elif is_macro(cell):
            macro = [macro[0] + 1, add(macro[1], values)]
        else:
            what = cell_kind[name] = kind_of(name, cell, design)
            kinds[what] = [kinds[what][0] + 1, add(kinds[what][1], values)]

    # register banks
    banks = defaultdict(lambda: {"flops": 0, "power": None, "gates": set(), "ungated": 0,
                                 "transitions": 0.0, "ports": set(), "units": defaultdict(int)})
    for name, what in cell_kind.items():
        if what != "flip-flops":
            continue
        bank = banks[bank_of(name)]
        cell, pins = cells[name]
        bank["flops"] += 1
        bank["power"] = add(bank["power"], power[name][1])
        bank["units"][units[name]] += 1
        root, where = design.trace(design.clock_pin(name))
        if root == "gate":
            bank["gates"].add(where)
        else:
            bank["ungated"] += 1
        port = design.port_behind(name)
        if port is None:
            fail(f"{name} has no clock port behind its clock pin")
        bank["ports"].add(port)
        output = next((pin for pin in ("QN", "Q") if pin in pins), None)
        if output is None or f"{name}.{output}" not in activity:
            fail(f"no output activity for {name}")
        bank["transitions"] += activity[f"{name}.{output}"][0] / hertz[port]
    for name, bank in banks.items():
        for gate in bank["gates"]:
            if f"{gate}.ENA" not in activity:
                fail(f"no activity for {gate}.ENA")
        bank["transitions"] /= bank["flops"]
        bank["enable"] = (sum(activity[f"{gate}.ENA"][1] for gate in bank["gates"]) / len(bank["gates"])
                          if bank["gates"] else None)

    # combinational cells by unit
    by_unit = defaultdict(lambda: {"cells": 0, "power": None, "buffers": 0, "buffer": [0.0] * 4})
    for name, what in cell_kind.items():
        if what not in COMBINATIONAL:
            continue
        row = by_unit[units[name]]
        row["cells"] += 1
        row["power"] = add(row["power"], power[name][1])
        if is_buffer(cells[name][0]):
            row["buffers"] += 1
            row["buffer"] = add(row["buffer"], power[name][1])

    # totals
    logic = [0.0] * 4
    for count, values in kinds.values():
        logic = add(logic, values or [0.0] * 4)
    expected_logic = figures["power_mw"] - figures["macro_power_mw"]
    macro_total = macro[1][3] + SRAM_CONFIGURED_MW * macro[0]
    signoff = {
        "clock": kinds["clock tree"][1][3] + kinds["clock gates"][1][3],
        "sequential": kinds["flip-flops"][1][3],
        "combinational": sum(kinds[what][1][3] for what in COMBINATIONAL),
    }
    checks = [
        ("logic, sum of the kinds", logic[3], expected_logic),
        ("flip-flops, sum of the banks", sum(bank["power"][3] for bank in banks.values()), signoff["sequential"]),
        ("combinational, sum of the units", sum(row["power"][3] for row in by_unit.values()),
         signoff["combinational"]),
        (f"macros, Liberty and {SRAM_CONFIGURED_MW:g} mW a macro", macro_total, figures["macro_power_mw"]),
        ("physical-only cells", physical[1][3] if physical[1] else 0.0, 0.0),
    ]

    # tables
    def mw(value):
        return f"{round(value, 3) + 0.0:.3f}"

    def ratio(value):
        return f"{value:.4f}" if value == 0 or value >= 0.001 else f"{value:.1e}"

    tables = []
    rows = sorted(((what, count, values) for what, (count, values) in kinds.items() if count),
                  key=lambda row: -row[2][3])
    tables.append(("Logic power by kind", "kind",
                   ["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW"],
                   [[what, str(count)] + [mw(v) for v in values] for what, count, values in rows]
                   + [["logic", str(sum(count for count, _ in kinds.values()))] + [mw(v) for v in logic]]))

    ordered = sorted(banks.items(), key=lambda item: -item[1]["power"][3])
    rows = []
    for name, bank in ordered[:TOP_BANKS]:
        domain = "/".join(sorted(port.replace("clk_", "") for port in bank["ports"]))
        if not bank["gates"]:
            gating, enable = "none", f"ungated, at least {ratio(bank['transitions'])}"
        else:
            gating = str(len(bank["gates"]))
            if bank["ungated"]:
                gating += f", {bank['ungated']} flops ungated"
            enable = ratio(bank["enable"])
        unit = max(bank["units"], key=bank["units"].get)
        rows.append([name, unit, str(bank["flops"])] + [mw(v) for v in bank["power"]]
                    + [domain, gating, ratio(bank["transitions"]), enable])
    rest = ordered[TOP_BANKS:]
    if rest:
        values = [0.0] * 4
        for _, bank in rest:
            values = add(values, bank["power"])
        rows.append([f"other {len(rest)} banks", "", str(sum(bank["flops"] for _, bank in rest))]
                    + [mw(v) for v in values] + ["", "", "", ""])
    tables.append(("Flip-flops by register bank", "banks",
                   ["bank", "unit", "flops", "internal mW", "switching mW", "leakage mW", "total mW",
                    "clock", "clock gates", "output transitions a cycle", "enable"], rows))

    rows = sorted(by_unit.items(), key=lambda item: -item[1]["power"][3])
    tables.append(("Combinational logic by unit", "units",
                   ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW",
                    "buffers", "buffer switching mW", "buffer total mW"],
                   [[unit, str(row["cells"])] + [mw(v) for v in row["power"]]
                    + [str(row["buffers"]), mw(row["buffer"][1]), mw(row["buffer"][3])] for unit, row in rows]))

    rows = [[what, mw(found), mw(wanted), mw(found - wanted)] for what, found, wanted in checks]
    rows += [[f"signoff {group} group", mw(value), mw(figures[f"{group}_power_mw"]),
              mw(value - figures[f"{group}_power_mw"])] for group, value in signoff.items()]
    tables.append(("Totals", "totals", ["figure", "this table mW", "reference mW", "difference mW"], rows))

    for title, _, header, rows in tables:
        print(title)
        print(text_table(header, rows))
        print()
    for what, found, wanted in checks:
        if abs(found - wanted) > TOLERANCE_MW:
            fail(f"{what} is {found:.3f} mW, not {wanted:.3f} mW within {TOLERANCE_MW} mW")
    if args.rst:
        write_rst(args.rst, tables, figures, macro, physical, hertz)
        print(f"power_table: wrote {args.rst}")


def text_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [text.ljust(width) if column == 0 else text.rjust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def rst_table(title, header, rows, literal):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for number, row in enumerate([header] + rows):
        for column, text in enumerate(row):
            if literal and column == 0 and number > 0 and "[" in text:
                text = f"``{text}``"
            lines.append(f"   {'*' if column == 0 else ' '} - {text}".rstrip())
    return "\n".join(lines)


def write_rst(path, tables, figures, macro, physical, hertz):
    logic = figures["power_mw"] - figures["macro_power_mw"]
    clocks = " and ".join(
        (f"{hertz[port] / 1e9:.2g} GHz" if hertz[port] >= 1e9 else f"{hertz[port] / 1e6:.0f} MHz") + f" for {port}"
        for port in sorted(hertz))
    intro = (
        "Aitne-XTS encrypts host sectors with XTS-AES-256 in a ring of five round stages, beside "
        f"{macro[0]} SRAM macros. Its logic is every cell but the macros. This page splits the logic power "
        f"by kind of cell, by register bank and by unit. The figures come from {LAYOUT} and from the "
        "sign-off power check over the workload test, from 0 ns to "
        f"{figures['workload_ns']:,.1f} ns at TT, in which the logic draws {logic:.2f} mW of the block's "
        f"{figures['power_mw']:.2f} mW. ``scripts/power_doc`` makes the page with "
        "``scripts/power_table.py`` from the run's per-instance power report and pin activity, the final "
        "netlist and the units that ``flow/units.tcl`` gives the cells."
    )
    text = {
        "kind": (
            "Clock-tree cells are the buffers and inverters that drive a clock net, found by tracing back "
            "from every clock pin, and the dummy loads that CTS adds. Clock gates are the ICG cells. Hold "
            "buffers are the buffers added by hold repair."
        ),
        "banks": (
            "A bank is a register array with its indices stripped. A bank behind a clock gate takes its "
            "clock from an ICG through clock buffers, and its enable is the mean duty of the gates' ENA "
            "pins, which estimates the fraction of cycles in which the gates are open. An ungated bank is "
            "clocked on every cycle, and its output transitions a cycle are a lower bound on the enable "
            "that a gate would need. Transitions are counted on each bank's own clock, "
            f"{clocks}. The table shows the {TOP_BANKS} banks with the most power."
        ),
        "units": (
            "Hold buffers and other combinational cells are counted in the unit that ``flow/units.tcl`` "
            "gives them, which for most is the unit of the first registers they drive. The buffer columns "
            "cover every buffer of the unit, hold buffers included. The unit other holds the few cells that "
            "drive no register and take no unit from their inputs."
        ),
        "totals": (
            f"The kinds add up to the logic power of the run, its {figures['power_mw']:.2f} mW less the "
            f"{figures['macro_power_mw']:.2f} mW of the macros. The macros' figure is their Liberty power "
            f"of {macro[1][3]:.2f} mW and the {SRAM_CONFIGURED_MW:g} mW for each of the {macro[0]} macros "
            f"that the sign-off configuration adds. The {physical[0]:,} fill and tap cells draw no power. "
            "The last three rows compare the kinds with the groups of the sign-off tool's own report."
        ),
    }
    lines = [f".. generated by scripts/power_doc, do not edit", "", textwrap.fill(intro, 100), ""]
    for title, key, header, rows in tables:
        lines += [title, "-" * len(title), "", textwrap.fill(text[key], 100), "",
                  rst_table(title, header, rows, key == "banks"), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
