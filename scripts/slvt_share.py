#!/usr/bin/env python3
"""Threshold mix and leakage of a routed level, from its DEF and the kit's Liberty."""

import argparse
import glob
import gzip
import os
import re
import sys

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SKIPPED = ("FILLER", "TAPCELL", "DECAP")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_leakage(lib_dir, corner):
    """State-averaged leakage of every cell, in pW: each 'when' state sums its supply pins."""
    leakage = {}
    files = []
    for vt in VT_OF_SUFFIX.values():
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files += glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
    if len(files) != 15:
        sys.exit(f"slvt_share: expected 15 Liberty files at {corner} in {lib_dir}, found {len(files)}")
    for path in files:
        cell = None
        states = {}
        value = None
        with open_text(path) as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    if cell and states:
                        leakage[cell] = sum(states.values()) / len(states)
                    cell = match.group(1)
                    states = {}
                    continue
                match = re.match(r"\s*value\s*:\s*([-\d.eE+]+)\s*;", line)
                if match:
                    value = float(match.group(1))
                    continue
                match = re.match(r"\s*when\s*:\s*\"([^\"]*)\"\s*;", line)
                if match and value is not None:
                    states[match.group(1)] = states.get(match.group(1), 0.0) + value
                    value = None
        if cell and states:
            leakage[cell] = sum(states.values()) / len(states)
    return leakage


def read_components(path):
    masters = {}
    inside = False
    count = 0
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] = masters.get(match.group(2), 0) + 1
                    count += 1
    if count == 0:
        sys.exit(f"slvt_share: no components read from {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--limit", type=float, default=0.35, help="largest SLVT share of a level's cells")
    arguments = parser.parse_args()

    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    leakage = read_leakage(lib_dir, arguments.corner)
    status = 0
    for name, def_path in arguments.level:
        masters = read_components(def_path)
        counts = {vt: 0 for vt in VT_OF_SUFFIX.values()}
        power = {vt: 0.0 for vt in VT_OF_SUFFIX.values()}
        blocks = 0
        for master, count in masters.items():
            if master.startswith(SKIPPED):
                continue
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not match:
                blocks += count
                continue
            if master not in leakage:
                sys.exit(f"slvt_share: {master} has no leakage at {arguments.corner}")
            vt = VT_OF_SUFFIX[match.group(1)]
            counts[vt] += count
            power[vt] += count * leakage[master]
        cells = sum(counts.values())
        share = counts["SLVT"] / cells
        total = sum(power.values())
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} {name}: SLVT {100 * share:.1f}% of {cells} cells (limit {100 * arguments.limit:.0f}%), "
              f"leakage at {arguments.corner} {total / 1e6:.2f} uW, {100 * power['SLVT'] / total:.1f}% of it SLVT")
        for vt in VT_OF_SUFFIX.values():
            print(f"  {vt:5s} {counts[vt]:7d} cells {100 * counts[vt] / cells:5.1f}%  "
                  f"leakage {power[vt] / 1e6:8.2f} uW")
        print(f"  macros and blocks {blocks}, fillers and taps left out")
    return status


if __name__ == "__main__":
    sys.exit(main())
