#!/usr/bin/env python3
import sys
from pathlib import Path

# the clock pins are driven by the chip's clock tree, so the model is written with an ideal
# clock source; the data inputs keep the SDC's driver, since the model's checks cannot follow
# the slew at a pin
DRIVER = "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
if text.count(DRIVER + "\n") != 1:
    sys.exit(f"model_sdc: error: {source} does not set the input driver in exactly one line '{DRIVER}'")
target.write_text(text.replace(DRIVER + "\n", DRIVER.replace("[all_inputs]", "[all_inputs -no_clocks]") + "\n"))
