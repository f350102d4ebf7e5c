#!/usr/bin/env python3
# Compare the outline, pins and pin layers of two abstracts of the block
#
# Usage: lef_compare.py REFERENCE.lef CANDIDATE.lef [REPORT]
#
# Each abstract's macro is read for its class, origin, size and symmetry, and each pin for its direction, use and
# the rectangles of its ports, layer by layer. Obstructions are not compared, since the routing under them belongs to
# each build. The report lists every difference and ends with PASS when there is none, FAIL otherwise, and the exit
# status follows it. An abstract that cannot be parsed fails.

import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


def parse(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    macro = {"name": name}
    for key in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        macro[key] = " ".join(found.group(1).split()) if found else None
    if macro["SIZE"] is None or macro["CLASS"] is None:
        raise LefError(f"{path}: macro {name} has no SIZE or CLASS")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        if pin in pins:
            raise LefError(f"{path}: pin {pin} appears twice")
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT$(.*?)^\s*END$", pin_body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) != 5:
                        raise LefError(f"{path}: pin {pin}: cannot read '{line.strip()}'")
                    shapes.append((layer, tuple(round(float(value), 3) for value in words[1:])))
                elif words[0] not in ("CLASS",):
                    raise LefError(f"{path}: pin {pin}: unexpected '{line.strip()}'")
        if direction is None or not shapes:
            raise LefError(f"{path}: pin {pin} has no direction or no port shape")
        pins[pin] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                     "shapes": sorted(shapes)}
    if not pins:
        raise LefError(f"{path}: macro {name} has no pins")
    return macro, pins


def compare(reference_path, candidate_path):
    lines = [f"Reference: {reference_path}", f"Candidate: {candidate_path}"]
    reference, reference_pins = parse(reference_path)
    candidate, candidate_pins = parse(candidate_path)
    differences = []
    for key in ("name", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        if reference[key] != candidate[key]:
            differences.append(f"macro {key}: {reference[key]} against {candidate[key]}")
    for pin in sorted(set(reference_pins) - set(candidate_pins)):
        differences.append(f"pin {pin}: only in the reference")
    for pin in sorted(set(candidate_pins) - set(reference_pins)):
        differences.append(f"pin {pin}: only in the candidate")
    for pin in sorted(set(reference_pins) & set(candidate_pins)):
        for key in ("direction", "use", "shapes"):
            if reference_pins[pin][key] != candidate_pins[pin][key]:
                differences.append(f"pin {pin} {key}: {reference_pins[pin][key]} against {candidate_pins[pin][key]}")
    layers = {}
    for pin in candidate_pins.values():
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    lines.append(f"Macro {candidate['name']}, class {candidate['CLASS']}, size {candidate['SIZE']}")
    lines.append(f"Pins: {len(reference_pins)} in the reference, {len(candidate_pins)} in the candidate")
    lines.append("Port shapes by layer in the candidate: "
                 + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    lines.append(f"Compared: macro name, class, foreign, origin, size, symmetry; each pin's direction, use and "
                 f"port rectangles by layer")
    lines.extend(differences)
    lines.append(f"{len(differences)} differences")
    lines.append("PASS" if not differences else "FAIL")
    return lines, not differences


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__ if __doc__ else "usage: lef_compare.py REFERENCE.lef CANDIDATE.lef [REPORT]")
        return 2
    try:
        lines, equal = compare(sys.argv[1], sys.argv[2])
    except (OSError, LefError, ValueError) as error:
        print(f"FAIL lef compare: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if len(sys.argv) == 4:
        Path(sys.argv[3]).write_text(text)
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
