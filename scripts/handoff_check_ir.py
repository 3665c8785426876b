#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"FAIL {message}")


def give_up(message):
    print(f"ERROR handoff-check-ir: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        give_up(f"cannot read {path}: {error.strerror}")


# width and height from the PNG header
def picture_size(path):
    try:
        with open(path, "rb") as stream:
            head = stream.read(24)
    except OSError as error:
        give_up(f"cannot read {path}: {error.strerror}")
    if len(head) < 24 or head[:8] != b"\x89PNG\r\n\x1a\n" or head[12:16] != b"IHDR":
        return None
    return struct.unpack(">II", head[16:24])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--bumps", nargs="*", default=[], metavar="CASE",
                        help="cases whose feed points are bumps, listed as LEVEL_bumps_NET.csv")
    arguments = parser.parse_args()

    for case in arguments.cases:
        report = read_text(f"{arguments.dir}/{case}.rpt")
        supply = re.search(r"^supply\s+([0-9.]+) V", report, re.M)
        verdict = re.search(r"^result\s+(PASS|FAIL)$", report, re.M)
        if not supply or not verdict:
            fail(f"{case}.rpt gives no supply or no verdict")
            continue
        volts = float(supply.group(1))
        for net in ("VDD", "VSS"):
            drop = re.search(rf"^drop {net}\s+([0-9.]+) mV\s+([0-9.]+) %", report, re.M)
            if not drop:
                fail(f"{case}.rpt gives no drop on {net}")
                continue

            # the worst node of the voltage table must be the report's drop
            table = f"{arguments.dir}/{case}_{net}.csv"
            worst = None
            rows = 0
            try:
                with open(table) as stream:
                    reader = csv.reader(stream)
                    header = next(reader, [])
                    if header[-1:] != ["Voltage"]:
                        fail(f"{case}_{net}.csv has no Voltage column")
                        continue
                    for row in reader:
                        node = float(row[-1])
                        value = volts - node if net == "VDD" else node
                        worst = value if worst is None else max(worst, value)
                        rows += 1
            except (OSError, ValueError, IndexError) as error:
                fail(f"cannot read {case}_{net}.csv: {error}")
                continue
            if not rows:
                fail(f"{case}_{net}.csv holds no node")
                continue
            if abs(worst * 1e3 - float(drop.group(1))) > 0.001:
                fail(f"{case}_{net}.csv gives a worst drop of {worst * 1e3:.3f} mV, the report "
                     f"{drop.group(1)} mV")

            size = picture_size(f"{arguments.dir}/{case}_{net}.png")
            if size is None or min(size) < 200:
                fail(f"{case}_{net}.png is no picture of the layout ({size})")
            print(f"{case} {net}: {rows} nodes, worst {worst * 1e3:.3f} mV ({100 * worst / volts:.3f}%), "
                  f"map {size[0]} x {size[1]} px, {verdict.group(1)}" if size else f"{case} {net}: {rows} nodes")

        # the bumps that fed the analysis
        if case in arguments.bumps:
            level = case.rsplit("_", 1)[0]
            for net in ("VDD", "VSS"):
                stated = re.search(rf"^feed {net}\s+(\d+) points", report, re.M)
                try:
                    with open(f"{arguments.dir}/{level}_bumps_{net}.csv") as stream:
                        sites = [[float(value) for value in line.split(",")] for line in stream if line.strip()]
                except (OSError, ValueError) as error:
                    fail(f"cannot read {level}_bumps_{net}.csv: {error}")
                    continue
                if not stated or int(stated.group(1)) != len(sites) or any(len(site) != 4 for site in sites):
                    fail(f"{level}_bumps_{net}.csv lists {len(sites)} sites, the report "
                         f"{stated.group(1) if stated else 'none'}")

    if failures:
        print(f"handoff-check-ir: {len(failures)} failures")
        sys.exit(1)
    print("handoff-check-ir: passed")


if __name__ == "__main__":
    main()
