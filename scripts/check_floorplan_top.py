#!/usr/bin/env python3
"""Holds the placed or routed mlse_top and its flow settings to the top's floorplan targets."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import CheckError, Report, read_def, read_lef_masters, read_settings, setting

# TARGETS
LANE_COUNT = 8
LANE_MASTER = "mlse_lane"
SRAM_MASTER = "fakeram7_128x64"
CHANNEL_LIMIT_UM = 10.0
ADC_BAND_UM = 2.304
TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
UTILIZATION_TARGET_PCT = 54.0
UTILIZATION_OPEN_REASON = ("the required floorplan cannot reach it, as derived in the plan "
                           "(design review R6); the measured figure stands as an open item")
LANE_LAYERS = ("M1", "M2", "M3", "M4", "M5")
SHARED_LAYER = "M6"
M6_TRACK_OFFSET_UM = 0.016
M6_TRACK_PITCH_UM = 0.064
EDGE_STRIP_LIMIT_UM = 1.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# The H-tree branch buffers of core_clk and scan_clk stand in the channels.
HTREE = re.compile(r"^clk_(scan_)?htree_")


# EXTRA DEF CONTENT
def read_extras(path):
    """Instance halos and placement blockages, which the common reader leaves out."""
    with open(path) as handle:
        text = handle.read()
    halos = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ HALO (\d+) (\d+) (\d+) (\d+)", text, re.M):
        halos[match.group(1)] = tuple(int(match.group(index)) for index in range(2, 6))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    placement = []
    if section:
        for line in section.group(1).split(";"):
            words = line.split()
            if not words or words[:2] != ["-", "PLACEMENT"]:
                continue
            soft = "+ SOFT" in line
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            if len(numbers) != 4:
                raise CheckError(f"unread placement blockage: {line.strip()}")
            placement.append((soft, tuple(numbers)))
    return halos, placement


# LANE ABSTRACT
def read_lane_shapes(path):
    """Rectangles of the lane abstract by layer: supply pins, signal pins and obstructions."""
    shapes = {"supply": [], "signal": [], "obstruction": []}
    size = None
    in_macro = False
    kind = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == LANE_MASTER
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                kind = "signal"
            elif words[0] == "USE" and kind in ("signal", "supply"):
                kind = "supply" if words[1] in ("POWER", "GROUND") else "signal"
            elif words[0] == "OBS":
                kind = "obstruction"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and kind is not None:
                shapes[kind].append((layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == LANE_MASTER:
                in_macro = False
    if size is None:
        raise CheckError(f"{path} has no macro {LANE_MASTER}")
    return size, shapes


# HELPERS
def box_of(design, masters, name):
    entry = design["components"][name]
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (entry["x"], entry["y"], entry["x"] + round(width * units), entry["y"] + round(height * units))


def lane_index(name):
    numbers = re.findall(r"\d+", name.replace(SRAM_MASTER, ""))
    return int(numbers[0]) if numbers else None


def covered(intervals, low, high):
    """Whether the union of the intervals covers [low, high]."""
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


# CHECKS
def check_settings(report, settings):
    top = setting(settings, "MAX_ROUTING_LAYER")
    channel = float(setting(settings, "CHANNEL_MAX"))
    count = int(setting(settings, "LANE_COUNT"))
    band = float(setting(settings, "ADC_BUFFER_BAND"))
    report.result("top/settings", top == TOP_LAYER and channel <= CHANNEL_LIMIT_UM and count == LANE_COUNT
                  and band == ADC_BAND_UM,
                  f"signal layers up to {top}, channels up to {channel:g} um, {count} lanes, "
                  f"port buffer band {band:g} um")


def check_lanes(report, design, masters):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    lane_y = y1 + round(ADC_BAND_UM * units)
    lanes = []
    problems = []
    for index in range(LANE_COUNT):
        name = f"u_lane_{index}"
        entry = design["components"].get(name)
        if entry is None or entry["master"] != LANE_MASTER:
            problems.append(f"{name} missing")
            continue
        if entry["status"] not in ("FIXED", "FIRM") or entry["orient"] != "N" or entry["y"] != lane_y:
            problems.append(f"{name} {entry['status']} {entry['orient']} at y {entry['y']}")
        lanes.append(box_of(design, masters, name))
    others = [name for name, entry in design["components"].items()
              if entry["master"] == LANE_MASTER and not re.fullmatch(r"u_lane_\d+", name)]
    problems += [f"{name} outside the row" for name in others]
    channels = [(later[0] - earlier[2]) / units for earlier, later in zip(lanes, lanes[1:])]
    wrong = [width for width in channels if not 0 < width <= CHANNEL_LIMIT_UM + 1e-6]
    report.result("top/lanes", not problems and len(lanes) == LANE_COUNT,
                  f"{len(lanes)} lanes fixed in R0 above the {ADC_BAND_UM:g} um port buffer band, "
                  f"west to east by index"
                  f"{'; ' + problems[0] if problems else ''}")
    report.result("top/channels", len(channels) == LANE_COUNT - 1 and not wrong,
                  f"channels of {min(channels, default=0):.3f} to {max(channels, default=0):.3f} um, "
                  f"limit {CHANNEL_LIMIT_UM:g}")
    return lanes


def check_srams(report, design, masters, lanes, halos):
    x1, y1, x2, y2 = design["die"]
    centre = (x1 + x2) / 2
    lane_top = max(box[3] for box in lanes) if lanes else y2
    problems = []
    seen = {}
    for name, entry in design["components"].items():
        if entry["master"] != SRAM_MASTER:
            continue
        index = lane_index(name)
        if index is None or index >= len(lanes) or index in seen:
            problems.append(f"{name} has no lane of its own")
            continue
        seen[index] = name
        box = box_of(design, masters, name)
        lane = lanes[index]
        if entry["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is not fixed")
        if not (lane[0] <= box[0] and box[2] <= lane[2] and lane_top <= box[1] and box[3] <= y2):
            problems.append(f"{name} is not in the strip above lane {index}")
        # N has the pins on the west edge, FN on the east edge.
        facing_centre = (entry["orient"] == "N" and box[0] > centre) or \
                        (entry["orient"] == "FN" and box[2] < centre)
        if not facing_centre:
            problems.append(f"{name} in {entry['orient']} turns its pins away from the centre")
        # Both sides get the pin side's halo, since tools differ on which is west.
        halo = halos.get(name)
        if halo is None or halo[0] != halo[2] or halo[0] < max(halo):
            problems.append(f"{name} has no halo of the pin side's width on both sides")
    report.result("top/srams", len(seen) == LANE_COUNT and not problems,
                  f"{len(seen)} SRAMs above their lanes, pins to the centre, with halos"
                  f"{'; ' + problems[0] if problems else ''}")


def check_keepouts(report, design, masters, lanes, halos, placement, stage):
    boxes = []
    for name, halo in halos.items():
        box = box_of(design, masters, name)
        boxes.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    channels = [(earlier[2], max(earlier[1], later[1]), later[0], min(earlier[3], later[3]))
                for earlier, later in zip(lanes, lanes[1:])]
    hard = [rect for is_soft, rect in placement if not is_soft]
    unguarded = [channel for channel in channels
                 if not any(rect[0] < (channel[0] + channel[2]) / 2 < rect[2] and rect[1] <= channel[1]
                            and rect[3] >= channel[3] for rect in hard)]
    in_halo = []
    in_channel = []
    branch_buffers = 0
    for name, entry in design["components"].items():
        if entry["x"] is None or masters.get(entry["master"], {}).get("class") == "BLOCK":
            continue
        if any(box[0] <= entry["x"] < box[2] and box[1] <= entry["y"] < box[3] for box in boxes):
            in_halo.append(name)
        if PHYSICAL.match(entry["master"]) or \
                not any(box[0] <= entry["x"] < box[2] and box[1] <= entry["y"] < box[3] for box in channels):
            continue
        if HTREE.match(name) and stage == "routed":
            branch_buffers += 1
        else:
            in_channel.append(name)
    report.result("top/halos", bool(boxes) and not in_halo,
                  f"{len(in_halo)} cells inside an SRAM halo{': ' + in_halo[0] if in_halo else ''}")
    # The tree stage takes the channel blockages off and puts the H-tree branch
    # buffers there, so a routed top is judged by what stands in the channels.
    if stage == "routed":
        report.result("top/channel_keepouts", branch_buffers > 0 and not in_channel,
                      f"{branch_buffers} H-tree buffers and {len(in_channel)} other logic cells in the "
                      f"{len(channels)} channels{': ' + in_channel[0] if in_channel else ''}")
        return
    report.result("top/channel_keepouts", not unguarded and not in_channel,
                  f"{len(channels) - len(unguarded)} of {len(channels)} channels under a placement blockage, "
                  f"{len(in_channel)} logic cells in them{': ' + in_channel[0] if in_channel else ''}")


def check_pins(report, design, lanes):
    x1, y1, x2, y2 = design["die"]
    top_number = int(TOP_LAYER[1:])
    problems = []
    south = north = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None or pin["rect"] is None:
            problems.append(f"{name} has no place")
            continue
        if int(pin["layer"][1:]) > top_number:
            problems.append(f"{name} on {pin['layer']}")
        bottom = pin["y"] + pin["rect"][1]
        top = pin["y"] + pin["rect"][3]
        match = re.fullmatch(r"adc_\w+?_(\d+)(\[\d+\])?", name)
        if match:
            lane = lanes[int(match.group(1))] if int(match.group(1)) < len(lanes) else None
            if bottom != y1 or lane is None or not lane[0] <= pin["x"] <= lane[2]:
                problems.append(f"{name} is not on the south edge under lane {match.group(1)}")
            south += 1
        elif top == y2:
            north += 1
        else:
            problems.append(f"{name} is not on the north edge")
    report.result("top/pins", not problems and south == LANE_COUNT * 66,
                  f"{south} ADC pins under their lanes, {north} on the north edge"
                  f"{'; ' + problems[0] if problems else ''}")


def check_lane_layers(report, design, lanes, lane_size, lane_shapes):
    units = design["units"]
    by_layer = {}
    for layer, rect in design["blockages"]:
        by_layer.setdefault(layer, []).append(rect)
    problems = []
    for index, lane in enumerate(lanes):
        for layer in LANE_LAYERS:
            spans = [(rect[1], rect[3]) for rect in by_layer.get(layer, [])
                     if rect[0] <= lane[0] and rect[2] >= lane[2]]
            strip = round(EDGE_STRIP_LIMIT_UM * units)
            if not covered(spans, lane[1] + strip, lane[3] - strip):
                problems.append(f"{layer} open over lane {index}")
    report.result("top/lane_layers", not problems,
                  f"{', '.join(LANE_LAYERS)} closed to the top over every lane but the pin strips"
                  f"{'; ' + problems[0] if problems else ''}")

    # M6: the tracks left open over a lane must be free in the abstract, and
    # they must be at least a third of the lane's tracks once its straps are counted out.
    supply = [(rect[1], rect[3]) for layer, rect in lane_shapes["supply"] if layer == SHARED_LAYER]
    used = [(rect[1], rect[3]) for layer, rect in lane_shapes["obstruction"] + lane_shapes["signal"]
            if layer == SHARED_LAYER]
    half = M6_TRACK_PITCH_UM / 4
    worst = None
    clashes = []
    for index, lane in enumerate(lanes):
        spans = [((rect[1] - lane[1]) / units, (rect[3] - lane[1]) / units)
                 for rect in by_layer.get(SHARED_LAYER, []) if rect[0] <= lane[0] and rect[2] >= lane[2]]
        tracks = 0
        open_tracks = 0
        y = M6_TRACK_OFFSET_UM
        while y < lane_size[1]:
            tracks += 1
            blocked = any(low <= y - half and y + half <= high for low, high in spans)
            on_strap = any(low - half < y < high + half for low, high in supply)
            if not blocked and not on_strap:
                open_tracks += 1
                if any(low - half < y < high + half for low, high in used):
                    clashes.append(f"lane {index} track at {y:.3f} um")
            y += M6_TRACK_PITCH_UM
        share = open_tracks / tracks if tracks else 0.0
        worst = share if worst is None else min(worst, share)
    report.result("top/m6_share", worst is not None and worst >= 1 / 3 - 1e-9 and not clashes,
                  f"at least {100 * (worst or 0):.1f}% of the M6 tracks open over every lane, "
                  f"{len(clashes)} of them used in the abstract{': ' + clashes[0] if clashes else ''}")


def check_supply_layers(report, design, lanes):
    problems = []
    layers = {}
    for net, layer, width, sx1, sy1, sx2, sy2 in design["special"]:
        layers.setdefault(layer, set()).add(net)
    for layer in SUPPLY_LAYERS + (TOP_LAYER,):
        if layers.get(layer, set()) != {"VDD", "VSS"}:
            problems.append(f"{layer} carries {sorted(layers.get(layer, set()))}")
    for index, lane in enumerate(lanes):
        nets = {net for net, layer, width, sx1, sy1, sx2, sy2 in design["special"]
                if layer == TOP_LAYER and lane[0] < sx1 < lane[2] and min(sy1, sy2) <= lane[1]
                and max(sy1, sy2) >= lane[3]}
        if nets != {"VDD", "VSS"}:
            problems.append(f"lane {index} has M7 straps of {sorted(nets)}")
    signal_high = sorted({net for net, entry in design["nets"].items() for layer in entry["layers"]
                          if layer in SUPPLY_LAYERS})
    report.result("top/supply_layers", not problems and not signal_high,
                  f"M7 pairs over every lane, M8 and M9 for VDD and VSS only, "
                  f"{len(signal_high)} signal nets on them{'; ' + problems[0] if problems else ''}")


def check_utilization(report, design, masters, area_report):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    die = (x2 - x1) * (y2 - y1) / units ** 2
    lanes = cells = srams = fill = 0.0
    for entry in design["components"].values():
        size = masters.get(entry["master"], {}).get("size")
        if size is None:
            raise CheckError(f"no LEF size for {entry['master']}")
        area = size[0] * size[1]
        if entry["master"] == LANE_MASTER:
            lanes += area
        elif entry["master"] == SRAM_MASTER:
            srams += area
        elif masters[entry["master"]]["class"] == "CORE SPACER":
            fill += area
        else:
            cells += area
    utilization = 100.0 * (cells + srams) / (die - lanes)
    if area_report:
        with open(area_report) as handle:
            found = re.search(r"^top_utilization_pct (\S+)$", handle.read(), re.M)
        if not found:
            raise CheckError(f"{area_report} has no top_utilization_pct")
        flow = float(found.group(1))
        report.result("top/utilization_report", abs(flow - utilization) < 0.05,
                      f"flow report {flow:.2f}%, recounted {utilization:.2f}%")
    detail = (f"{utilization:.2f}% of the top's own area ({die - lanes:.0f} um2), "
              f"cells {cells:.1f} um2, SRAMs {srams:.1f} um2, target {UTILIZATION_TARGET_PCT:g}%, "
              f"fillers and decaps ({fill:.1f} um2) not counted")
    if utilization >= UTILIZATION_TARGET_PCT:
        report.result("top/utilization", True, detail)
    else:
        report.note(f"OPEN top/utilization: {detail}; {UTILIZATION_OPEN_REASON}")
    return utilization


def check_sources(report, design, path):
    """Every supply source of the IR check lies on an M9 strap of its own net."""
    import tomllib
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    units = design["units"]
    straps = {}
    for net, layer, width, sx1, sy1, sx2, sy2 in design["special"]:
        if layer == "M9" and sx1 == sx2:
            straps.setdefault(net, []).append((sx1 - width / 2, sx1 + width / 2, min(sy1, sy2), max(sy1, sy2)))
    missing = []
    count = 0
    for net in ("VDD", "VSS"):
        for layer, x, y in sources.get(net, []):
            count += 1
            point = (round(x * units), round(y * units))
            if layer != "M9" or not any(low <= point[0] <= high and bottom <= point[1] <= top
                                         for low, high, bottom, top in straps.get(net, [])):
                missing.append(f"{net} {layer} {x} {y}")
    report.result("top/supply_sources", count > 0 and not missing and all(net in sources for net in ("VDD", "VSS")),
                  f"{count - len(missing)} of {count} sources on an M9 strap of their net"
                  f"{': off ' + missing[0] if missing else ''}")


def run_checks(report, design, masters, settings, lane_lef, extras_path, area_report=None, sources=None,
               stage="place"):
    lane_size, lane_shapes = read_lane_shapes(lane_lef)
    halos, placement = read_extras(extras_path)
    check_settings(report, settings)
    lanes = check_lanes(report, design, masters)
    check_srams(report, design, masters, lanes, halos)
    check_keepouts(report, design, masters, lanes, halos, placement, stage)
    check_pins(report, design, lanes)
    check_lane_layers(report, design, lanes, lane_size, lane_shapes)
    check_supply_layers(report, design, lanes)
    check_utilization(report, design, masters, area_report)
    if sources:
        check_sources(report, design, sources)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=["place", "routed"], default="place")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of mlse_top")
    parser.add_argument("--lane-lef", required=True, help="abstract of mlse_lane")
    parser.add_argument("--settings", required=True, help="flow/top/settings.tcl")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--report", help="the flow's area report, to compare its utilization")
    parser.add_argument("--sources", help="supply sources for the IR check, to hold them to the M9 straps")
    parser.add_argument("--result", help="also write the results here, ending in a RESULT line")
    options = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(options.settings)
        lefs = sorted(glob.glob(os.path.join(options.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(options.platform, "lef", f"{SRAM_MASTER}.lef"), options.lane_lef]
        masters = read_lef_masters(lefs)
        design = read_def(options.def_file)
        run_checks(report, design, masters, settings, options.lane_lef, options.def_file, options.report,
                   options.sources, options.stage)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        report.read_error(error)
    print(f"{report.passed} passed, {report.failed} failed")
    if options.result:
        report.write(options.result, f"mlse_top.floorplan.{options.stage}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
