#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import sys
from pathlib import Path

PROJECT_HOME = Path(__file__).resolve().parent.parent
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
LIBERTY_GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
KEPT_FRACTIONAL = {"INV", "CKINVDC", "NAND2", "NOR2", "FILLER"}

CELL_NAME = re.compile(
    r"(?P<family>[A-Z0-9_]+?)(?P<drive>x(?P<size>[0-9p]*)[A-Za-z]*)?_ASAP7_75t_(?:SL|L|R)")
INVERTING_AND_OR = re.compile(r"(?:AOI|OAI)[0-9]+|(?:[AO][0-9])+I")
LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{}]', re.S)
LIBERTY_CELL = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*$')
SEQUENTIAL = re.compile(r"^\s*(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)


def fail(message):
    sys.exit(f"make_libs: error: {message}")


def source_files(platform, flavours):
    sources = {}
    for flavour in flavours:
        tag = FLAVOURS[flavour]
        for group, date in LIBERTY_GROUPS.items():
            for corner in CORNERS:
                stem = platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
                found = [path for path in (stem, stem.with_suffix(".lib.gz")) if path.is_file()]
                if not found:
                    fail(f"missing Liberty source {stem}(.gz)")
                sources[("lib", flavour, group, corner)] = found[0]
        for kind, path in (("lef", platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"),
                           ("gds", platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds")):
            if not path.is_file():
                fail(f"missing {kind.upper()} source {path}")
            sources[(kind, flavour)] = path
    return sources


def output_name(key, source):
    if key[0] == "lib":
        _, flavour, group, corner = key
        return f"asap7sc7p5t_{group}_{flavour}_{corner}.lib"
    return source.name


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", newline="") as stream:
        return stream.read()


def write_atomic(path, data, binary=False):
    temporary = path.with_name(path.name + ".partial")
    with open(temporary, "wb" if binary else "w", encoding=None if binary else "utf-8", newline=None if binary else "") as stream:
        stream.write(data)
    os.replace(temporary, path)


def liberty_cells(text, path):
    # spans of the top-level cell groups, from the start of their header line to the end of the closing line
    cells = []
    depth = 0
    previous = 0
    opened = None
    for token in LIBERTY_TOKEN.finditer(text):
        mark = token.group()
        if mark == "{":
            if depth == 1:
                header = LIBERTY_CELL.search(text, previous, token.start())
                if header:
                    line_start = text.rfind("\n", 0, header.start()) + 1
                    opened = (header.group(1), line_start, token.end())
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth < 0:
                fail(f"unbalanced braces in {path}")
            if depth == 1 and opened:
                line_end = text.find("\n", token.end())
                end = len(text) if line_end < 0 else line_end + 1
                name, start, body = opened
                sequential = bool(SEQUENTIAL.search(text, body, token.start()))
                cells.append((name, start, end, sequential))
                opened = None
        previous = token.end()
    if depth != 0:
        fail(f"unbalanced braces in {path}")
    if not cells:
        fail(f"no cells found in {path}")
    return cells


def lef_macros(text, path):
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1[ \t]*\n", text, re.S | re.M):
        body = match.group(2)
        pins = re.findall(r"^\s*PIN (\S+)\n\s*DIRECTION (\S+) ;\n\s*USE (\S+) ;", body, re.M)
        inputs = sum(1 for _, direction, use in pins if direction == "INPUT" and use == "SIGNAL")
        macros[match.group(1)] = (match.start(), match.end(), inputs)
    if not macros:
        fail(f"no macros found in {path}")
    return macros


def removal_reasons(name, inputs, sequential, flavour):
    parts = CELL_NAME.fullmatch(name)
    if not parts:
        fail(f"cell name {name} does not follow the kit's pattern")
    family = parts.group("family")
    size = parts.group("size") or ""
    reasons = []
    if INVERTING_AND_OR.fullmatch(family) and inputs > 4:
        reasons.append(f"AOI/OAI with {inputs} inputs")
    if "p" in size and family not in KEPT_FRACTIONAL:
        reasons.append("fractional drive")
    if flavour == "SLVT" and sequential:
        reasons.append("SLVT flop, latch or clock gate")
    return reasons


def reduce_flavour(flavour, sources, output):
    lef_path = sources[("lef", flavour)]
    lef_text = read_text(lef_path)
    macros = lef_macros(lef_text, lef_path)

    libraries = {}
    sequential = set()
    for key, path in sources.items():
        if key[0] != "lib" or key[1] != flavour:
            continue
        text = read_text(path)
        cells = liberty_cells(text, path)
        libraries[key] = (path, text, cells)
        sequential.update(name for name, _, _, is_sequential in cells if is_sequential)
        unknown = sorted({name for name, _, _, _ in cells} - macros.keys())
        if unknown:
            fail(f"{path} has cells that the LEF lacks: {' '.join(unknown)}")

    for group in LIBERTY_GROUPS:
        names = [sorted(name for name, _, _, _ in libraries[("lib", flavour, group, corner)][2]) for corner in CORNERS]
        if names[0] != names[1] or names[0] != names[2]:
            fail(f"the {group} {flavour} Liberty files differ in their cells between corners")

    removed = {}
    for name, (_, _, inputs) in macros.items():
        reasons = removal_reasons(name, inputs, name in sequential, flavour)
        if reasons:
            removed[name] = reasons

    for key, (path, text, cells) in libraries.items():
        pieces = []
        cursor = 0
        for name, start, end, _ in cells:
            if name in removed:
                pieces.append(text[cursor:start])
                cursor = end
        pieces.append(text[cursor:])
        write_atomic(output / output_name(key, path), "".join(pieces))

    pieces = []
    cursor = 0
    for name, (start, end, _) in sorted(macros.items(), key=lambda item: item[1][0]):
        if name in removed:
            pieces.append(lef_text[cursor:start])
            cursor = end
    pieces.append(lef_text[cursor:])
    reduced_lef = "".join(pieces)
    left = set(re.findall(r"^MACRO (\S+)", reduced_lef, re.M))
    if left & removed.keys() or len(left) + len(removed) != len(macros):
        fail(f"LEF reduction of {lef_path} is inconsistent")
    write_atomic(output / lef_path.name, reduced_lef)

    import klayout.db as kdb
    gds_path = sources[("gds", flavour)]
    layout = kdb.Layout()
    layout.read(str(gds_path))
    for name in removed:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{gds_path} has no cell {name}")
        if cell.parent_cells():
            fail(f"{name} is placed inside another cell of {gds_path}")
        layout.delete_cell(cell.cell_index())
    temporary = output / (gds_path.name + ".partial")
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(str(temporary), options)
    os.replace(temporary, output / gds_path.name)

    return removed


def main():
    parser = argparse.ArgumentParser(description="Build the reduced ASAP7 cell library set.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--output", type=Path, default=PROJECT_HOME / "build" / "lib")
    parser.add_argument("--flavours", nargs="+", choices=sorted(FLAVOURS), default=["LVT", "RVT", "SLVT"])
    arguments = parser.parse_args()

    platform = arguments.platform.resolve()
    if not platform.is_dir():
        fail(f"missing platform folder {platform}")
    flavours = sorted(set(arguments.flavours))
    sources = source_files(platform, flavours)
    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)

    # input stamp
    # the script is named without its folder, so that a checkout elsewhere keeps the stamp
    stamp_lines = [f"{digest(Path(__file__).resolve())}  scripts/{Path(__file__).name}",
                   f"flavours {' '.join(flavours)}"]
    stamp_lines += [f"{digest(path)}  {path}" for path in sorted(set(sources.values()))]
    stamp_text = "\n".join(stamp_lines) + "\n"
    stamp = output / "inputs.sha256"
    manifest = output / "removed.txt"
    outputs = [output / output_name(key, path) for key, path in sources.items()] + [manifest]
    if stamp.is_file() and stamp.read_text() == stamp_text and all(path.is_file() for path in outputs):
        count = sum(1 for line in manifest.read_text().splitlines() if line and not line.startswith("#"))
        print(f"make_libs: {output} is up to date, {count} cells removed (see {manifest})")
        return
    stamp.unlink(missing_ok=True)

    rows = []
    for flavour in flavours:
        removed = reduce_flavour(flavour, sources, output)
        rows += [(name, flavour, "; ".join(reasons)) for name, reasons in sorted(removed.items())]

    for name, flavour, reason in rows:
        print(f"removed {name:32} {reason}")
    print(f"make_libs: {len(rows)} cells removed over {', '.join(flavours)}")
    lines = ["# generated by scripts/make_libs.py", "# cell\tflavour\treason"]
    lines += [f"{name}\t{flavour}\t{reason}" for name, flavour, reason in rows]
    write_atomic(manifest, "\n".join(lines) + "\n")
    write_atomic(stamp, stamp_text)


if __name__ == "__main__":
    main()
