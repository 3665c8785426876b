#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def fail(message):
    print(f"ERROR handoff-scan: {message}")
    sys.exit(2)


def read_stitching(path):
    chains = {}
    phases = {}
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, row in enumerate(rows, start=2):
        try:
            chain = int(row["chain"])
            phase = int(row["phase"])
            position = int(row["position"])
            instance = row["instance"]
        except (KeyError, TypeError, ValueError):
            fail(f"cannot read line {number} of {path}")
        members = chains.setdefault(chain, [])
        if position != len(members) or not instance:
            fail(f"line {number} of {path} puts {instance} at position {position} of chain {chain}")
        members.append(instance)
        if phases.setdefault(chain, phase) != phase:
            fail(f"chain {chain} of {path} lists two phases")
    if not chains:
        fail(f"{path} lists no chain")
    return chains, phases


# chain number, length and measured polarity of every chain of the unit
def read_shift_report(path):
    found = {}
    pattern = re.compile(r"^\s*(\d+)\s+.*?\s(\d+)\s+(\d+)\s+(-?\d+)\s+(-?\d+)\s+\d+\s+\d+\s+\d+\s+\d+\s+-?\d+\s+\d+\s+(\w+)$")
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        match = pattern.match(line)
        if match:
            chain, phase, length, expected, flush, result = match.groups()
            found[int(chain)] = {"phase": int(phase), "length": int(length),
                                 "inverts": int(expected) < 0, "flushed": result == "pass" and int(flush) == int(expected)}
    if not found:
        fail(f"{path} holds no chain rows")
    return found


def read_latches(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(r"(\d+) lockup latches", text)
    if not match:
        fail(f"{path} gives no lockup latch count")
    return int(match.group(1))


def scandef_chain(stream, name, partition, start, stop, elements):
    stream.write(f"- {name}\n")
    stream.write(f"  + PARTITION {partition}\n")
    stream.write(f"  + START PIN {start}\n")
    stream.write("  + ORDERED\n")
    for element in elements:
        stream.write(f"    {element}\n")
    stream.write(f"  + STOP PIN {stop} ;\n")


def scandef_head(stream, design, count):
    stream.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
    stream.write(f"DESIGN {design} ;\n\nSCANCHAINS {count} ;\n")


def scandef_tail(stream):
    stream.write("END SCANCHAINS\n\nEND DESIGN\n")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--slices", nargs="+", required=True)
    parser.add_argument("--shift-report", required=True)
    parser.add_argument("--top-chain-report", required=True)
    parser.add_argument("--slice-chain-report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top_chains, top_phases = read_stitching(arguments.top_chains)
    slice_chains, _ = read_stitching(arguments.slice_chains)
    shift = read_shift_report(arguments.shift_report)

    # Lockup latches would sit between two flops of the table, where the
    # stitching file does not list them.
    for report in (arguments.top_chain_report, arguments.slice_chain_report):
        latches = read_latches(report)
        if latches:
            fail(f"{report} counts {latches} lockup latches, which the chain table cannot place")

    # the unit's chains: each slice's own, on ports after those of the slices before it
    per_slice = len(slice_chains)
    if sorted(slice_chains) != list(range(per_slice)):
        fail(f"the slice's chains are not numbered 0 to {per_slice - 1}")
    unit = {}
    for index, instance in enumerate(arguments.slices):
        for chain, members in slice_chains.items():
            unit[index * per_slice + chain] = {
                "owner": f"{instance} chain {chain}", "phase": index, "slice": instance, "slice_chain": chain,
                "members": [f"{instance}/{member}" for member in members]}
    for chain, members in top_chains.items():
        if chain in unit:
            fail(f"top chain {chain} uses the port of {unit[chain]['owner']}")
        unit[chain] = {"owner": f"top group {top_phases[chain]}", "phase": top_phases[chain], "slice": None,
                       "members": members}
    if sorted(unit) != list(range(len(unit))):
        fail("the unit's chains do not use every port from 0 up")
    for chain, entry in unit.items():
        measured = shift.get(chain)
        if measured is None:
            fail(f"the shift simulation report has no row for chain {chain}")
        if measured["length"] != len(entry["members"]) or measured["phase"] != entry["phase"]:
            fail(f"chain {chain} holds {len(entry['members'])} flops in phase {entry['phase']}, the shift "
                 f"simulation {measured['length']} in phase {measured['phase']}")
        if not measured["flushed"]:
            fail(f"chain {chain} did not pass the shift simulation")
        entry["inverts"] = measured["inverts"]

    # SCANDEF of the slice, on its own ports and clock
    with open(f"{arguments.out}/ftu_slice.scandef", "w") as stream:
        scandef_head(stream, "ftu_slice", len(slice_chains))
        for chain, members in sorted(slice_chains.items()):
            scandef_chain(stream, f"chain_{chain}", "clk", f"scan_in[{chain}]", f"scan_out[{chain}]",
                          [f"{member} ( IN SI ) ( OUT QN )" for member in members])
        scandef_tail(stream)

    # SCANDEF of the top, each slice chain a segment of its slice instance
    with open(f"{arguments.out}/ftu_top.scandef", "w") as stream:
        scandef_head(stream, "ftu_top", len(unit))
        for chain, entry in sorted(unit.items()):
            if entry["slice"]:
                local = entry["slice_chain"]
                elements = [f"{entry['slice']} ( IN scan_in[{local}] ) ( OUT scan_out[{local}] ) "
                            f"( BITS {len(entry['members'])} )"]
            else:
                elements = [f"{member} ( IN SI ) ( OUT QN )" for member in entry["members"]]
            scandef_chain(stream, f"chain_{chain}", f"shift_clk{entry['phase']}", f"scan_in[{chain}]",
                          f"scan_out[{chain}]", elements)
        scandef_tail(stream)

    # readable tables: one row a chain, and one row a flop in shift order
    with open(f"{arguments.out}/ftu_top_scan_chains.txt", "w") as stream:
        stream.write(f"{'chain':>5}  {'scan_in':<13} {'scan_out':<14} {'phase':>5}  {'clock':<10} {'length':>6}  "
                     f"{'lockup':>6}  {'inverts':<7}  {'owner':<18} first flop\n")
        for chain, entry in sorted(unit.items()):
            stream.write(f"{chain:>5}  {f'scan_in[{chain}]':<13} {f'scan_out[{chain}]':<14} {entry['phase']:>5}  "
                         f"{'shift_clk' + str(entry['phase']):<10} {len(entry['members']):>6}  {0:>6}  "
                         f"{'yes' if entry['inverts'] else 'no':<7}  {entry['owner']:<18} {plain(entry['members'][0])}\n")
    with open(f"{arguments.out}/ftu_top_scan_flops.tsv", "w") as stream:
        stream.write("chain\tscan_in\tscan_out\tphase\tposition\tinstance\n")
        for chain, entry in sorted(unit.items()):
            for position, member in enumerate(entry["members"]):
                stream.write(f"{chain}\tscan_in[{chain}]\tscan_out[{chain}]\t{entry['phase']}\t{position}\t"
                             f"{plain(member)}\n")
    with open(f"{arguments.out}/ftu_slice_scan_flops.tsv", "w") as stream:
        stream.write("chain\tscan_in\tscan_out\tposition\tinstance\n")
        for chain, members in sorted(slice_chains.items()):
            for position, member in enumerate(members):
                stream.write(f"{chain}\tscan_in[{chain}]\tscan_out[{chain}]\t{position}\t{plain(member)}\n")

    flops = sum(len(entry["members"]) for entry in unit.values())
    lengths = [len(entry["members"]) for entry in unit.values()]
    print(f"scan chains: {len(unit)} chains, {flops} flops, {min(lengths)} to {max(lengths)} a chain, "
          f"slice {len(slice_chains)} chains")


if __name__ == "__main__":
    main()
