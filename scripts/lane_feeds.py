"""Writes the supply sources of mlse_lane for its IR check: the sites where the top's grid drops onto the lane's
supply pins, in the lane's own coordinates. It runs in OpenROAD's Python (openroad -python -exit lane_feeds.py ...)."""

import argparse
import sys

import odb
from openroad import Design, Tech


def read_layout(lefs, def_file):
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    if design.getBlock() is None:
        raise SystemExit(f"lane_feeds: no design was read from {def_file}")
    return tech, design


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def transformed(transform, box):
    corners = [odb.Point(box[0], box[1]), odb.Point(box[2], box[3])]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def supply_pins(master):
    """Supply pin shapes of the block on its top pin layer, by pin name."""
    shapes = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer.getType() == "ROUTING":
                    shapes.setdefault(mterm.getName(), []).append((layer, box_of(shape)))
    if not shapes:
        raise SystemExit(f"lane_feeds: {master.getName()} has no supply pins")
    top_level = max(layer.getRoutingLevel() for pins in shapes.values() for layer, _ in pins)
    layer = next(layer for pins in shapes.values() for layer, _ in pins if layer.getRoutingLevel() == top_level)
    return layer, {name: [box for pin_layer, box in pins if pin_layer == layer] for name, pins in sorted(shapes.items())}


def drop_vias(net, pin_layer):
    """Pin-layer footprints of the net's special vias from the pin layer to the layer above it."""
    footprints = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                continue
            via = shape.getTechVia() or shape.getBlockVia()
            if via.getBottomLayer() != pin_layer or via.getTopLayer().getRoutingLevel() != pin_layer.getRoutingLevel() + 1:
                continue
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                if box.getTechLayer() == pin_layer:
                    footprints.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return footprints


def lane_sites(inst, pins, pin_layer, footprints_of):
    """Feed sites of one lane in its own coordinates, by pin name, each with the strap that it lands on."""
    to_top = inst.getTransform()
    to_lane = inst.getTransform()
    to_lane.invert()
    sites = {}
    for name, straps in pins.items():
        iterm = inst.findITerm(name)
        net = iterm.getNet() if iterm else None
        if net is None:
            raise SystemExit(f"lane_feeds: {inst.getName()}/{name} is not connected")
        footprints = footprints_of(net)
        found = set()
        for strap in straps:
            strap_top = transformed(to_top, strap)
            for footprint in footprints:
                landing = overlap(strap_top, footprint)
                if landing:
                    centre = odb.Point((landing[0] + landing[2]) // 2, (landing[1] + landing[3]) // 2)
                    to_lane.apply(centre)
                    found.add((centre.x(), centre.y(), strap))
        sites[name] = sorted(found, key=lambda site: (site[1], site[0]))
    return sites


def unfed_length(straps, sites):
    """Longest strap length that one feed serves: an end fed from one side counts twice, a strap with no
    feed counts twice its length."""
    worst = 0
    for strap in straps:
        along_x = strap[2] - strap[0] >= strap[3] - strap[1]
        start, end = (strap[0], strap[2]) if along_x else (strap[1], strap[3])
        places = sorted(x if along_x else y for x, y, on in sites if on == strap)
        if not places:
            worst = max(worst, 2 * (end - start))
            continue
        gaps = [second - first for first, second in zip(places, places[1:])]
        worst = max(worst, 2 * (places[0] - start), 2 * (end - places[-1]), *gaps)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then every cell and block")
    parser.add_argument("--master", default="mlse_lane", help="block whose sources are written")
    parser.add_argument("--out", required=True, help="TOML file for signoff")
    options = parser.parse_args()

    tech, design = read_layout(options.lef, options.def_file)
    db = tech.getDB()
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    master = db.findMaster(options.master)
    if master is None:
        raise SystemExit(f"lane_feeds: no LEF defines {options.master}")
    pin_layer, pins = supply_pins(master)

    # SITES PER LANE
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster() == master), key=lambda inst: inst.getName())
    if not lanes:
        raise SystemExit(f"lane_feeds: {block.getName()} has no instance of {options.master}")
    footprints = {}

    def footprints_of(net):
        if net.getName() not in footprints:
            footprints[net.getName()] = drop_vias(net, pin_layer)
        return footprints[net.getName()]

    sites = {inst.getName(): lane_sites(inst, pins, pin_layer, footprints_of) for inst in lanes}
    for lane, by_pin in sites.items():
        for name, found in by_pin.items():
            if not found:
                raise SystemExit(f"lane_feeds: no via of the top lands on {lane}/{name}")

    # CHOICE OF LANE
    # Lanes with different sites are not merged. The lane whose longest strap length per feed is greatest is
    # written, because the drop along a strap grows with that length, and fewer sites break a tie.
    points = {lane: {name: [(x, y) for x, y, _ in found] for name, found in by_pin.items()} for lane, by_pin in sites.items()}
    reference = points[lanes[0].getName()]
    if all(by_pin == reference for by_pin in points.values()):
        chosen = lanes[0].getName()
        reason = f"all {len(lanes)} instances have the same sites"
    else:
        def severity(lane):
            return (max(unfed_length(pins[name], sites[lane][name]) for name in pins),
                    -sum(len(found) for found in sites[lane].values()))
        chosen = max(sorted(sites), key=severity)
        reason = (f"the instances differ, and {chosen} has the longest strap length per feed, "
                  f"{severity(chosen)[0] / dbu:.3f} um")
        for lane in sorted(sites):
            print(f"lane_feeds: {lane} " + ", ".join(
                f"{name} {len(found)} sites" for name, found in sites[lane].items())
                + f", {severity(lane)[0] / dbu:.3f} um per feed")

    # SPACING
    spans = []
    for name, found in sites[chosen].items():
        for strap in pins[name]:
            along_x = strap[2] - strap[0] >= strap[3] - strap[1]
            places = sorted(x if along_x else y for x, y, on in found if on == strap)
            spans.extend(second - first for first, second in zip(places, places[1:]))
    spacing = f"{min(spans) / dbu:.3f} to {max(spans) / dbu:.3f} um" if spans else "one site a strap"
    layer = pin_layer.getName()

    with open(options.out, "w") as handle:
        handle.write(f"# Generated by scripts/lane_feeds.py from the routed {block.getName()}. Do not edit.\n")
        handle.write(f"# Sites of the top's {layer} to {db.getTech().findRoutingLayer(pin_layer.getRoutingLevel() + 1).getName()} "
                     f"vias on the {layer} supply pins of {options.master}, in its own coordinates.\n")
        handle.write(f"# Taken from {chosen}: {reason}.\n")
        handle.write("# " + ", ".join(f"{name} {len(found)} sites on {len(pins[name])} straps"
                                      for name, found in sites[chosen].items())
                     + f", {spacing} apart along a strap.\n")
        handle.write("[power]\n")
        for name, found in points[chosen].items():
            handle.write(f"sources.{name} = [\n")
            for x, y in found:
                handle.write(f'  ["{layer}", {x / dbu:.3f}, {y / dbu:.3f}],\n')
            handle.write("]\n")
    print(f"lane_feeds: {len(lanes)} instances, written from {chosen} ({reason}): "
          + ", ".join(f"{name} {len(found)}" for name, found in points[chosen].items()) + f" sites in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
