#!/usr/bin/env python3
"""Floorplan and scan targets of termite_woc, checked on the flow's DEF files and settings."""

import argparse
import re
import sys
import tomllib

# Targets
CHANNEL_MIN_UM = 70.0
CHAINS = 16
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}}
ORIENTATIONS = {
    ("data", "north"): "N", ("data", "south"): "FS",
    ("meta", "north"): "FN", ("meta", "south"): "S",
    ("ring", "north"): "N", ("ring", "south"): "FS",
}


SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
            "BLOCKAGES", "PROPERTYDEFINITIONS", "FILLS", "SLOTS", "STYLES", "PINPROPERTIES", "SCANCHAINS")


def unescape(name):
    return name.replace("\\", "")


def edge_of_port(name):
    if re.match(r"(gpu[01]|fence[01])_", name):
        return "west"
    if re.match(r"(link[01]|host[01])_", name):
        return "east"
    return "north"


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        with open(path) as handle:
            text = handle.read()
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) >= 2:
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in SECTIONS:
                section = words[0]
                continue
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)

    def header(self, words):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, step_x = int(words[7]), int(words[11])
            self.rows.append((x, y, x + count_x * step_x))

    def component(self, words):
        name, master = unescape(words[1]), words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
                entry["orient"] = words[index + 5]
            elif word == "HALO":
                entry["halo"] = [int(value) for value in words[index + 1:index + 5]]
        self.components[name] = entry

    def pin(self, words):
        name = unescape(words[1])
        entry = {"net": None, "use": None, "layers": set(), "x": None, "y": None, "rect": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].add(words[index + 1])
                if entry["rect"] is None:
                    entry["rect"] = [int(words[index + value]) for value in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED") and entry["x"] is None:
                entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
        self.pins[name] = entry

    def net(self, words):
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        self.nets[name] = connections


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if not good:
            self.failed += 1

    def note(self, detail):
        print(f"NOTE  {detail}")


def macro_role(name):
    match = re.search(r"g_bank\[(\d+)\]\.u_bank\.u_(data|meta)\.u_macro$", name)
    if match:
        bank = int(match.group(1))
        return match.group(2), bank, "north" if bank % 2 == 0 else "south"
    match = re.search(r"u_order\.u_ring_(even|odd)\.u_macro$", name)
    if match:
        return "ring", None, "north" if match.group(1) == "even" else "south"
    return None


def macro_role_of_master(master):
    return master.startswith("fakeram") or master.startswith("fakeregfile")


def core_of(design, row_height):
    left = min(row[0] for row in design.rows)
    right = max(row[2] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    top = max(row[1] for row in design.rows) + row_height
    return left, bottom, right, top


def box_of(entry, sizes, units):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + round(width * units), entry["y"] + round(height * units))


def outline_setting(settings, key, units):
    values = settings.get(key, "").split()
    if len(values) != 4:
        return None
    return tuple(round(float(value) * units) for value in values)


def die_area_goal(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal["min"], goal["max"]
    raise KeyError(f"{path} has no goal on die_area_um2")


def show(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


def check_floorplan(check, start, sizes, settings, goal):
    units = start.units
    row_height = 0.27
    core = core_of(start, round(row_height * units))
    die = start.die
    for name, key, found in (("die outline", "DIE_AREA", die), ("core outline", "CORE_AREA", core)):
        wanted = outline_setting(settings, key, units)
        check.item(name, wanted is not None and found == wanted,
                   f"{show(found, units)} um, {key} {settings.get(key) or 'unset'}")
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    check.item("die area", goal[0] <= die_area <= goal[1],
               f"{die_area:.1f} um2 (locked goal {goal[0]} to {goal[1]} um2)")

    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    cells = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1]
                for entry in start.components.values() if not macro_role_of_master(entry["master"]))
    macros = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1]
                 for entry in start.components.values() if macro_role_of_master(entry["master"]))
    check.note(f"utilization at the floorplan {100 * (cells + macros) / core_area:.1f}% of a "
               f"{(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um core "
               f"(cells {cells:.0f} um2, macros {macros:.0f} um2)")


def check_macros(check, placed, sizes, settings):
    units = placed.units
    left, bottom, right, top = core_of(placed, round(0.27 * units))
    halo = round(float(settings["MACRO_HALO"]) * units)
    strip_target = float(settings["STRIP_WIDTH"])
    pitch_target = float(settings["BANK_PITCH"])
    roles = {}
    for name, entry in placed.components.items():
        if macro_role_of_master(entry["master"]):
            roles[name] = macro_role(name)
    unknown = [name for name, role in roles.items() if role is None]
    check.item("macro count", len(roles) == 18 and not unknown,
               f"{len(roles)} macros" + (f", unplanned: {', '.join(unknown)}" if unknown else ""))

    wrong = []
    for name, role in roles.items():
        if role is None:
            continue
        entry = placed.components[name]
        expected = ORIENTATIONS[(role[0], role[2])]
        if entry["orient"] != expected or entry["status"] not in ("FIXED", "FIRM"):
            wrong.append(f"{name} {entry['status']} {entry['orient']} (want FIXED {expected})")
    check.item("macro orientation", not wrong, "; ".join(wrong) if wrong else
               "data N and FS, metadata FN and S, rings N and FS, all fixed")

    boxes = {name: box_of(placed.components[name], sizes, units) for name in roles}
    banks = {}
    for name, role in roles.items():
        if role and role[1] is not None:
            banks.setdefault(role[1], {})[role[0]] = boxes[name]
    problems = []
    strips = []
    pitches = []
    for bank in range(8):
        if "data" not in banks.get(bank, {}) or "meta" not in banks.get(bank, {}):
            problems.append(f"bank {bank} incomplete")
            continue
        data, meta = banks[bank]["data"], banks[bank]["meta"]
        strips.append((data[0] - meta[2]) / units)
        if bank % 2 == 0 and top - data[3] > 0.3 * units:
            problems.append(f"bank {bank} is {(top - data[3]) / units:.2f} um off the north edge")
        if bank % 2 == 1 and data[1] - bottom > 0.3 * units:
            problems.append(f"bank {bank} is {(data[1] - bottom) / units:.2f} um off the south edge")
        if bank % 2 == 1 and "data" in banks.get(bank - 1, {}) and banks[bank - 1]["data"][0] != data[0]:
            problems.append(f"banks {bank - 1} and {bank} are not one column")
        if bank >= 2 and bank % 2 == 0 and "meta" in banks.get(bank - 2, {}):
            pitches.append((meta[0] - banks[bank - 2]["meta"][0]) / units)
    if strips and any(abs(strip - strip_target) > 0.5 for strip in strips):
        problems.append("strips of " + ", ".join(f"{strip:.2f}" for strip in strips) + " um")
    if pitches and any(abs(pitch - pitch_target) > 1.0 for pitch in pitches):
        problems.append("column pitches of " + ", ".join(f"{pitch:.2f}" for pitch in pitches) + " um")
    rings = [boxes[name] for name, role in roles.items() if role and role[0] == "ring"]
    last_bank = max((box[2] for name, box in boxes.items() if roles[name] and roles[name][0] == "data"), default=0)
    if len(rings) != 2 or any(ring[0] < last_bank for ring in rings):
        problems.append("ring macros are not east of the last bank column")
    north_bottom = min((box[1] for name, box in boxes.items() if roles[name] and roles[name][2] == "north"), default=top)
    south_top = max((box[3] for name, box in boxes.items() if roles[name] and roles[name][2] == "south"), default=bottom)
    channel = (north_bottom - south_top) / units
    if channel < CHANNEL_MIN_UM:
        problems.append(f"channel of {channel:.1f} um")
    check.item("bank layout", not problems, "; ".join(problems) if problems else
               f"strips {min(strips):.2f} um, column pitch {min(pitches):.2f} um, channel {channel:.1f} um")

    missing = [name for name in roles if placed.components[name]["halo"] is None
               or min(placed.components[name]["halo"]) < halo]
    check.item("macro halos", not missing, ", ".join(missing) if missing else
               f"every macro has a halo of at least {halo / units:.2f} um")

    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    row_height = round(0.27 * units)
    rows_inside = [row for row in placed.rows for keepout in keepouts
                   if row[0] < keepout[2] and keepout[0] < row[2] and row[1] < keepout[3] and keepout[1] < row[1] + row_height]
    covered = []
    for name, entry in placed.components.items():
        if name in roles or entry["x"] is None:
            continue
        box = box_of(entry, sizes, units)
        if any(box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]
               for keepout in keepouts):
            covered.append(name)
    check.item("keep-outs", not rows_inside and not covered,
               f"{len(rows_inside)} rows and {len(covered)} cells inside a macro halo"
               + (f", such as {', '.join(covered[:3])}" if covered else "") if rows_inside or covered else
               f"no row and no cell within {halo / units:.2f} um of a macro")


def check_pins(check, placed):
    die = placed.die
    units = placed.units
    wrong = []
    sides = {"west": 0, "east": 0, "north": 0, "south": 0}
    order = {"west": [], "east": [], "north": []}
    supply_layers = set()
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers |= pin["layers"]
            continue
        x, y = pin["x"], pin["y"]
        rect = pin["rect"] or [0, 0, 0, 0]
        if x + rect[0] <= die[0]:
            side = "west"
        elif x + rect[2] >= die[2]:
            side = "east"
        elif y + rect[3] >= die[3]:
            side = "north"
        elif y + rect[1] <= die[1]:
            side = "south"
        else:
            side = "inside"
        sides[side] = sides.get(side, 0) + 1
        want = edge_of_port(name)
        if side != want:
            wrong.append(f"{name} on {side}, want {want}")
        elif not pin["layers"] <= EDGE_LAYERS[want]:
            wrong.append(f"{name} on {'/'.join(sorted(pin['layers']))}")
        else:
            order[side].append((name, x if side == "north" else -y))
    check.item("pin sides", not wrong and sides["south"] == 0,
               "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "") if wrong else
               f"west {sides['west']} on M4/M6, east {sides['east']} on M4/M6, north {sides['north']} on M5/M7, south 0")

    groups = {
        "west": [r"gpu0_", r"fence[01]_", r"gpu1_"],
        "east": [r"link0_", r"host[01]_", r"link1_"],
    }
    mixed = []
    for side, patterns in groups.items():
        sequence = [name for name, _ in sorted(order[side], key=lambda item: item[1])]
        ranks = []
        for name in sequence:
            rank = next((index for index, pattern in enumerate(patterns) if re.match(pattern, name)), None)
            ranks.append(rank)
        if ranks != sorted(ranks):
            mixed.append(side)
    clock = placed.pins.get("clk")
    centre = (die[0] + die[2]) / 2
    clock_off = abs(clock["x"] - centre) / units if clock else None
    if clock_off is None or clock_off > 2.0:
        mixed.append("clk off the north centre")
    check.item("pin order", not mixed, ", ".join(mixed) if mixed else
               f"gpu0, fences, gpu1 west; link0, host, link1 east; clk {clock_off:.2f} um from the centre")
    check.item("supply pins", supply_layers == {SUPPLY_LAYER}, f"on {', '.join(sorted(supply_layers)) or 'no layer'}")


def check_layers(check, settings):
    problems = []
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        value = settings.get(key, "")
        match = re.fullmatch(r"M(\d)-M(\d)", value)
        if not match or int(match.group(2)) > TOP_SIGNAL_LAYER or int(match.group(1)) < 1:
            problems.append(f"{key} {value or 'unset'}")
    check.item("routing layers", not problems, ", ".join(problems) if problems else
               f"signals {settings['SIGNAL_LAYERS']}, clocks {settings['CLOCK_LAYERS']}, M8 and M9 left to the grid")


def check_chains(check, placed, settings):
    sinks = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            sinks.setdefault(net, []).append((inst, pin))
    pin_of_net = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_of_net.setdefault(net, []).append(pin)
    output_net = {}
    input_net = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                if pin in ("QN", "Y", "Q"):
                    output_net[(inst, pin)] = net
                else:
                    input_net[(inst, pin)] = net

    def is_repeater(inst):
        master = placed.components[inst]["master"]
        return re.match(r"(CK)?(BUF|INV|HB)", master) is not None

    def next_scan_inputs(net, depth=0):
        found = []
        ports = []
        for inst, pin in sinks.get(net, []):
            if pin == "SI":
                found.append(inst)
            elif pin == "A" and is_repeater(inst) and depth < 64:
                deeper, deeper_ports = next_scan_inputs(output_net.get((inst, "Y")), depth + 1)
                found += deeper
                ports += deeper_ports
        ports += pin_of_net.get(net, [])
        return found, ports

    scan_flops = {name for name, entry in placed.components.items() if re.match(r"SDF[HL]x", entry["master"])}
    first_stage = set()
    for name, entry in placed.components.items():
        if name.startswith("u_reset_sync.") and (name, "D") in input_net:
            net = input_net[(name, "D")]
            if "rst_n" in pin_of_net.get(net, []) or any(
                    "rst_n" in pin_of_net.get(input_net.get((inst, "A")), [])
                    for inst, pin in placed.nets.get(net, []) if inst != "PIN" and pin == "Y"):
                first_stage.add(name)

    chains = []
    problems = []
    seen = set()
    wanted = int(settings.get("SCAN_CHAINS", "0"))
    for index in range(wanted):
        port = f"scan_in[{index}]"
        net = placed.pins.get(port, {}).get("net")
        members = []
        ending = None
        while net is not None:
            flops, ports = next_scan_inputs(net)
            if len(flops) > 1:
                problems.append(f"chain {index} forks after {len(members)} flops")
                break
            if not flops:
                ending = [name for name in ports if name.startswith("scan_out")]
                break
            flop = flops[0]
            if flop in seen:
                problems.append(f"chain {index} meets {flop} twice")
                break
            seen.add(flop)
            members.append(flop)
            net = output_net.get((flop, "QN"))
        if ending != [f"scan_out[{index}]"]:
            problems.append(f"chain {index} ends at {ending or 'nothing'}")
        through = [name for name in members if name in first_stage]
        if through:
            problems.append(f"chain {index} passes the synchronizer first stage {through[0]}")
        chains.append(members)
    unstitched = scan_flops - seen
    count = sum(1 for members in chains if members)
    check.item("scan chains", not problems and count == CHAINS and wanted == CHAINS and not unstitched,
               "; ".join(problems[:4]) + (f"; {len(unstitched)} scan flops on no chain" if unstitched else "")
               if problems or unstitched or count != CHAINS else
               f"{count} chains of {min(map(len, chains))} to {max(map(len, chains))} flops, all {len(scan_flops)} "
               f"scan flops stitched")
    check.item("synchronizer first stage", len(first_stage) == 1 and not (first_stage & scan_flops),
               f"{', '.join(sorted(first_stage)) or 'not found'} is a plain flop on no chain"
               if len(first_stage) == 1 and not (first_stage & scan_flops) else
               f"{', '.join(sorted(first_stage)) or 'not found'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage, before the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="locked limits, with the goal on die_area_um2")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE of the flow")
    arguments = parser.parse_args()
    settings = dict(item.split("=", 1) for item in arguments.setting)

    sizes = read_lef(arguments.lef)
    start = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    goal = die_area_goal(arguments.limits)

    check = Check()
    check_floorplan(check, start, sizes, settings, goal)
    check_macros(check, placed, sizes, settings)
    check_pins(check, placed)
    check_layers(check, settings)
    check_chains(check, placed, settings)
    if check.failed:
        print(f"floorplan check: {check.failed} items failed")
        return 1
    print("floorplan check: all items pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
