#!/usr/bin/env python3
import re
import sys
from pathlib import Path

COVERED = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}


def fail(message):
    sys.exit(f"lef_obstructions: error: {message}")


source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
obstructions = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if not size or not obstructions:
    fail(f"{source} has no SIZE or no OBS section")
width, height = size.groups()

# supply pins as written, on M8 and M9 only
for net in ("VDD", "VSS"):
    pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", text, re.M | re.S)
    if not pin:
        fail(f"{source} has no pin {net}")
    layers = set(re.findall(r"LAYER (\S+) ;", pin.group(1)))
    if layers != SUPPLY_LAYERS:
        fail(f"pin {net} of {source} is on {' '.join(sorted(layers))}, not on M8 and M9")

layers = re.findall(r"^    LAYER (\S+) ;", obstructions.group(0), re.M)
missing = [layer for layer in COVERED if layer not in layers]
if missing:
    fail(f"{source} has no obstruction on {' '.join(missing)}")

cover = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {width} {height} ;\n" for layer in COVERED)
header = "# written by make views: write_abstract_lef in scripts/views/netlist_abstract.tcl, obstructions by scripts/views/lef_obstructions.py\n"
target.write_text(header + text[:obstructions.start()] + "  OBS\n" + cover + "  END\n" + text[obstructions.end():])
