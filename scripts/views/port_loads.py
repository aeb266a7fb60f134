#!/usr/bin/env python3
import re
import sys
from pathlib import Path

LOAD = re.compile(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$")


def fail(message):
    sys.exit(f"port_loads: error: {message}")


# load in fF on each port, from an SDC that the timer wrote in fF
def read_loads(path):
    loads = {}
    for line in path.read_text().splitlines():
        if line.startswith("set_load"):
            match = LOAD.fullmatch(line.strip())
            if not match:
                fail(f"unparsed load in {path}: {line}")
            loads[match.group(2)] = float(match.group(1))
    if not loads or min(loads.values()) <= 0:
        fail(f"{path} leaves a port without load")
    return loads


def main():
    sdc, source, target = (Path(argument) for argument in sys.argv[1:4])
    loads = read_loads(sdc)
    lines = source.read_text().splitlines(keepends=True)
    if not any(line.strip() == "*C_UNIT 1 PF" for line in lines[:40]):
        fail(f"{source} does not give capacitance in pF")

    # each loaded port's net: its header line and the ground capacitance at the port node
    header = None
    port = None
    in_caps = False
    placed = set()
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            header, port, in_caps = number, None, False
        elif words[0] == "*P" and header is not None and words[1] in loads:
            port = words[1]
        elif words[0] == "*CAP":
            in_caps = True
        elif words[0].startswith("*") and not words[0][1:].isdigit():
            in_caps = False
        elif in_caps and port and len(words) == 3 and words[1] == port and port not in placed:
            added = loads[port] / 1000
            lines[number] = f"{words[0]} {port} {float(words[2]) + added:.6g}\n"
            name, total = lines[header].split()[1:3]
            lines[header] = f"*D_NET {name} {float(total) + added:.6g}\n"
            placed.add(port)
    missing = sorted(set(loads) - placed)
    if missing:
        fail(f"no ground capacitance at the port node of {' '.join(missing[:5])} in {source}")
    target.write_text("".join(lines))
    print(f"port_loads: {len(placed)} port loads put into the parasitics")


if __name__ == "__main__":
    main()
