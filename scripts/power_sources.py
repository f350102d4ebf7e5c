#!/usr/bin/env python3
# Supply feed points under the top level's TopMetal2 straps

import argparse
import os
import sys
import tomllib

import klayout.db as kdb
import klayout.tl as ktl

STRAP_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal2"

# TopMetal2 width and spacing rules (IHP SG13G2 Open Source Layout Rules, Rev. 0.4, section 5.25 TopMetal2)
MIN_WIDTH = 2.0
MIN_SPACE = 2.0
WIDE_SPACE = 5.0
WIDE_WIDTH = 5.0
WIDE_RUN = 50.0


def progress(message):
    print(f"power-sources: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"power-sources: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_straps(def_path, lef_path, nets):
    """TopMetal1 special wires of each supply net, as boxes in um."""
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [lef_path]
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = True
    config.produce_regions = False
    config.produce_labels = False
    config.produce_pins = False
    config.produce_special_routing = True
    # Silence the reader's warnings about cells and layers that are not read, which would go into the table
    verbosity = ktl.Logger.verbosity
    ktl.Logger.set_verbosity(-1)
    layout = kdb.Layout()
    layout.read(def_path, options)
    ktl.Logger.set_verbosity(verbosity)

    top = layout.top_cell()
    straps = {net: [] for net in nets}
    outlines = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name == config.cell_outline_layer:
            outlines += [shape.dbbox() for shape in top.shapes(index).each()]
        elif name == STRAP_LAYER:
            for shape in top.shapes(index).each():
                net = shape.property(config.net_property_name)
                if net in straps:
                    straps[net].append(shape.dbbox())
    if len(outlines) != 1:
        fail(f"{def_path} gives {len(outlines)} die boxes")
    return straps, outlines[0]


def strap_positions(offset, pitch, width, die):
    """Centre lines of the assumed TopMetal2 straps of one net that lie wholly over the block."""
    positions = []
    y = offset
    while y + width / 2 <= die.top + 1e-6:
        if y - width / 2 >= die.bottom - 1e-6:
            positions.append(round(y, 3))
        y += pitch
    return positions


def check_spacing(lines, width, span):
    """Hold the assumed TopMetal2 straps to the kit's width and spacing rules."""
    if width < MIN_WIDTH:
        fail(f"{TOP_LAYER} strap width {width} um is under the minimum of {MIN_WIDTH} um (TM2.a)")
    ordered = sorted(lines)
    for (low, low_net), (high, high_net) in zip(ordered, ordered[1:]):
        gap = high - low - width
        needed = WIDE_SPACE if width > WIDE_WIDTH and span > WIDE_RUN else MIN_SPACE
        if gap < needed - 1e-6:
            rule = "TM2.bR" if needed == WIDE_SPACE else "TM2.b"
            fail(f"{TOP_LAYER} straps of {low_net} at y {low} and {high_net} at y {high} um are {gap:.2f} um apart, "
                 f"{rule} needs {needed} um")
    narrowest = min((high - low - width for (low, _), (high, _) in zip(ordered, ordered[1:])), default=None)
    return narrowest


def crossings(boxes, positions, width):
    """Centres of the crossings of upright straps with horizontal straps that lie wholly on them."""
    points = []
    for box in sorted(boxes, key=lambda item: item.center().x):
        if box.height() <= box.width():
            fail(f"{STRAP_LAYER} wire {box} is not upright")
        for y in positions:
            if box.bottom <= y - width / 2 and y + width / 2 <= box.top:
                points.append((round(box.center().x, 3), y))
    return points


def toml_table(sources, note):
    lines = [f"# Feed points from scripts/power_sources.py: {note}", "[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            row = ", ".join(f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[start:start + 4])
            lines.append(f"  {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Feed points of each supply where the top level's TopMetal2 straps "
                                     "cross the block's TopMetal1 straps, as sign-off's [power] sources")
    parser.add_argument("def_path", help="routed DEF of the block")
    parser.add_argument("--lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--pitch", type=float, default=100.0, help="pitch of the straps of one net, um")
    parser.add_argument("--width", type=float, default=10.0, help="strap width, um")
    parser.add_argument("--offset", action="append", default=[],
                        help="NET=Y, centre of the net's lowest strap above the block's origin, um "
                        "(default VDD=50 VSS=100)")
    parser.add_argument("--check", metavar="CONFIG",
                        help="fail unless the [power] sources of this sign-off configuration equal the computed ones")
    arguments = parser.parse_args()

    # Collect the assumed TopMetal2 straps
    offsets = {"VDD": 50.0, "VSS": 100.0}
    for item in arguments.offset:
        net, _, value = item.partition("=")
        try:
            offsets[net] = float(value)
        except ValueError:
            fail(f"offset '{item}' is not NET=Y")
    for path in (arguments.def_path, arguments.lef):
        if not os.access(path, os.R_OK):
            fail(f"{path} cannot be read")

    # Read the block's TopMetal1 straps
    progress(f"reading {arguments.def_path}")
    straps, die = read_straps(arguments.def_path, arguments.lef, list(offsets))
    progress(f"die {die.width():.2f} x {die.height():.2f} um")
    for net, boxes in straps.items():
        if not boxes:
            fail(f"no {STRAP_LAYER} straps of {net} in {arguments.def_path}")
        widths = sorted({round(box.width(), 3) for box in boxes})
        progress(f"{net}: {len(boxes)} {STRAP_LAYER} straps, {', '.join(map(str, widths))} um wide, "
                 f"x {min(box.center().x for box in boxes):.2f} to {max(box.center().x for box in boxes):.2f} um")

    # Place the TopMetal2 straps and check their spacing
    positions = {net: strap_positions(offset, arguments.pitch, arguments.width, die) for net, offset in offsets.items()}
    lines = [(y, net) for net, ys in positions.items() for y in ys]
    narrowest = check_spacing(lines, arguments.width, die.width())
    progress(f"{TOP_LAYER} straps {arguments.width} um wide, each net every {arguments.pitch} um, "
             + ", ".join(f"{net} from y {ys[0] if ys else '-'} ({len(ys)})" for net, ys in positions.items())
             + (f", narrowest gap {narrowest:.2f} um" if narrowest is not None else ""))

    # Take the crossings of each net
    sources = {}
    for net in offsets:
        points = crossings(straps[net], positions[net], arguments.width)
        if not points:
            fail(f"no crossing of {net}'s {TOP_LAYER} and {STRAP_LAYER} straps")
        progress(f"{net}: {len(points)} feed points")
        sources[net] = points

    # Print the table, or compare it with a configuration
    if not arguments.check:
        note = (f"{TOP_LAYER} straps {arguments.width:g} um wide, each net every {arguments.pitch:g} um, "
                + ", ".join(f"{net} from y {offset:g} um" for net, offset in offsets.items()))
        sys.stdout.write(toml_table(sources, note))
        return
    try:
        with open(arguments.check, "rb") as handle:
            configured = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{arguments.check}: {error}")
    for net, points in sources.items():
        try:
            found = [(item[0], round(float(item[1]), 3), round(float(item[2]), 3)) for item in configured.get(net, [])]
        except (TypeError, ValueError, IndexError, KeyError):
            fail(f"{arguments.check}: power.sources.{net} is not a list of [layer, x, y]")
        expected = [(STRAP_LAYER, x, y) for x, y in points]
        if found != expected:
            fail(f"{arguments.check}: power.sources.{net} has {len(found)} points, which differ from the "
                 f"{len(expected)} computed; regenerate it with scripts/power_sources.py")
        progress(f"{net}: {arguments.check} holds the {len(expected)} points")
    progress("PASS")


if __name__ == "__main__":
    main()
