#!/usr/bin/env python3
import re
import sys
from pathlib import Path

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
LOAD = re.compile(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]")
CAPACITANCE = re.compile(r"      capacitance : ([\d.]+);")


def fail(message):
    sys.exit(f"merge_model: error: {message}")


# the cell's pin groups by name, each as its lines, and the lines around them
def pin_groups(path):
    lines = path.read_text().splitlines(keepends=True)
    groups = {}
    order = []
    start = None
    for number, line in enumerate(lines):
        if start is None:
            match = PIN.match(line.rstrip("\n"))
            if match:
                name, start = match.group(1), number
        elif line.rstrip("\n") == "    }":
            groups[name] = lines[start:number + 1]
            order.append((name, start, number + 1))
            start = None
    if start is not None or not groups:
        fail(f"cannot read the pin groups of {path}")
    return lines, groups, order


# the model was written with the SDC's load inside the port's parasitics, and the pin must
# not carry it a second time
def without_load(group, load, name):
    for number, line in enumerate(group):
        match = CAPACITANCE.fullmatch(line.rstrip("\n"))
        if match:
            capacitance = float(match.group(1)) - load
            if capacitance < 0:
                fail(f"pin {name} has less capacitance than its load")
            return group[:number] + [f"      capacitance : {capacitance:.4f};\n"] + group[number + 1:]
    fail(f"pin {name} has no capacitance")


def is_data_input(group):
    text = "".join(group)
    return "direction : input;" in text and "clock : true;" not in text


def main():
    delay_path, check_path, sdc_path, target = (Path(argument) for argument in sys.argv[1:5])
    loads = {}
    for line in sdc_path.read_text().splitlines():
        match = LOAD.fullmatch(line.strip())
        if match:
            loads[match.group(2)] = float(match.group(1))
    lines, delay_groups, order = pin_groups(delay_path)
    _, check_groups, _ = pin_groups(check_path)
    if delay_groups.keys() != check_groups.keys():
        fail(f"{delay_path} and {check_path} have different pins")

    # the writer makes the supply ports into data inputs
    voltage = re.search(r"^  nom_voltage +: ([\d.]+);$", "".join(lines), re.M)
    if not voltage:
        fail(f"{delay_path} has no nom_voltage")
    for name in SUPPLIES:
        if name not in delay_groups or "capacitance : 0.0000;" not in "".join(delay_groups[name]):
            fail(f"{delay_path} has no supply port {name}")

    merged = ["/* written by make views: write_timing_model in scripts/views/timing_model.tcl, "
              "input checks merged by scripts/views/merge_model.py */\n"]
    cursor = 0
    taken = 0
    for name, start, end in order:
        merged += lines[cursor:start]
        group = delay_groups[name]
        if name in SUPPLIES:
            group = [f'    pg_pin("{name}") {{\n', f"      pg_type : {SUPPLIES[name]};\n",
                     f'      voltage_name : "{name}";\n', "    }\n"]
        elif is_data_input(group):
            if not is_data_input(check_groups[name]):
                fail(f"pin {name} is a data input in {delay_path} only")
            group = check_groups[name]
            taken += 1
        elif name in loads:
            group = without_load(group, loads.pop(name), name)
        merged += group
        cursor = end
    if loads:
        fail(f"loaded ports without a pin in {delay_path}: {' '.join(sorted(loads)[:5])}")
    merged += lines[cursor:]
    at = next((number for number, line in enumerate(merged) if line.startswith("  nom_voltage")), None)
    merged[at + 1:at + 1] = [f"  voltage_map (VDD, {voltage.group(1)});\n", "  voltage_map (VSS, 0);\n"]
    target.write_text("".join(merged))
    print(f"merge_model: {len(order)} pins, checks of {taken} data inputs from {check_path.name}, "
          f"port loads taken off the outputs, supplies as pg_pin")


if __name__ == "__main__":
    main()
