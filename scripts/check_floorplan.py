#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

# TARGETS
TARGETS = {
    "utilization_pct": 58.0,
    "top_layer": "M6",
    "supply_pin_layer": "M6",
    "south_pins": ["adc_data[*]", "adc_fclk", "adc_rst_n"],
    "chains": 8,
}
UTILIZATION_TOLERANCE = 1.0
ASPECT_RANGE = (1.8, 2.2)
M6_TRACK_PITCH_UM = 0.064
# Clock edges are told by the names of the gates on the clock path, which holds for
# the inverters and clock multiplexers of the lane.
INVERTING = re.compile(r"^(INV|NAND|NOR|AOI|OAI|XNOR)")
# Spare cells stay out of the scan chains.
SPARE = re.compile(r"^spare_\d+_\d+_\d+$")


class CheckError(Exception):
    pass


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|[^\s;]+)(\s*;#.*)?", line)
            if not match:
                raise CheckError(f"{path}:{number}: unread settings line: {line}")
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"the settings have no {name}")
    return settings[name]


# LEF
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise CheckError("no cell LEF was read")
    return masters


# DEF
def statements(tokens, start):
    """Yields the statements of a section, each a list of tokens, up to its END."""
    index = start
    current = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
        index += 1
    raise CheckError("a DEF section has no END")


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        tokens = handle.read().split()
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "special": [], "nets": {}}
    sections = set()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            design["units"] = int(tokens[index + 3])
        elif token == "DIEAREA":
            numbers = [int(value) for value in tokens[index + 1:index + 9] if value not in "()"]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif token == "ROW":
            design["rows"].append({"x": int(tokens[index + 3]), "y": int(tokens[index + 4]),
                                   "count": int(tokens[index + 7]), "step": int(tokens[index + 11])})
        elif token in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and tokens[index - 1] != "END":
            sections.add(token)
            body = index + 3
            for statement in statements(tokens, body):
                read_statement(design, token, statement)
            while not (tokens[index] == "END" and tokens[index + 1] == token):
                index += 1
        index += 1
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise CheckError(f"{path} has no {needed} section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise CheckError(f"{path} lacks units, die area or rows")
    return design


def read_statement(design, section, words):
    if not words or words[0] != "-":
        raise CheckError(f"unread DEF statement in {section}: {' '.join(words[:6])}")
    if section == "COMPONENTS":
        entry = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                entry.update(status=word, x=int(words[position + 2]), y=int(words[position + 3]),
                             orient=words[position + 5])
        design["components"][words[1]] = entry
    elif section == "PINS":
        entry = {"net": None, "layer": None, "rect": None, "x": None, "y": None, "use": "SIGNAL",
                 "direction": None}
        for position, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[position + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[position + 1]
            elif word == "USE":
                entry["use"] = words[position + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[position + 1]
                entry["rect"] = tuple(int(words[position + offset]) for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER"):
                entry.update(x=int(words[position + 2]), y=int(words[position + 3]))
        design["pins"][words[1]] = entry
    elif section == "BLOCKAGES":
        if words[1] == "LAYER":
            rect = words.index("RECT")
            design["blockages"].append((words[2], tuple(int(words[rect + offset]) for offset in (2, 3, 6, 7))))
    elif section == "SPECIALNETS":
        net = words[1]
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 2 < len(words):
                layer = words[position + 1]
                if not re.fullmatch(r"M\d+", layer) or not words[position + 2].isdigit():
                    continue
                width = int(words[position + 2])
                try:
                    start = words.index("(", position)
                    points = (int(words[start + 1]), int(words[start + 2]),
                              words[start + 5], words[start + 6])
                except (ValueError, IndexError):
                    continue
                if "STRIPE" in words[position:start] and points[2].lstrip("-").isdigit():
                    x1, y1 = points[0], points[1]
                    x2 = int(points[2]) if points[2] != "*" else x1
                    y2 = int(points[3]) if points[3] != "*" else y1
                    design["special"].append((net, layer, width, x1, y1, x2, y2))
    elif section == "NETS":
        # The connections come before the first option. In a routed net the
        # wire points and the router's patches are in parentheses too.
        connections = []
        layers = set()
        position = 2
        while position < len(words) and words[position] != "+":
            if words[position] != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                raise CheckError(f"unread connection of net {words[1]}: {' '.join(words[position:position + 4])}")
            connections.append((words[position + 1], words[position + 2]))
            position += 4
        while position < len(words):
            if words[position] in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers.add(words[position + 1])
            position += 1
        design["nets"][words[1]] = {"connections": connections, "layers": layers}


# REPORT
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.unread = False
        self.lines = []

    def note(self, line):
        print(line)
        self.lines.append(line)

    def result(self, name, ok, detail):
        self.note(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def read_error(self, error):
        self.note(f"FAIL read: {type(error).__name__}: {error}")
        self.failed += 1
        self.unread = True

    def write(self, path, key):
        verdict = "ERROR" if self.unread else "FAIL" if self.failed else "PASS"
        result = f"RESULT {key} {verdict} {self.passed} passed, {self.failed} failed"
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines + ["", result]) + "\n")
        print(result)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise CheckError(f"{name} is no metal layer")
    return int(match.group(1))


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def area_um2(design, masters, names):
    scale = design["units"] ** 2
    total = 0.0
    for name in names:
        master = masters.get(design["components"][name]["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {design['components'][name]['master']}")
        total += master["size"][0] * master["size"][1]
    return total


def core_box(design):
    rows = design["rows"]
    x_min = min(row["x"] for row in rows)
    y_min = min(row["y"] for row in rows)
    x_max = max(row["x"] + row["count"] * row["step"] for row in rows)
    height = sorted({row["y"] for row in rows})
    row_height = height[1] - height[0] if len(height) > 1 else 0
    y_max = max(row["y"] for row in rows) + row_height
    return (x_min, y_min, x_max, y_max)


# CHECKS
def check_settings(report, settings, targets):
    utilization = float(setting(settings, "CORE_UTILIZATION"))
    report.result("settings/utilization", utilization == targets["utilization_pct"],
                  f"CORE_UTILIZATION {utilization:g}, target {targets['utilization_pct']:g}")
    top = setting(settings, "MAX_ROUTING_LAYER")
    report.result("settings/routing_layers", top == targets["top_layer"],
                  f"signal layers {setting(settings, 'MIN_ROUTING_LAYER')} to {top}, top layer {targets['top_layer']}")
    pin_layer = setting(settings, "PIN_LAYER")
    supply = setting(settings, "PDN_PIN_LAYER")
    report.result("settings/pin_layers",
                  layer_number(pin_layer) <= layer_number(top) and supply == targets["supply_pin_layer"],
                  f"signal pins on {pin_layer}, supply pins on {supply}")
    tracks = round(float(setting(settings, "PDN_M6_PITCH")) / M6_TRACK_PITCH_UM)
    reserved = int(setting(settings, "RESERVE_M6_TRACKS"))
    report.result("settings/reserved_m6", 3 * reserved >= tracks,
                  f"{reserved} of {tracks} M6 tracks in each strap pitch")


def check_outline(report, design, settings):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    width = (x2 - x1) / units
    height = (y2 - y1) / units
    core = core_box(design)
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    aspect = core_height / core_width
    report.result("outline/aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                  f"die {width:.3f} x {height:.3f} um, core aspect {aspect:.3f}")
    grid_x = round(float(setting(settings, "LANE_GRID_X")) * units)
    grid_y = round(float(setting(settings, "PDN_M6_PITCH")) * units)
    report.result("outline/lane_grid", (x2 - x1) % grid_x == 0 and (y2 - y1) % grid_y == 0,
                  f"width a multiple of {grid_x / units} um, height of {grid_y / units} um")
    return core


def check_utilization(report, placed, start, masters, targets, core, stage):
    for label, design in (("start", start), (stage, placed)):
        if design is None:
            continue
        units = design["units"]
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        # Fillers are added after routing and take no part in the utilization.
        names = [name for name, entry in design["components"].items()
                 if masters.get(entry["master"], {}).get("class") not in ("BLOCK", "CORE SPACER")]
        utilization = 100.0 * area_um2(design, masters, names) / core_area
        if label == "start":
            ok = abs(utilization - targets["utilization_pct"]) <= UTILIZATION_TOLERANCE
            report.result("utilization/start", ok,
                          f"{utilization:.2f}% of the core, target {targets['utilization_pct']:g}% "
                          f"within {UTILIZATION_TOLERANCE:g}")
        else:
            report.note(f"INFO utilization/{label}: {utilization:.2f}% of the core, {len(names)} cells")


def check_placed(report, design, stage):
    if stage == "floorplan":
        return
    unplaced = [name for name, entry in design["components"].items() if entry["status"] == "UNPLACED"]
    x1, y1, x2, y2 = design["die"]
    outside = [name for name, entry in design["components"].items()
               if entry["x"] is not None and not (x1 <= entry["x"] < x2 and y1 <= entry["y"] < y2)]
    report.result("placement/placed", not unplaced and not outside,
                  f"{len(unplaced)} cells unplaced, {len(outside)} outside the die, of {len(design['components'])}")


def check_pins(report, design, settings, targets):
    x1, y1, x2, y2 = design["die"]
    top_layer = layer_number(targets["top_layer"])
    south, north, other, missing = [], [], [], []
    too_high = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None or pin["rect"] is None:
            missing.append(name)
            continue
        if layer_number(pin["layer"]) > top_layer:
            too_high.append(name)
        bottom = pin["y"] + pin["rect"][1]
        top = pin["y"] + pin["rect"][3]
        if bottom == y1:
            south.append(name)
        elif top == y2:
            north.append(name)
        else:
            other.append(name)
    report.result("pins/placed", not missing, f"{len(missing)} signal pins without a place")
    report.result("pins/layers", not too_high,
                  f"{len(too_high)} signal pins above {targets['top_layer']}")
    wanted_south = [name for name in design["pins"]
                    if any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))
                           for pattern in targets["south_pins"])]
    wrong = sorted(set(wanted_south) ^ set(south)) + other
    report.result("pins/sides", not wrong and bool(wanted_south),
                  f"{len(south)} south, {len(north)} north, {len(other)} on the sides, "
                  f"{len(wrong)} misplaced{': ' + ', '.join(wrong[:5]) if wrong else ''}")
    data = sorted((pin for pin in south if pin.startswith("adc_data[")), key=bit_key)
    xs = [design["pins"][name]["x"] for name in data]
    clock_x = design["pins"].get("adc_fclk", {}).get("x")
    pitch = round(float(setting(settings, "ADC_PIN_PITCH")) * design["units"])
    ordered = len(xs) == 64 and all(later > earlier for earlier, later in zip(xs, xs[1:]))
    centred = clock_x is not None and ordered and xs[31] < clock_x < xs[32] \
        and abs((xs[31] + xs[32]) / 2 - clock_x) <= pitch / 2
    report.result("pins/adc_order", ordered and centred,
                  f"{len(xs)} data pins west to east by bit, adc_fclk between bits 31 and 32")
    core_clk = design["pins"].get("core_clk", {}).get("x")
    centre = (x1 + x2) / 2
    pitch_north = round(float(setting(settings, "NORTH_PIN_PITCH")) * design["units"])
    report.result("pins/core_clk", core_clk is not None and abs(core_clk - centre) <= pitch_north,
                  f"core_clk at {core_clk} against the centre {centre:.0f}")


def check_supply_pins(report, design, targets):
    layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    nets = {pin["net"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.result("supply/pins", layers == {targets["supply_pin_layer"]} and {"VDD", "VSS"} <= nets,
                  f"supply pins of {sorted(nets)} on {sorted(layers)}")


def check_macros(report, design, masters):
    macros = [name for name, entry in design["components"].items()
              if masters.get(entry["master"], {}).get("class") == "BLOCK"]
    report.result("macros/none", not macros, f"{len(macros)} macros in the lane")


def check_keepouts(report, design):
    blocked = [rect for layer, rect in design["blockages"] if layer != "M6"]
    report.result("keepouts/lane", not blocked,
                  f"{len(blocked)} routing blockages outside M6 in the lane")


def check_reserved_m6(report, design, settings):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    bands = sorted(rect for layer, rect in design["blockages"] if layer == "M6")
    if not bands:
        report.result("m6/bands", False, "no M6 blockages")
        return
    full_width = all(rect[0] <= x1 and rect[2] >= x2 for rect in bands)
    pitch = round(M6_TRACK_PITCH_UM * units)
    half = pitch // 4
    track_count = 0
    reserved = 0
    y = y1 + pitch // 4
    while y < y2:
        track_count += 1
        if any(rect[1] <= y - half and y + half <= rect[3] for rect in bands):
            reserved += 1
        y += pitch
    report.result("m6/bands", full_width and 3 * reserved >= track_count,
                  f"{len(bands)} bands over the full width: {reserved} of {track_count} M6 tracks reserved")
    clashes = []
    for net, layer, width, sx1, sy1, sx2, sy2 in design["special"]:
        if layer != "M6":
            continue
        low = min(sy1, sy2) - width // 2
        high = max(sy1, sy2) + width // 2
        if any(high > rect[1] and low < rect[3] for rect in bands):
            clashes.append((net, low / units))
    straps = sum(1 for entry in design["special"] if entry[1] == "M6")
    report.result("m6/straps_clear", straps > 0 and not clashes,
                  f"{straps} M6 straps, {len(clashes)} in a reserved band")


def check_routing_layers(report, design, targets, stage):
    top = layer_number(targets["top_layer"])
    high = sorted({layer for net in design["nets"].values() for layer in net["layers"]
                   if re.fullmatch(r"M\d+", layer) and layer_number(layer) > top})
    high_special = sorted({entry[1] for entry in design["special"] if layer_number(entry[1]) > top})
    routed = sum(1 for net in design["nets"].values() if net["layers"])
    # A placed DEF given as the routed one would pass every other check.
    report.result("routing/layers", not high and not high_special and (routed > 0 or stage != "routed"),
                  f"{routed} routed nets, wires above {targets['top_layer']}: {high + high_special or 'none'}")


def driver_map(design, masters):
    drivers = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["connections"]:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction is None:
                    raise CheckError(f"port {pin} has no direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = masters.get(design["components"].get(inst, {}).get("master"))
            if master is None:
                raise CheckError(f"net {net} names {inst}, which has no known cell")
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    return drivers


def pin_nets(design):
    nets = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["connections"]:
            nets[(inst, pin)] = net
    return nets


def trace_back(design, masters, drivers, nets, net, through):
    """Follows a net back through cells whose names match 'through' to its port or first other driver."""
    inverted = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, inverted
        inst, pin = driver
        if inst == "PIN":
            return ("PIN", pin), inverted
        master = design["components"][inst]["master"]
        if not through.match(master):
            return driver, inverted
        if INVERTING.match(master):
            inverted += 1
        inputs = [name for name, info in masters[master]["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        net = nets.get((inst, inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return driver, inverted
    raise CheckError(f"a trace back from {net} does not end")


def clock_ports(design, masters, drivers, nets, inst):
    """The ports that reach a flop's clock pin through any logic, and whether the edge is inverted."""
    reached = set()
    parities = set()
    start = nets.get((inst, "CLK"))
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "PIN":
            reached.add(driver[1])
            if driver[1] in ("adc_fclk", "core_clk"):
                parities.add(parity)
            continue
        master = design["components"][driver[0]]["master"]
        if master.startswith(("SDF", "DFF")):
            continue
        step = 1 if INVERTING.match(master) else 0
        for name, info in masters[master]["pins"].items():
            if master.startswith("ICG") and name != "CLK":
                continue
            if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK"):
                stack.append((nets.get((driver[0], name)), parity + step))
    return reached, parities


def check_scan(report, design, masters, settings, chains_mode, targets):
    keep = setting(settings, "SCAN_KEEP_PATTERNS")
    flops = {name: entry["master"] for name, entry in design["components"].items()
             if re.match(r"^(DFF|SDF)", entry["master"]) and not SPARE.match(name)}
    scan = sorted(name for name, master in flops.items() if master.startswith("SDF"))
    plain = sorted(name for name, master in flops.items() if not master.startswith("SDF"))
    unlisted = [name for name in plain
                if not any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in keep)]
    report.result("scan/flops", bool(scan) and not unlisted,
                  f"{len(scan)} scan flops, {len(plain)} synchronizer stages kept, "
                  f"{len(unlisted)} plain flops outside them{': ' + ', '.join(unlisted[:5]) if unlisted else ''}")
    drivers = driver_map(design, masters)
    nets = pin_nets(design)
    buffers = re.compile(r"^(BUF|HB|INV)")
    wrong_enable = []
    for name in scan:
        source, inverted = trace_back(design, masters, drivers, nets, nets.get((name, "SE")), buffers)
        if source != ("PIN", "scan_en") or inverted % 2:
            wrong_enable.append(name)
    report.result("scan/enable", not wrong_enable,
                  f"{len(scan) - len(wrong_enable)} of {len(scan)} scan enables reach scan_en through buffers")
    parked = []
    for name in scan:
        source, inverted = trace_back(design, masters, drivers, nets, nets.get((name, "SI")), buffers)
        if source == ("PIN", "scan_en") and inverted % 2 == 0:
            parked.append(name)
    if chains_mode == "open":
        report.result("scan/chains_open", len(parked) == len(scan),
                      f"chains not stitched at this stage: {len(parked)} of {len(scan)} scan inputs on scan_en")
        return
    if parked:
        report.result("scan/chains", False, f"{len(parked)} scan inputs still on scan_en, such as {parked[0]}")
        return
    check_chains(report, design, masters, scan, drivers, nets, targets)


def check_chains(report, design, masters, scan, drivers, nets, targets):
    through = re.compile(r"^(BUF|HB|INV)")
    previous = {}
    for name in scan:
        source, _ = trace_back(design, masters, drivers, nets, nets.get((name, "SI")), through)
        previous[name] = source
    following = {}
    for name, source in previous.items():
        following.setdefault(source, []).append(name)
    chains = []
    used = set()
    problems = []
    for index in range(targets["chains"]):
        members = []
        current = ("PIN", f"scan_in[{index}]")
        while True:
            nexts = following.get(current, [])
            if len(nexts) > 1:
                problems.append(f"chain {index} forks after {current[0]}")
                break
            if not nexts:
                break
            member = nexts[0]
            if member in used:
                problems.append(f"chain {index} meets {member} twice")
                break
            used.add(member)
            members.append(member)
            current = (member, "QN")
        end, _ = trace_back(design, masters, drivers, nets, nets.get(("PIN", f"scan_out[{index}]")), through)
        if not members or end != (members[-1], "QN"):
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        chains.append(members)
    missing = [name for name in scan if name not in used]
    lengths = [len(chain) for chain in chains]
    report.result("scan/chains", not problems and not missing and all(lengths),
                  f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(missing)} flops in none"
                  f"{'; ' + problems[0] if problems else ''}")
    domains = []
    falling_late = []
    for index, chain in enumerate(chains):
        wanted = "adc_fclk" if index == 0 else "core_clk"
        seen_rising = False
        for member in chain:
            reached, parities = clock_ports(design, masters, drivers, nets, member)
            if wanted not in reached:
                domains.append(f"{member} in chain {index}")
            if index == 0:
                falling = design["components"][member]["master"].startswith("SDFL") ^ (parities == {1})
                if falling and seen_rising:
                    falling_late.append(member)
                seen_rising = seen_rising or not falling
    report.result("scan/domains", not domains,
                  f"{len(domains)} flops in a chain of another clock{': ' + domains[0] if domains else ''}")
    report.result("scan/chain0_order", not falling_late,
                  f"{len(falling_late)} falling-edge flops behind a rising-edge one in chain 0")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed or routed lane and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--stage", choices=["floorplan", "global", "place", "routed"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for the start utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--chains", choices=["open", "stitched"], default="open")
    parser.add_argument("--result", help="also write the results here, ending in a RESULT line")
    options = parser.parse_args()

    report = Report()
    try:
        targets = TARGETS
        settings = read_settings(options.settings)
        lefs = sorted(glob.glob(os.path.join(options.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        masters = read_lef_masters(lefs)
        design = read_def(options.def_file)
        start = read_def(options.floorplan_def) if options.floorplan_def else None
        if options.stage == "floorplan":
            start = design
        if start is None:
            raise CheckError("the start utilization needs --floorplan-def")
        check_settings(report, settings, targets)
        core = check_outline(report, design, settings)
        check_utilization(report, design if options.stage != "floorplan" else None, start,
                          masters, targets, core, options.stage)
        check_placed(report, design, options.stage)
        check_pins(report, design, settings, targets)
        check_supply_pins(report, design, targets)
        check_macros(report, design, masters)
        check_keepouts(report, design)
        check_reserved_m6(report, design, settings)
        check_routing_layers(report, design, targets, options.stage)
        check_scan(report, design, masters, settings, options.chains, targets)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        report.read_error(error)
    print(f"{report.passed} passed, {report.failed} failed")
    if options.result:
        report.write(options.result, f"mlse_lane.floorplan.{options.stage}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
