#!/usr/bin/env python3
"""Liberty model of the block against the routed block's own timing of the same ports at one corner."""

import argparse
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]|\\\n')


def fail(message):
    print(f"liberty_compare: FAIL {message}")
    sys.exit(1)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token != "\\\n":
            yield token


def parse(text):
    """Groups and attributes of a Liberty file, with values kept as strings."""
    root = Group("root", [])
    stack = [root]
    pending = []
    for token in tokens(text):
        if token == "{":
            name, args = pending[0], [arg.strip('"') for arg in pending[2:-1] if arg != ","]
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1].attributes[pending[0]] = " ".join(pending[2:]).strip('"')
            elif len(pending) >= 3 and pending[1] == "(":
                values = [arg.strip('"') for arg in pending[2:-1] if arg != ","]
                stack[-1].attributes[pending[0]] = values
            pending = []
        else:
            pending.append(token)
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def interpolate(axis, values, point):
    """Linear in one axis, extended past the ends."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x0) / (x1 - x0)


def lookup(table, templates, point):
    template = templates[table.args[0]] if table.args else Group("template", [])
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
    axes = [numbers(table.attributes.get(f"index_{n}", template.attributes.get(f"index_{n}", [])))
            for n in (1, 2)]
    values = numbers(table.attributes["values"])
    if variables[1] is None:
        return interpolate(axes[0], values, point[variables[0]])
    width = len(axes[1])
    rows = [interpolate(axes[1], values[row * width:(row + 1) * width], point[variables[1]])
            for row in range(len(axes[0]))]
    return interpolate(axes[0], rows, point[variables[0]])


def model_value(pin, templates, arc, edge, load):
    """Value of one arc of a pin at an ideal clock edge and, for outputs, at the given load."""
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", 0.0))}
    if arc in ("setup", "hold"):
        kind = {"setup": "setup_rising", "hold": "hold_rising"}[arc]
        table_name = f"{edge}_constraint"
        timings = [t for t in pin.find("timing") if t.attributes.get("timing_type") == kind]
    else:
        # Early arcs are the groups that carry an sdf_cond, late ones have none.
        table_name = f"cell_{edge}"
        timings = [t for t in pin.find("timing") if t.attributes.get("timing_type") == "rising_edge"
                   and ("sdf_cond" in t.attributes) == (arc == "early")]
    timings = [t for t in timings if t.attributes.get("related_pin") == "clk"]
    if len(timings) != 1:
        return None
    tables = timings[0].find(table_name)
    if len(tables) != 1:
        return None
    return lookup(tables[0], templates, point)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="Liberty model of one corner")
    parser.add_argument("--block", required=True, help="port timing of the routed block at the same corner (TSV)")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, in ps")
    parser.add_argument("--derate", type=float, nargs=2, metavar=("EARLY", "LATE"), default=(1.0, 1.0),
                        help="cell derates that the top puts on the model's clock-to-output arcs")
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            library = parse(handle.read())
        with open(args.block) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    libraries = library.find("library")
    if len(libraries) != 1 or len(libraries[0].find("cell")) != 1:
        fail(f"{args.liberty} does not hold one library with one cell")
    templates = {group.args[0]: group for group in libraries[0].find("lu_table_template")}
    pins = {}
    for group in libraries[0].find("cell")[0].walk("pin"):
        for name in group.args:
            pins[name] = group
    if not rows:
        fail(f"{args.block} holds no arcs")

    failures = 0
    estimates = 0
    print(f"{'port':<18} {'arc':<6} {'edge':<5} {'block ps':>9} {'model ps':>9} {'diff ps':>8}")
    for row in rows:
        pin = pins.get(row["port"])
        load = float(row["load_ff"] or 0.0)
        value = model_value(pin, templates, row["arc"], row["edge"], load) if pin else None
        block = float(row["ps"])
        # The model keeps the block's derates in its checks only, so its delays take the top's.
        if value is not None and row["arc"] in ("early", "late"):
            value *= args.derate[0] if row["arc"] == "early" else args.derate[1]
        if value is None:
            print(f"{row['port']:<18} {row['arc']:<6} {row['edge']:<5} {block:9.2f} {'missing':>9}")
            failures += 1
            continue
        difference = value - block
        note = ""
        if row["sram"] == "1":
            note = "  estimate: the path passes a typical-only SRAM"
            estimates += 1
        if abs(difference) > args.tolerance:
            note += "  over the tolerance"
            failures += 1
        print(f"{row['port']:<18} {row['arc']:<6} {row['edge']:<5} {block:9.2f} {value:9.2f} {difference:8.2f}{note}")
    if failures:
        fail(f"{failures} of {len(rows)} arcs are missing or differ by more than {args.tolerance:g} ps")
    print(f"liberty_compare: PASS {len(rows)} arcs within {args.tolerance:g} ps of the routed block"
          f" ({estimates} through an SRAM)")


if __name__ == "__main__":
    main()
