#!/usr/bin/env python3
"""Cell, register and power census of a termite_woc build."""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
PASS_FAMILIES = {"BUF", "INV", "CKINVDC", "HB1", "HB2", "HB3", "HB4"}


def family(cell):
    base = re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell)
    return re.sub(r"x(p?\d+)[a-z]*$", "", base)


def is_macro(cell):
    return cell.startswith(("fakeram", "fakeregfile"))


def is_register(cell):
    return family(cell).startswith(("DFF", "SDF"))


def unit_of(name):
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])


def clean_net(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)

        for statement in text.split(";"):
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for pin, value in PIN.findall(body):
                nets = [clean_net(part) for part in value.strip("{}").split(",")]
                pins[pin] = [net for net in nets if net]
            self.cell[name] = cell
            self.pins[name] = pins
            for pin, nets in pins.items():
                output = pin in OUTPUT_PINS or pin.endswith("_out")
                for net in nets:
                    if output:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return nets[0] if nets else None

    def outputs(self, name):
        return [net for pin, nets in self.pins[name].items()
                if pin in OUTPUT_PINS or pin.endswith("_out") for net in nets]

    def inputs(self, name):
        return [net for pin, nets in self.pins[name].items()
                if not (pin in OUTPUT_PINS or pin.endswith("_out")) for net in nets]

    def unit_by_fanout(self):
        # Unnamed logic takes the unit of the named cells it reaches, or 'shared' when it reaches several.
        units = sorted({unit_of(name) for name in self.cell} - {"top"})
        bit = {unit: 1 << index for index, unit in enumerate(units)}
        mask = {}

        def terminal(name):
            cell = self.cell[name]
            return "." in name or is_register(cell) or is_macro(cell) or family(cell) == "ICG"

        for start in self.cell:
            if start in mask or terminal(start):
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in mask and not expanded:
                    continue
                successors = [load for net in self.outputs(name) for load, _ in self.loads.get(net, [])]
                if not expanded:
                    mask[name] = None
                    stack.append((name, True))
                    for load in successors:
                        if not terminal(load) and load not in mask:
                            stack.append((load, False))
                    continue
                value = 0
                for load in successors:
                    if terminal(load):
                        value |= bit.get(unit_of(load), 0)
                    else:
                        value |= mask.get(load) or 0
                mask[name] = value

        result = {}
        for name in self.cell:
            if name in mask:
                value = mask[name] or 0
                if value == 0:
                    result[name] = "top"
                elif value & (value - 1):
                    result[name] = "shared"
                else:
                    result[name] = units[value.bit_length() - 1]
            else:
                result[name] = unit_of(name)
        return result


def share(part, whole):
    return f"{100.0 * part / whole:5.1f} %" if whole else "    -"


def table(title, header, rows, note=None):
    print()
    print(title)
    print("-" * len(title))
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join(f"{{:{'<' if index == 0 else '>'}{width}}}" for index, width in enumerate(widths))
    print(line.format(*header))
    print(line.format(*["-" * width for width in widths]))
    for row in rows:
        print(line.format(*row))
    if note:
        print(note)


def own_feedback(netlist, register):
    """Nets that carry the register's own output: QN itself and any inverter of it."""
    qn = netlist.net(register, "QN")
    if qn is None:
        return None, set()
    nets = {qn}
    for load, pin in netlist.loads.get(qn, []):
        if family(netlist.cell[load]) == "INV" and pin == "A":
            nets.add(netlist.net(load, "Y"))
    return qn, nets


def synthesized_census(netlist):
    total = len(netlist.cell)
    registers = [name for name, cell in netlist.cell.items() if is_register(cell)]
    fanout_unit = netlist.unit_by_fanout()

    # cells by family
    families = collections.Counter(family(cell) for cell in netlist.cell.values())
    rows = [(name, count, share(count, total)) for name, count in families.most_common(25)]
    rest = total - sum(count for _, count in families.most_common(25))
    rows.append((f"other ({len(families) - 25} families)", rest, share(rest, total)))
    rows.append(("total", total, share(total, total)))
    table("1a. Synthesized cells by family (top 25)", ("family", "cells", "share"), rows)

    # cells by unit
    named = collections.Counter(unit_of(name) for name in netlist.cell)
    assigned = collections.Counter(fanout_unit.values())
    unit_registers = collections.Counter(unit_of(name) for name in registers)
    units = sorted(set(named) | set(assigned), key=lambda unit: (-assigned[unit], unit))
    rows = [(unit, named[unit], assigned[unit], share(assigned[unit], total), unit_registers[unit]) for unit in units]
    rows.append(("total", total, total, share(total, total), len(registers)))
    table("1b. Synthesized cells by unit", ("unit", "named", "by fan-out", "share", "registers"), rows,
          "'named' counts the instance name's first component (bank index dropped), so all unnamed\n"
          "synthesized logic falls under 'top'. 'by fan-out' gives an unnamed cell the unit of the\n"
          "registers, clock gates and macros it reaches, or 'shared' when it reaches more than one unit.")

    # register classes
    gate_outputs = {netlist.net(name, "GCLK"): name for name, cell in netlist.cell.items() if family(cell) == "ICG"}
    clock_class = {}
    hold_class = {}
    for register in registers:
        clock = netlist.net(register, "CLK")
        clock_class[register] = "gated" if clock in gate_outputs else ("clk" if clock == "clk" else "other")
        _, feedback = own_feedback(netlist, register)
        driver = netlist.driver.get(netlist.net(register, "D"))
        hold = driver is not None and bool(feedback & set(netlist.inputs(driver[0])))
        hold_class[register] = "hold mux" if hold else "other"
        if driver is not None and not hold:
            second = set()
            for net in netlist.inputs(driver[0]):
                source = netlist.driver.get(net)
                if source:
                    second.update(netlist.inputs(source[0]))
            if feedback & second:
                hold_class[register] = "deeper"

    rows = []
    for unit in sorted(unit_registers, key=lambda unit: -unit_registers[unit]):
        members = [register for register in registers if unit_of(register) == unit]
        gated = sum(clock_class[register] == "gated" for register in members)
        free = sum(clock_class[register] == "clk" for register in members)
        held = sum(hold_class[register] == "hold mux" for register in members)
        free_held = sum(hold_class[register] == "hold mux" and clock_class[register] == "clk" for register in members)
        deeper = sum(hold_class[register] == "deeper" for register in members)
        rows.append((unit, len(members), gated, free, held, free_held, deeper, len(members) - held - deeper))
    rows.append(("total", len(registers),
                 sum(value == "gated" for value in clock_class.values()),
                 sum(value == "clk" for value in clock_class.values()),
                 sum(value == "hold mux" for value in hold_class.values()),
                 sum(hold_class[register] == "hold mux" and clock_class[register] == "clk" for register in registers),
                 sum(value == "deeper" for value in hold_class.values()),
                 sum(value == "other" for value in hold_class.values())))
    table("2. Synthesized registers by clock and by D input",
          ("unit", "registers", "gated", "free clk", "hold mux", "hold on free clk", "2nd level", "no feedback"),
          rows,
          f"{len(gate_outputs)} clock gates. 'hold mux': the cell driving D also reads the register's own QN,\n"
          "directly or through one inverter. '2nd level': the own output is read one cell further back.")
    families_hold = collections.Counter(family(netlist.cell[netlist.driver[netlist.net(register, "D")][0]])
                                        for register in registers if hold_class[register] == "hold mux")
    rows = [(name, count, share(count, sum(families_hold.values()))) for name, count in families_hold.most_common(6)]
    table("2b. Family of the hold mux cell", ("family", "registers", "share"), rows)

    # AO32 cells
    register_of_d = {}
    for register in registers:
        register_of_d[netlist.net(register, "D")] = register
    ao32 = [name for name, cell in netlist.cell.items() if family(cell) == "AO32"]
    driving_d = 0
    own = collections.Counter()
    repeated = 0
    examples = []
    for name in ao32:
        pins = netlist.pins[name]
        inputs = [pins.get(pin, [None])[0] for pin in ("A1", "A2", "A3", "B1", "B2")]
        if len(set(inputs[:3])) < 3:
            repeated += 1
        register = register_of_d.get(netlist.net(name, "Y"))
        if register is None:
            continue
        driving_d += 1
        qn, feedback = own_feedback(netlist, register)
        hits = [pin for pin in ("A1", "A2", "A3", "B1", "B2") if pins.get(pin, [None])[0] in feedback]
        if hits:
            own["/".join(hits)] += 1
            if len(examples) < 2 and unit_of(register) not in {unit_of(example[1]) for example in examples}:
                examples.append((name, register, qn))
    own_total = sum(own.values())
    rows = [("AO32 cells", len(ao32), share(len(ao32), total)),
            ("drive a register D", driving_d, share(driving_d, len(ao32))),
            ("one input on the register's own output", own_total, share(own_total, len(ao32))),
            ("two A inputs on one net (an AO22 in effect)", repeated, share(repeated, len(ao32)))]
    rows += [(f"  own output on {pins}", count, share(count, len(ao32))) for pins, count in own.most_common(4)]
    ao32_units = collections.Counter(fanout_unit[name] for name in ao32)
    rows += [(f"  in {unit} (by fan-out)", count, share(count, len(ao32))) for unit, count in ao32_units.most_common(4)]
    table("3. What the AO32 cells implement", ("AO32", "cells", "share"), rows)
    for name, register, qn in examples:
        print()
        print(f"example: {netlist.cell[name]} {name} drives D of {register} (QN {qn})")
        for pin in ("A1", "A2", "A3", "B1", "B2", "Y"):
            net = netlist.net(name, pin)
            source = netlist.driver.get(net)
            label = f"{netlist.cell[source[0]]} {source[0]}.{source[1]}" if source else "port"
            if source and family(netlist.cell[source[0]]) == "INV" and netlist.net(source[0], "A") == qn:
                label += " = inverted QN of the register"
            if pin == "Y":
                label = f"D of {register}"
            print(f"  {pin:3} {net:12} {label}")

    # inverters after registers
    register_qn = {netlist.net(register, "QN"): register for register in registers}
    inverters = [name for name, cell in netlist.cell.items()
                 if family(cell) == "INV" and netlist.net(name, "A") in register_qn]
    fanout = collections.Counter()
    only_own_mux = 0
    with_inverter = collections.Counter()
    for name in inverters:
        register = register_qn[netlist.net(name, "A")]
        with_inverter[register] += 1
        loads = netlist.loads.get(netlist.net(name, "Y"), [])
        if not loads and not re.fullmatch(r"_\d+_", netlist.net(name, "Y")):
            fanout["port"] += 1
        else:
            fanout[min(len(loads), 5)] += 1
        mux = netlist.driver.get(netlist.net(register, "D"))
        if loads and mux and all(load == mux[0] for load, _ in loads):
            only_own_mux += 1
    rows = [("INV cells on a register QN", len(inverters), share(len(inverters), total)),
            ("registers with such an INV", len(with_inverter), share(len(with_inverter), len(registers))),
            ("registers with more than one", sum(count > 1 for count in with_inverter.values()), ""),
            ("INVs that feed only the own hold mux", only_own_mux, share(only_own_mux, len(inverters)))]
    labels = {0: "INV fan-out 0", 5: "INV fan-out 5 or more", "port": "INV driving a port only"}
    rows += [(labels.get(key, f"INV fan-out {key}"), fanout[key], share(fanout[key], len(inverters)))
             for key in [0, 1, 2, 3, 4, 5, "port"] if fanout[key]]
    table("4. Inverters directly after registers", ("inverters", "count", "share"), rows)


def clock_network(netlist):
    cells = set()
    endpoints = collections.Counter()
    seen = {"clk"}
    queue = ["clk"]
    while queue:
        net = queue.pop()
        for load, pin in netlist.loads.get(net, []):
            cell = netlist.cell[load]
            passing = (family(cell) in PASS_FAMILIES and pin == "A") or (family(cell) == "ICG" and pin == "CLK")
            if passing:
                cells.add(load)
                for out in netlist.outputs(load):
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
            elif pin in CLOCK_PINS and (is_register(cell) or is_macro(cell)):
                endpoints["macro clock pins" if is_macro(cell) else "register clock pins"] += 1
            else:
                endpoints[f"other pins ({family(cell)}.{pin})"] += 1
    return cells, endpoints


def power_census(netlist, instances_path):
    clock_cells, endpoints = clock_network(netlist)
    fanout_unit = netlist.unit_by_fanout()
    groups = ("registers", "logic", "clock network", "macros")
    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    regfiles = []
    missing = 0
    with open(instances_path) as handle:
        next(handle)
        for line in handle:
            name, cell, *values = line.rstrip("\n").split("\t")
            values = [1e3 * float(value) for value in values]
            if is_macro(cell):
                group = "macros"
            elif name in clock_cells:
                group = "clock network"
            elif is_register(cell):
                group = "registers"
            elif values[3] == 0.0 and family(cell) in {"DECAP", "FILLER", "TAPCELL"}:
                group = "fill"
            else:
                group = "logic"
            if name not in netlist.cell and group != "fill":
                missing += 1
            record = by_group[group]
            for index in range(4):
                record[index] += values[index]
            record[4] += 1
            unit = fanout_unit.get(name, "top")
            by_unit[unit][group] += values[3]
            by_unit[unit]["total"] += values[3]
            if cell.startswith("fakeregfile"):
                regfiles.append((name, *values))

    cell_total = [sum(by_group[group][index] for group in groups[:3]) for index in range(5)]
    rows = [(group, by_group[group][4], *(f"{value:.2f}" for value in by_group[group][:4])) for group in groups]
    rows.append(("standard cells", cell_total[4], *(f"{value:.2f}" for value in cell_total[:4])))
    rows.append(("all rows", sum(by_group[group][4] for group in by_group),
                 *(f"{sum(by_group[group][index] for group in by_group):.2f}" for index in range(4))))
    table(f"5a. Power by group, run {RUN}, test=workload, TT (mW)",
          ("group", "cells", "internal", "switching", "leakage", "total"), rows,
          f"{by_group['fill'][4]} fill, decap and tap rows at 0 are left out of the groups. "
          f"{missing} rows had no instance in final.v.\n"
          f"Standard cells {cell_total[3]:.1f} mW against 56.1 mW in the sign-off summary, "
          f"macros {by_group['macros'][3]:.1f} mW against its Liberty part of 73.6 mW.\n"
          f"Clock network: {len(clock_cells)} cells "
          f"({sum(family(netlist.cell[name]) == 'ICG' for name in clock_cells)} ICG); endpoints "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(endpoints.items())) + ".")

    rows = []
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]["total"]):
        values = by_unit[unit]
        rows.append((unit, *(f"{values[group]:.2f}" for group in groups), f"{values['total']:.2f}"))
    table(f"5b. Power by unit, run {RUN} (mW, total power per group)", ("unit", *groups, "total"), rows,
          "Unnamed cells are given a unit by fan-out in final.v, as in table 1b. The clock tree\n"
          "buffers reach registers of several units and fall under 'shared'.")

    rows = [(name, *(f"{value:.3f}" for value in values)) for name, *values in sorted(regfiles)]
    rows.append(("total", *(f"{sum(entry[index] for entry in regfiles):.3f}" for index in range(1, 5))))
    table("5c. Register-file macros (fakeregfile_64x64), Liberty part only (mW)",
          ("instance", "internal", "switching", "leakage", "total"), rows)


RUN = "r08"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--run", default="r08", help="run name for the table titles")
    arguments = parser.parse_args()
    build = arguments.build
    global RUN
    RUN = arguments.run

    print(f"Generated by census.py from run {arguments.run}'s files in {build}:")
    print("synth/termite_woc.v, layout/final.v and signoff/termite_woc/power/instances.tsv.")

    synthesized_census(Netlist(f"{build}/synth/termite_woc.v"))
    power_census(Netlist(f"{build}/layout/final.v"), f"{build}/signoff/termite_woc/power/instances.tsv")


if __name__ == "__main__":
    sys.exit(main())
