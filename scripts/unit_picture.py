#!/usr/bin/env python3
# Picture of the block with its units coloured

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

import klayout.db as kdb
import klayout.lay as klay

# Units in order of precedence, each with its colour, name prefixes and whole register names. Registers that drive a
# module output take the parent's wire name in the flat netlist, so those are listed by name.
UNITS = [
    ("SRAM pin registers", 0xe6194b, [], []),
    ("Taps", 0x4363d8, ["u_datapath.g_tap"], []),
    ("Input and basis generator", 0x42d4f4, ["u_datapath.u_input.", "u_datapath.u_basis."],
     ["u_datapath.sample_i", "u_datapath.sample_q", "u_datapath.square_i", "u_datapath.square_q",
      "u_datapath.square_code_i", "u_datapath.square_code_q"]),
    ("Sum tree and slicer", 0xf58231, ["u_datapath.u_sum.", "u_datapath.u_slicer.", "u_datapath.u_params."],
     ["u_datapath.decision_i", "u_datapath.decision_q", "u_datapath.set_slice", "u_datapath.set_gain"]),
    ("Output stage", 0xffe119, ["u_datapath.u_output."],
     ["out_valid", "out_frame_start", "out_i", "out_q", "out_dec_i", "out_dec_q", "out_profile"]),
    ("Bank and switch control", 0x3cb44b, ["u_bank_ctrl.", "u_switch_ctrl.", "u_bank.", "u_bank_reset."],
     ["stage_load_early", "save_early", "param_load_early", "param_set_select", "param_profile", "bank_done",
      "tag_bypass", "tag_set", "tag_swap", "kernel_valid", "switch_pending", "committed_profile", "pending_target",
      "short_notice", "active_set", "writeback_valid", "writeback_profile", "prefetch_restart"]),
    ("Register port and config front end", 0x911eb4,
     ["u_cfg_front.", "u_reg_core.", "u_cfg_reset.", "u_handshake_reset."],
     ["reg_ack", "reg_rdata", "request", "request_write", "request_address", "request_wdata", "core_ack",
      "core_rdata", "short_notice_clear", "ctrl_bypass", "adapt_enable", "start_profile", "bypass_set",
      "bypass_clear", "bank_request", "bank_write", "bank_address", "bank_wdata"]),
    ("BIST port", 0xf032e6, ["u_bist_port."],
     ["bist_first", "bist_second", "bist_mem_enable", "bist_write", "bist_read", "bist_address", "bist_wdata",
      "bist_mask", "bist_dout"]),
]
OTHER_COLOUR = 0xc8c8c8
SRAM_COLOUR = 0x000000
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
SKIPPED = re.compile(r"^sg13g2_(fill|decap)")
DIODE = re.compile(r"^sg13g2_antenna")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
# Clock, scan and reset pins lead into the tree, the chains and the reset network, not into a unit's logic
NOT_FOLLOWED = {"CLK", "SCD", "SCE", "RESET_B", "SET_B"}

DUMP_TCL = r"""
read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set scale [expr {1.0 / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set out [open $::env(UNIT_DUMP) w]
proc microns {box scale} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value * $scale}}
}
puts $out "die\t[microns [$block getDieArea] $scale]"
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} {
    puts $out "port\t[$net getId]"
  }
}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins "[[$iterm getMTerm] getName]:[expr {[$iterm isOutputSignal] ? "o" : "i"}]:[$net getId]"
  }
  set master [$inst getMaster]
  set box [microns [$inst getBBox] $scale]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master isBlock]\t$box\t[join $pins { }]"
}
close $out
"""


def progress(message):
    print(f"unit-picture: {message}", flush=True)


def fail(message):
    print(f"unit-picture: FAIL {message}", flush=True)
    sys.exit(1)


class Instance:
    __slots__ = ("name", "master", "macro", "box", "pins", "unit")

    def __init__(self, name, master, macro, box, pins):
        self.name = name
        self.master = master
        self.macro = macro
        self.box = box
        self.pins = pins
        self.unit = None


def dump(odb, work):
    """Instances, their boxes and their signal pins, from an OpenROAD session."""
    script = os.path.join(work, "unit_dump.tcl")
    table = os.path.join(work, "unit_dump.tsv")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL)
    environment = dict(os.environ, UNIT_ODB=odb, UNIT_DUMP=table)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(table):
        sys.stdout.write(result.stdout[-2000:])
        fail(f"openroad could not read {odb}")

    die = None
    ports = set()
    instances = []
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = kdb.DBox(*map(float, fields[1].split()))
            elif fields[0] == "port":
                ports.add(int(fields[1]))
            elif fields[0] == "inst":
                pins = []
                for item in fields[5].split():
                    pin, direction, net = item.rsplit(":", 2)
                    pins.append((pin, direction == "o", int(net)))
                box = kdb.DBox(*map(float, fields[4].split()))
                instances.append(Instance(fields[1].replace("\\", ""), fields[2], fields[3] == "1", box, pins))
            else:
                fail(f"unread line in {table}: {line.strip()}")
    if die is None or not instances:
        fail(f"{table} holds no die or no instances")
    return die, ports, instances


def base_name(name):
    return re.split(r"[\[$]", name, maxsplit=1)[0]


def pin_registers(instances, ports):
    """Flops that alone drive an SRAM input or alone capture an SRAM output, and the buffers between."""
    # Leave out the scan chain and the antenna diodes, which the flow added after it placed these registers, and
    # walk through the buffers that repair added between register and pin
    driver = {}
    loads = collections.defaultdict(list)
    for instance in instances:
        if DIODE.match(instance.master):
            continue
        for pin, output, net in instance.pins:
            if output:
                driver[net] = (instance, pin)
            elif pin != "SCD":
                loads[net].append((instance, pin))

    def net_of(instance, wanted_output):
        found = [net for pin, output, net in instance.pins if output == wanted_output]
        return found[0] if len(found) == 1 else None

    found = set()
    for sram in (instance for instance in instances if instance.macro):
        for pin, output, net in sram.pins:
            buffers = []
            for _ in range(16):
                if net is None or net in ports or len(loads[net]) != 1:
                    break
                if output:
                    instance, other_pin = loads[net][0]
                    if SEQUENTIAL.match(instance.master) and other_pin == "D":
                        found.update([instance.name] + buffers)
                        break
                    net = net_of(instance, True) if BUFFER.match(instance.master) else None
                    buffers.append(instance.name)
                else:
                    if net not in driver:
                        break
                    instance, other_pin = driver[net]
                    if SEQUENTIAL.match(instance.master) and other_pin == "Q":
                        found.update([instance.name] + buffers)
                        break
                    net = net_of(instance, False) if BUFFER.match(instance.master) else None
                    buffers.append(instance.name)
    return found


def classify(instances, ports):
    """Give registers their unit by name, then each logic cell the unit of the nearest register it feeds."""
    registers = pin_registers(instances, ports)
    flops = sum(1 for instance in instances if instance.name in registers and SEQUENTIAL.match(instance.master))
    progress(f"{flops} SRAM pin registers and {len(registers) - flops} buffers beside them found by their nets")
    for instance in instances:
        if instance.macro or SKIPPED.match(instance.master):
            continue
        if instance.name in registers:
            instance.unit = 0
            continue
        base = base_name(instance.name)
        for index, (_, _, prefixes, names) in enumerate(UNITS):
            if any(instance.name.startswith(prefix) for prefix in prefixes) or base in names:
                instance.unit = index
                break

    # Walk back from the named cells through the logic that feeds them, nearest first
    driver = {}
    for instance in instances:
        for pin, output, net in instance.pins:
            if output:
                driver[net] = instance
    frontier = [instance for instance in instances if instance.unit is not None]
    named = len(frontier)
    while frontier:
        following = []
        for instance in frontier:
            for pin, output, net in instance.pins:
                if output or pin in NOT_FOLLOWED:
                    continue
                source = driver.get(net)
                if source is None or source.unit is not None or source.macro or SEQUENTIAL.match(source.master):
                    continue
                if SKIPPED.match(source.master):
                    continue
                source.unit = instance.unit
                following.append(source)
        frontier = following
    traced = sum(instance.unit is not None for instance in instances) - named
    progress(f"{named} cells sorted by name or SRAM pin, {traced} logic cells traced back from them")


def draw(die, instances, png_path, title):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    other_layer = layout.layer(100, 0)
    sram_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    die_layer = layout.layer(103, 0)

    # Draw the die, the cells by unit and the SRAM outlines
    top.shapes(die_layer).insert(die)
    generator = kdb.TextGenerator.default_generator()
    for instance in instances:
        if instance.macro:
            top.shapes(sram_layer).insert(instance.box)
            label = generator.text(instance.name.split(".")[-2], layout.dbu, instance.box.height() * 0.4)
            top.shapes(text_layer).insert(label.moved(kdb.Vector(
                int((instance.box.center().x - label.bbox().width() * layout.dbu / 2) / layout.dbu),
                int((instance.box.center().y - instance.box.height() * 0.2) / layout.dbu))))
        elif not SKIPPED.match(instance.master):
            layer = other_layer if instance.unit is None else layers[instance.unit]
            top.shapes(layer).insert(instance.box)

    # Write the legend beside the die
    counts = collections.Counter(instance.unit for instance in instances
                                 if not instance.macro and not SKIPPED.match(instance.master))
    line_height = die.height() / 14
    text_height = line_height * 0.45
    left = die.right + die.width() * 0.04
    entries = [(layers[index], f"{name} ({counts[index]})") for index, (name, _, _, _) in enumerate(UNITS)]
    entries += [(other_layer, f"Other cells ({counts[None]})"), (sram_layer, "SRAM outline")]
    for row, (layer, label) in enumerate(entries):
        y = die.top - (row + 1) * line_height
        swatch = kdb.DBox(left, y, left + text_height * 1.6, y + text_height)
        top.shapes(layer).insert(swatch)
        text = generator.text(label, layout.dbu, text_height)
        top.shapes(text_layer).insert(text.moved(kdb.Vector(int((swatch.right + text_height) / layout.dbu),
                                                            int(y / layout.dbu))))
    caption = generator.text(title, layout.dbu, text_height)
    top.shapes(text_layer).insert(caption.moved(kdb.Vector(int(die.left / layout.dbu),
                                                           int((die.bottom - 1.6 * text_height) / layout.dbu))))

    # Render with solid fills, outlines for the die and the SRAMs
    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    styles = [(other_layer, OTHER_COLOUR, True)]
    styles += [(layer, colour, True) for layer, (_, colour, _, _) in zip(layers, UNITS)]
    styles += [(sram_layer, SRAM_COLOUR, False), (die_layer, SRAM_COLOUR, False), (text_layer, 0x000000, True)]
    for layer, colour, filled in styles:
        properties = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1 if filled else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = top.dbbox()
    margin = die.width() * 0.01
    view.zoom_box(extent.enlarged(margin, margin))
    width = 1400
    height = int(width * (extent.height() + 2 * margin) / (extent.width() + 2 * margin))
    view.save_image(png_path, width, height)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Draw the placed or routed block with its units coloured")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--title", default="", help="caption under the block, for example the run")
    arguments = parser.parse_args()
    start = time.time()
    if not os.access(arguments.odb, os.R_OK):
        fail(f"{arguments.odb} cannot be read")
    if not shutil.which("openroad"):
        fail("openroad not found")

    # Read the database
    progress(f"reading {arguments.odb}")
    with tempfile.TemporaryDirectory() as work:
        die, ports, instances = dump(arguments.odb, work)
    progress(f"{len(instances)} instances, die {die.width():.2f} x {die.height():.2f} um, "
             f"{time.time() - start:.0f} s")
    srams = [instance for instance in instances if instance.macro]
    if not srams:
        fail("no SRAM in the database")

    # Sort the cells into units and require every unit to be found
    classify(instances, ports)
    counts = collections.Counter(instance.unit for instance in instances if instance.unit is not None)
    for index, (name, _, _, _) in enumerate(UNITS):
        progress(f"{name}: {counts[index]} cells")
    empty = [name for index, (name, _, _, _) in enumerate(UNITS) if not counts[index]]
    if empty:
        fail(f"no cells in {', '.join(empty)}")

    # Draw the picture
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    draw(die, instances, arguments.png, arguments.title)
    progress(f"wrote {arguments.png} with {len(srams)} SRAMs outlined, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
