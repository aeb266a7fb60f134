#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import common

CHAINS = {"core_clk": range(0, 7), "tm_clk": range(7, 8)}
MATCH_BITS = 128
FLOP = re.compile(r"(SDF|DFF)\w+_ASAP7_75t_(R|L|SL)$")
LINE = re.compile(r"shift (core_clk|tm_clk) (\d+) in ([01xz]{8}) out ([01xz]{8})$")
# spare flip-flops (flow/hooks/spare_cells.tcl) are on no chain by design, with every input tied low,
# which the floorplan check holds; they are counted apart
SPARE = re.compile(r"^\s*(\S+)\s+\\?(spare_\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("design", help="Verilog netlist, or an OpenROAD database to write one from")
    arguments = parser.parse_args()
    report = common.Report("scan shift")
    folder = common.WORK / "scan_shift"

    netlist = common.netlist_of(report, arguments.design, folder)
    counts = common.cell_counts(report, netlist)
    flops = sum(count for cell, count in counts.items() if FLOP.match(cell))
    scan_flops = sum(count for cell, count in counts.items() if cell.startswith("SDFH"))
    report.item(flops > 0, "netlist", f"{netlist}, {flops} flops, {scan_flops} of them SDFH")
    spares = [name for cell, name in SPARE.findall(Path(netlist).read_text()) if FLOP.match(cell)]
    report.item(True, "spares", f"{len(spares)} spare flip-flops, on no chain, counted apart")
    flops -= len(spares)

    bench = Path(__file__).with_name("scan_shift_tb.sv")
    sources = common.cell_models(report, folder / "models") + common.macro_models(report) + [netlist, bench]
    lines = common.simulate(report, "simulation", "scan_shift_tb", sources,
                            [f"+cycles={flops + MATCH_BITS + 1}", f"+match_bits={MATCH_BITS}"], folder, 3600)

    # scan_in as driven and scan_out as seen before each edge of a clock
    samples = {clock: [] for clock in CHAINS}
    ended = False
    for line in lines:
        match = LINE.match(line)
        if match:
            samples[match.group(1)].append((match.group(3)[::-1], match.group(4)[::-1]))
        elif line == "shift end":
            ended = True
        elif "$finish called" not in line:
            report.abort("simulation", f"unparsed line: {line}")
    if not ended:
        report.abort("simulation", "the testbench stopped before the end")

    # scan_out follows scan_in by the chain length, inverted at every SDFH
    total = 0
    for clock, chains in CHAINS.items():
        for chain in chains:
            driven = [sample[0][chain] for sample in samples[clock]]
            seen = [sample[1][chain] for sample in samples[clock]]
            label = f"chain {chain}"
            length = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
            if length is None:
                report.item(False, label, f"scan_out[{chain}] stays unknown for {len(seen)} {clock} cycles")
                continue
            expected = [str(int(driven[cycle - length]) ^ (length & 1)) for cycle in range(length, len(seen))]
            actual = seen[length:]
            wrong = sum(a != e for a, e in zip(actual, expected))
            if length == 0:
                report.item(False, label, f"scan_out[{chain}] is known before any shift, so no chain reaches it")
            elif wrong == 0 and len(actual) >= MATCH_BITS:
                total += length
                parity = "inverted" if length & 1 else "true"
                report.item(True, label, f"{length} flops on {clock}, {len(actual)} bits out {parity} as driven")
            elif wrong == len(actual):
                report.item(False, label,
                            f"{length} flops on {clock}, but every bit is inverted against the length's parity")
            else:
                report.item(False, label, f"{length} flops on {clock}, {wrong} of {len(actual)} bits wrong")

    report.item(total == flops, "all chains", f"{total} flops shifted, {flops} in the netlist besides the spares")
    report.finish()


if __name__ == "__main__":
    main()
