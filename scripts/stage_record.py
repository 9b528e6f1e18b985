#!/usr/bin/env python3
# ============================================================================
# stage_record.py : stage hashes and figures of a build
# ============================================================================
#
# usage: stage_record.py [--title TEXT] [BUILD] [LEVEL ...]
#
# LEVEL is pme_tile or pme_top (both variants) or one variant, such as
# pme_top/eco. A missing file or figure prints as missing, and a level
# asked for without results fails.

import argparse
import concurrent.futures
import hashlib
import os
import subprocess
import tempfile
import json
import struct
import sys
from pathlib import Path

MISSING = "missing"
PREFIX = 16

# ============================================================================
# Levels and stages
# ============================================================================

LEVELS = {
    "pme_tile": "flow/pme_tile/results/asap7/pme_tile",
    "pme_top":  "flow_top/results/asap7/pme_top",
}
LOGS = {
    "pme_tile": "flow/pme_tile/logs/asap7/pme_tile",
    "pme_top":  "flow_top/logs/asap7/pme_top",
}
VARIANTS = ("base", "eco")

# Stage, files, metric file. The first file is the stage's database and
# carries the figures. The ECO writes only a log, so its route stage has
# no figures.
BASE_STAGES = [
    ("synth",     ["1_synth.odb", "1_2_yosys.v"], "1_synth.json"),
    ("floorplan", ["2_floorplan.odb"],            "2_1_floorplan.json"),
    ("place",     ["3_place.odb"],                "3_5_place_dp.json"),
    ("cts",       ["4_cts.odb"],                  "4_1_cts.json"),
    ("grt",       ["5_1_grt.odb"],                "5_1_grt.json"),
    ("route",     ["5_route.odb"],                "5_2_route.json"),
]
ECO_STAGES = [
    ("route",     ["5_route.odb"],                None),
]
FINAL_STAGE = ("final", ["6_final.odb", "6_final.v", "6_final.def", "6_final.spef", "6_final.gds"],
               "6_report.json")

# The top's base variant stops at routing in make signoff, so its finish
# stage is listed only where it was run.
FINAL_EXPECTED = {("pme_tile", "base"), ("pme_tile", "eco"), ("pme_top", "eco")}

# Figure, metric key without its stage prefix, scale, format
FIGURES = [
    ("Setup WS",  "timing__setup__ws",                1,   "{:.2f}"),
    ("Setup TNS", "timing__setup__tns",               1,   "{:.2f}"),
    ("Hold WS",   "timing__hold__ws",                 1,   "{:.2f}"),
    ("Hold TNS",  "timing__hold__tns",                1,   "{:.2f}"),
    ("Cell area", "design__instance__area__stdcell",  1,   "{:.1f}"),
    ("Util %",    "design__instance__utilization",    100, "{:.2f}"),
    ("Instances", "design__instance__count",          1,   "{:.0f}"),
]

# Route figures, by stage and the key that its metric file carries
ROUTE_FIGURES = [
    ("DRC",     {"route": "route__drc_errors"},                                  "{:.0f}"),
    ("Wire um", {"grt": "global_route__wirelength", "route": "route__wirelength"}, "{:.0f}"),
]

# ============================================================================
# Hashes
# ============================================================================

# Compare the DEF hashes stage by stage: the first stage whose DEF differs
# is where two builds part, and its figures show by how much. The DEF is
# written from each stage's database here. The database itself can differ
# where the layout does not: two runs of tile run t8's global route, in two
# folders, gave databases that differ in 400 bytes of object order and the
# same DEF and netlist byte for byte. DEF and netlist carry no time stamp
# or path. GDS and SPEF carry their write time, so they are hashed with
# their dates blanked.

def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def sha256_gds_undated(path):
    # BGNLIB and BGNSTR hold two dates each (24 bytes), zeroed here
    data = bytearray(path.read_bytes())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            return None
        if record in (0x0102, 0x0502):
            data[position + 4:position + length] = bytes(length - 4)
        if record == 0x0400:
            break
        position += length
    return hashlib.sha256(data).hexdigest()


def sha256_spef_undated(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def content_hash(path):
    """Hash of a file and whether its dates were blanked; None if absent."""
    if not path.is_file():
        return None, False
    if path.suffix == ".gds":
        return sha256_gds_undated(path) or "unreadable", True
    if path.suffix == ".spef":
        return sha256_spef_undated(path), True
    return sha256_file(path), False


def def_hash(odb):
    """sha256 of a DEF written from a database, or None if that fails."""
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "write.tcl"
        layout = Path(folder) / "layout.def"
        script.write_text(f"read_db {{{odb}}}\nwrite_def {{{layout}}}\n")
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if result.returncode != 0 or not layout.is_file():
            return None
        return sha256_file(layout)


def def_hashes(build, asked):
    """DEF hash of every stage database of the levels asked for."""
    databases = []
    for design, variant in asked:
        results = build / LEVELS[design] / variant
        stages = (BASE_STAGES if variant == "base" else ECO_STAGES) + [FINAL_STAGE]
        databases += [results / files[0] for _, files, _ in stages if (results / files[0]).is_file()]
    jobs = int(os.environ.get("STAGE_RECORD_JOBS", "6"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(zip(databases, pool.map(def_hash, databases)))


def md5_file(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()

# ============================================================================
# Metric files
# ============================================================================

def read_metrics(path):
    if path is None or not path.is_file():
        return {}
    with open(path) as handle:
        return json.load(handle)


def metric(metrics, name):
    """Value of a key with or without its stage prefix (cts__, finish__)."""
    for key, value in metrics.items():
        if key == name or key.split("__", 1)[-1] == name:
            if isinstance(value, (int, float)) and not isinstance(value, bool):
                return value
    return None


def figures(metrics, stage):
    cells = []
    for _, key, scale, style in FIGURES:
        value = metric(metrics, key)
        cells.append(MISSING if value is None else style.format(value * scale))
    for _, keys, style in ROUTE_FIGURES:
        if stage not in keys:
            cells.append("")
            continue
        value = metric(metrics, keys[stage])
        cells.append(MISSING if value is None else style.format(value))
    return cells

# ============================================================================
# Tables
# ============================================================================

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, underline):
    return f"{text}\n{underline * len(text)}"


def level_table(build, design, variant, defs):
    results = build / LEVELS[design] / variant
    logs = build / LOGS[design] / variant
    stages = list(BASE_STAGES if variant == "base" else ECO_STAGES)
    if (design, variant) in FINAL_EXPECTED or (results / "6_final.odb").exists():
        stages.append(FINAL_STAGE)

    header = ["Stage", "File", "sha256", "DEF sha256"] + [name for name, *_ in FIGURES] + \
             [name for name, *_ in ROUTE_FIGURES]
    rows = []
    for stage, files, metric_file in stages:
        for index, name in enumerate(files):
            digest, undated = content_hash(results / name)
            label = f"{name}, undated" if undated else name
            row = [stage, label, digest[:PREFIX] if digest else MISSING]
            if name.endswith(".odb"):
                written = defs.get(results / name)
                row.append(written[:PREFIX] if written else MISSING)
            else:
                row.append("")
            if index == 0:
                metrics = read_metrics(logs / metric_file) if metric_file else {}
                row += figures(metrics, stage)
            else:
                row += [""] * (len(FIGURES) + len(ROUTE_FIGURES))
            rows.append(row)
    return table(header, rows)


def handoff_table(build):
    handoff = build / "handoff"
    manifest = {}
    manifest_path = handoff / "MANIFEST"
    if manifest_path.is_file():
        for line in manifest_path.read_text().splitlines():
            parts = line.split()
            if len(parts) == 2 and len(parts[0]) == 32:
                manifest[parts[1]] = parts[0]

    # The views that handoff.sh writes for each level
    names = []
    for design in LEVELS:
        names += [f"{design}/{design}.{kind}" for kind in ("gds", "lef", "v")]
        names += [f"{design}/{design}_{corner}.{kind}" for corner in ("slow", "fast") for kind in ("lib", "spef")]
        names += [f"{design}/{design}_{mode}.sdc" for mode in ("func", "shift")]
    for path in sorted(handoff.glob("pme_*/*")):
        name = str(path.relative_to(handoff))
        if name not in names:
            names.append(name)

    rows = []
    for name in names:
        path = handoff / name
        if not path.is_file():
            rows.append([name, MISSING, "", "listed" if name in manifest else "not listed"])
            continue
        digest = sha256_file(path)
        undated = content_hash(path)[0][:PREFIX] if path.suffix in (".gds", ".spef") else ""
        if not manifest_path.is_file():
            check = "no MANIFEST"
        elif name not in manifest:
            check = "not listed"
        else:
            check = "md5 agrees" if md5_file(path) == manifest[name] else "md5 differs"
        rows.append([name, digest[:PREFIX], undated, check])
    return table(["View", "sha256", "sha256, undated", "MANIFEST"], rows)

# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Stage hashes and figures of a make signoff build")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--title", help="the heading, by default the build folder's name")
    options = parser.parse_args()
    build = Path(options.build).resolve()

    asked = []
    for level in options.levels:
        design, _, variant = level.partition("/")
        if design not in LEVELS or (variant and variant not in VARIANTS):
            parser.error(f"unknown level {level}")
        asked += [(design, one) for one in ([variant] if variant else VARIANTS)]

    print(heading(options.title or f"Stage record of {options.build}", "="))
    print()
    print(".. Generated by scripts/stage_record.py; do not edit.")
    print()
    print("Each table lists a variant's stage files with the first 16 digits of their")
    print("sha256, the sha256 of a DEF written from each database, and the figures of")
    print("the stage's metric file, given on the row of its database. Two builds part at")
    print("the first stage whose DEF differs. Times are in ps, areas in um2. GDS and SPEF")
    print("are hashed with their dates blanked.")

    defs = def_hashes(build, asked)

    absent = []
    for design, variant in asked:
        results = build / LEVELS[design] / variant
        print()
        print(heading(f"{design}, {variant}", "-"))
        print()
        if not results.is_dir() or not any(results.iterdir()):
            absent.append(f"{design}/{variant}")
            print(f"{results} is {MISSING}.")
            continue
        print(f"The stage files of the {variant} variant of {design} are listed below.")
        print()
        print(level_table(build, design, variant, defs))

    print()
    print(heading("Hand-off views", "-"))
    print()
    print("The views of both levels are listed below. MANIFEST holds md5 sums, which")
    print("are checked here against each file.")
    print()
    print(handoff_table(build))

    if absent:
        print(f"FAIL stage_record: no results for {', '.join(absent)} in {build}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
