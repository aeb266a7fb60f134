#!/usr/bin/env python3
import argparse
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import common

# the sign-off holds register and macro clock pins to 60 ps at TT; the tree is built to meet the
# same figure at the slow and fast corners, which are measured here on the same pins
LIMIT_PS = 60.0
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "RVT")

SCRIPT = """\
foreach library {{{libraries}}} {{ read_liberty $library }}
read_db {{{odb}}}
read_spef {{{spef}}}
set ::clock_tree_built 1
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]

# the clock pins of registers, clock gates and macros; tree buffers are held to the general slew limit
set pins 0
set over 0
set worst 0.0
set worst_pin none
foreach net [[ord::get_db_block] getNets] {{
  if {{ [$net getSigType] ne "CLOCK" }} {{
    continue
  }}
  foreach iterm [$net getITerms] {{
    set master [[$iterm getInst] getMaster]
    if {{ ![$iterm isInputSignal] || !([$master isBlock] || [$master isSequential]) }} {{
      continue
    }}
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {{ $pin eq "" }} {{
      error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }}
    set slew 0.0
    foreach property {{slew_max_rise slew_max_fall}} {{
      set value [get_property $pin $property]
      if {{ $value ne "" && $value > $slew }} {{
        set slew $value
      }}
    }}
    incr pins
    if {{ $slew > {limit} }} {{
      incr over
      puts [format "over: %.2f %s" $slew [get_full_name $pin]]
    }}
    if {{ $slew > $worst }} {{
      set worst $slew
      set worst_pin [get_full_name $pin]
    }}
  }}
}}
puts [format "clock slew: pins %d over %d worst %.2f at %s" $pins $over $worst $worst_pin]
"""

RESULT = re.compile(r"^clock slew: pins (\d+) over (\d+) worst ([\d.]+) at (\S+)$", re.M)


def libraries(library_dir, corner):
    names = [library_dir / f"asap7sc7p5t_{group}_{flavour}_{corner}.lib" for flavour in FLAVOURS for group in GROUPS]
    macros = [common.FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM" / f"{macro}.lib"
              for macro in sorted(common.macro_names())]
    return names + macros


def measure(report, odb, parasitics, library_dir, corner, mode, folder):
    label = f"{mode}/{corner}"
    spef = parasitics / f"{corner}.spef"
    sdc = common.PROJECT_HOME / "constraints" / f"{mode}.sdc"
    files = [odb, spef, sdc] + libraries(library_dir, corner)
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        return label, None, f"missing {' '.join(missing[:3])}"
    script = folder / f"{mode}_{corner}.tcl"
    script.write_text(SCRIPT.format(libraries=" ".join(f"{{{path}}}" for path in files[3:]),
                                    odb=odb, spef=spef, sdc=sdc, limit=LIMIT_PS))
    output = common.run(report, label, ["openroad", "-no_splash", "-exit", "-threads", "2", str(script)], 1800,
                        folder / f"{mode}_{corner}.log")
    match = RESULT.search(output)
    if not match:
        return label, None, "no result line in the log"
    return label, match, ""


def main():
    parser = argparse.ArgumentParser(description="Slew at the register and macro clock pins at the slow and fast corners.")
    parser.add_argument("odb", type=Path, help="final database")
    parser.add_argument("parasitics", type=Path, help="folder of the sign-off's SS.spef and FF.spef")
    parser.add_argument("library_dir", type=Path, help="folder of the reduced library set")
    arguments = parser.parse_args()
    report = common.Report("clock tree slew")
    folder = common.WORK / "clock_tree_slew"
    folder.mkdir(parents=True, exist_ok=True)

    jobs = [(corner, mode) for corner in CORNERS for mode in MODES]
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda job: measure(report, arguments.odb.absolute(), arguments.parasitics.absolute(),
                                                    arguments.library_dir.absolute(), *job, folder), jobs))
    for label, match, problem in results:
        if match is None:
            report.item(False, label, problem)
            continue
        pins, over, worst, pin = int(match.group(1)), int(match.group(2)), float(match.group(3)), match.group(4)
        if pins == 0:
            report.item(False, label, "no clock-tree pins found")
            continue
        report.item(over == 0, label, f"{worst:.1f} ps at {pin} (at most {LIMIT_PS:.0f}), {over} of {pins} pins over")

    report.finish()


if __name__ == "__main__":
    main()
