#!/usr/bin/env python3
"""Scaling of the kit's cell delays from TT to SS and FF, the basis of the
SRAM derates in the constraints."""

import argparse
import glob
import gzip
import os
import re
import statistics
import sys

FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE")


def delay_tables(path):
    """cell_rise and cell_fall values of every arc, keyed by cell and arc order."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    tables = {}
    parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    for index in range(1, len(parts), 2):
        cell, body = parts[index], parts[index + 1]
        for order, table in enumerate(re.finditer(r"\b(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}", body, re.S)):
            values = re.search(r"values\s*\((.*?)\)\s*;", table[2], re.S)
            if not values:
                raise SystemExit(f"error: {path}: {cell} has a {table[1]} table without values")
            tables[(cell, order)] = [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", values[1])]
    if not tables:
        raise SystemExit(f"error: {path} has no delay tables")
    return tables


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--vts", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--min-delay-ps", type=float, default=5.0,
                        help="entries with a shorter TT delay are left out")
    args = parser.parse_args()

    status = 0
    for corner in ("SS", "FF"):
        ratios = []
        skipped = set()
        for vt in args.vts:
            for family in FAMILIES:
                found = glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
                if len(found) != 1:
                    raise SystemExit(f"error: {len(found)} TT views of {family} {vt} in {args.lib_dir}")
                typical = delay_tables(found[0])
                other = delay_tables(found[0].replace("_TT_", f"_{corner}_"))
                for key, values in typical.items():
                    if key not in other or len(values) != len(other[key]):
                        skipped.add(key[0])
                        continue
                    for tt, value in zip(values, other[key]):
                        if tt * 1000 >= args.min_delay_ps and value > 0:
                            ratios.append(value / tt)
        ratios.sort()
        scale = statistics.median(ratios)
        print(f"{corner}/TT over {len(ratios)} entries: min {ratios[0]:.3f}  5% {percentile(ratios, 0.05):.3f}  "
              f"median {scale:.3f}  95% {percentile(ratios, 0.95):.3f}  max {ratios[-1]:.3f}")
        if skipped:
            print(f"{corner}: {len(skipped)} cells left out, whose arcs differ from TT: {' '.join(sorted(skipped))}")
        print(f"{corner}: SRAM derate early {min(0.90, scale * 0.90):.2f} late {max(1.10, scale * 1.10):.2f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
