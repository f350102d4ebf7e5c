#!/usr/bin/env python3
# Picture of the spare groups over the units

import argparse
import collections
import os
import re
import shutil
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

import klayout.db as kdb  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(g[0-9]+)_")
GROUP_COLOUR = 0x000000
USED_COLOUR = 0xff0000
GROUP_MARK = 26.0
USED_MARK = 16.0


def progress(message):
    print(f"spares-picture: {message}", flush=True)


def fail(message):
    print(f"spares-picture: FAIL {message}", flush=True)
    sys.exit(1)


def read_used(path):
    """Instance names of the spares that a metal change uses, one a line."""
    if not os.access(path, os.R_OK):
        fail(f"{path} cannot be read")
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name = line.strip()
            if not name or name.startswith("#"):
                continue
            if not SPARE_NAME.match(name):
                fail(f"{path}:{number}: {name} is not a spare instance name")
            names.append(name)
    return names


def marker(name, centre, size):
    half = size / 2
    return unit_picture.Instance(name, "marker", False,
                                 kdb.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half), [])


def main():
    parser = argparse.ArgumentParser(description="Draw the spare groups over the unit picture of the block")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("used", nargs="?", help="spare instances that a metal change uses, one a line")
    parser.add_argument("--title", default="", help="caption under the block, for example the run")
    arguments = parser.parse_args()
    start = time.time()
    if not os.access(arguments.odb, os.R_OK):
        fail(f"{arguments.odb} cannot be read")
    if not shutil.which("openroad"):
        fail("openroad not found")
    used = read_used(arguments.used) if arguments.used else []

    # Read the database and sort the cells into units
    progress(f"reading {arguments.odb}")
    with tempfile.TemporaryDirectory() as work:
        die, ports, instances = unit_picture.dump(arguments.odb, work)
    progress(f"{len(instances)} instances, {time.time() - start:.0f} s")
    unit_picture.classify(instances, ports)

    # Gather the groups and check the used names against them
    groups = collections.defaultdict(list)
    by_name = {}
    for instance in instances:
        match = SPARE_NAME.match(instance.name)
        if match:
            groups[match.group(1)].append(instance)
            by_name[instance.name] = instance
    if not groups:
        fail(f"no spare groups in {arguments.odb}")
    unknown = [name for name in used if name not in by_name]
    if unknown:
        fail(f"{len(unknown)} used spares not in the database: {', '.join(unknown[:5])}")
    used_groups = {SPARE_NAME.match(name).group(1) for name in used}
    progress(f"{len(groups)} spare groups, {sum(len(cells) for cells in groups.values())} cells; "
             f"{len(used)} used spares in {len(used_groups)} groups")

    # Add a unit for the groups and one for the used spares, drawn as markers over the cells
    group_unit = len(unit_picture.UNITS)
    used_unit = group_unit + 1
    unit_picture.UNITS = unit_picture.UNITS + [("Spare group", GROUP_COLOUR, [], [])]
    if arguments.used:
        unit_picture.UNITS.append(("Spare used by a metal change", USED_COLOUR, [], []))
    markers = []
    for group, cells in sorted(groups.items()):
        centre = kdb.DPoint(sum(cell.box.center().x for cell in cells) / len(cells),
                            sum(cell.box.center().y for cell in cells) / len(cells))
        markers.append(marker(group, centre, GROUP_MARK))
        markers[-1].unit = group_unit
    for name in used:
        markers.append(marker(name, by_name[name].box.center(), USED_MARK))
        markers[-1].unit = used_unit

    # Draw the units with the markers on top
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    unit_picture.draw(die, instances + markers, arguments.png, arguments.title)
    progress(f"wrote {arguments.png}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
