#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SDC_DERATE = re.compile(r"set_timing_derate((?: -(?:early|late|cell_delay|net_delay))+) (\S+)(?: \[get_lib_cells \{(\S+)\}\])?$")
TRIPLE = re.compile(r"\((-?[\d.]+)::(-?[\d.]+)\)")


def fail(message):
    sys.exit(f"sdf_delays: error: {message}")


def read_derates(path):
    # factors[(kind, side)] for the design, cells[name][side] for a library cell
    factors = {}
    cells = {}
    for line in path.read_text().splitlines():
        if not line.startswith("set_timing_derate"):
            continue
        match = SDC_DERATE.fullmatch(line.strip())
        if not match:
            fail(f"unparsed derate in {path}: {line}")
        options = match.group(1).split()
        value = float(match.group(2))
        sides = [side for side in ("early", "late") if f"-{side}" in options]
        kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in options] or ["cell", "net"]
        if len(sides) != 1:
            fail(f"derate without one of -early and -late in {path}: {line}")
        if match.group(3):
            if kinds != ["cell"]:
                fail(f"library cell derate on nets in {path}: {line}")
            cells.setdefault(match.group(3).split("/")[-1], {})[sides[0]] = value
        else:
            for kind in kinds:
                factors[(kind, sides[0])] = value
    for key in (("cell", "early"), ("cell", "late"), ("net", "early"), ("net", "late")):
        if key not in factors:
            fail(f"{path} has no {key[1]} {key[0]} derate")
    return factors, cells


def main():
    parser = argparse.ArgumentParser(description="Rewrite the cell and net delays of an SDF written by the timer.")
    parser.add_argument("mode", choices=["derated", "early"],
                        help="derated: early and late delays by the SDC's derates; early: the early delay for both")
    parser.add_argument("sdc", type=Path, help="the SDC that the timer wrote in the same session")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()
    sdc, source, target = arguments.sdc, arguments.source, arguments.target
    factors, cells = read_derates(sdc)
    scaled = 0
    lines = []
    cell = None
    in_checks = False
    for line in source.read_text().splitlines(keepends=True):
        text = line.strip()
        if text.startswith("(CELLTYPE"):
            cell = text.split('"')[1]
            in_checks = False
        elif text.startswith("(TIMINGCHECK"):
            in_checks = True
        elif text.startswith("(DELAY"):
            in_checks = False
        if not in_checks and ("(IOPATH" in text or "(INTERCONNECT" in text):
            if "(IOPATH" in text:
                own = cells.get(cell, {})
                early = own.get("early", factors[("cell", "early")])
                late = own.get("late", factors[("cell", "late")])
            else:
                early, late = factors[("net", "early")], factors[("net", "late")]
            if arguments.mode == "early":
                line, count = TRIPLE.subn(lambda m: f"({m.group(1)}::{m.group(1)})", line)
            else:
                line, count = TRIPLE.subn(lambda m: f"({float(m.group(1)) * early:.4f}::{float(m.group(2)) * late:.4f})", line)
            if count == 0:
                fail(f"unparsed delay in {source}: {text}")
            scaled += count
        lines.append(line)
    if scaled == 0:
        fail(f"no delay found in {source}")
    target.write_text("".join(lines))
    print(f"sdf_delays: {scaled} delays {arguments.mode}, {len(cells)} library cells with their own derate")


if __name__ == "__main__":
    main()
