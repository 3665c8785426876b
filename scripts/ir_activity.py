#!/usr/bin/env python3
"""Net activity of the busiest window of the workload, from the simulator's VCD files."""

import argparse
import re
import sys

import numpy

FLOP_CELL = re.compile(r"^(SDFH|SDFL|DFFH|DFFL)\w*_ASAP7_75t_\w+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\(")
UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def registers(path):
    """Register bit names of the flops of a netlist."""
    found = set()
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and FLOP_CELL.match(match[1]):
                found.add(REGISTER_SUFFIX.sub("", match[2].lstrip("\\")))
    return found


def bit_names(reference, words):
    """Names of the bits of a VCD variable, most significant first as the values are."""
    if len(words) == 7:
        high, low = (int(value) for value in words[5].strip("[]").split(":"))
        step = -1 if high >= low else 1
        return [f"{reference}[{bit}]" for bit in range(high, low + step, step)]
    return [reference]


class Signal:
    """Toggles and high time of each bit of one variable, per bucket of time."""

    def __init__(self, width, buckets):
        self.width = width
        self.value = 0
        self.since = None
        self.toggles = numpy.zeros((buckets, width), dtype=numpy.int32)
        self.high = numpy.zeros((buckets, width), dtype=numpy.float64)

    def bits(self, value):
        raw = numpy.frombuffer(value.to_bytes((self.width + 7) // 8, "little"), dtype=numpy.uint8)
        return numpy.unpackbits(raw, bitorder="little")[: self.width][::-1]

    def hold(self, until, start_ps, bucket_ps):
        if self.since is None or self.value == 0 or until <= self.since:
            return
        high = self.bits(self.value)
        start = self.since
        while start < until:
            bucket = int((start - start_ps) // bucket_ps)
            end = min(until, start_ps + (bucket + 1) * bucket_ps)
            if bucket >= len(self.high):
                break
            self.high[bucket] += high * (end - start)
            start = end

    def change(self, time, value, start_ps, bucket_ps):
        if self.since is not None:
            self.hold(time, start_ps, bucket_ps)
            changed = self.value ^ value
            bucket = int((time - start_ps) // bucket_ps)
            if changed and bucket < len(self.toggles):
                self.toggles[bucket] += self.bits(changed)
        self.value = value
        self.since = time


class Bit:
    """The same for a one-bit variable, kept in plain numbers for speed."""

    def __init__(self, buckets):
        self.value = 0
        self.since = None
        self.counts = [0] * buckets
        self.times = [0.0] * buckets

    @property
    def toggles(self):
        return numpy.array(self.counts, dtype=numpy.int32).reshape(-1, 1)

    @property
    def high(self):
        return numpy.array(self.times).reshape(-1, 1)

    def hold(self, until, start_ps, bucket_ps):
        if self.since is None or not self.value or until <= self.since:
            return
        start = self.since
        while start < until:
            bucket = int((start - start_ps) // bucket_ps)
            if bucket >= len(self.times):
                break
            end = min(until, start_ps + (bucket + 1) * bucket_ps)
            self.times[bucket] += end - start
            start = end

    def change(self, time, value, start_ps, bucket_ps):
        if self.since is not None:
            self.hold(time, start_ps, bucket_ps)
            if value != self.value:
                bucket = int((time - start_ps) // bucket_ps)
                if bucket < len(self.counts):
                    self.counts[bucket] += 1
        self.value = value
        self.since = time


def read_vcd(path, keep, bucket_ps, end_ps=None):
    """Signals of the variables that keep() accepts, and the first and last time stamps.

    keep(scope, reference, names) returns a list of names to record, or None.
    """
    scopes = []
    named = {}
    unit_ps = None
    stream = open(path)
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip() or next(stream).strip()
            found = re.match(r"(\d+)\s*(\w+)", text)
            unit_ps = int(found[1]) * UNITS_PS[found[2]]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, reference = int(words[2]), words[3], words[4]
            names = bit_names(reference, words)
            if len(names) != width:
                continue
            accepted = keep(".".join(scopes), reference, names)
            if accepted:
                named.setdefault(code, [width, []])[1].append(accepted)
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        raise SystemExit(f"error: {path} states no time scale")

    lines = iter(stream)
    start_ps = None
    for line in lines:
        if line.startswith("#"):
            start_ps = int(line[1:]) * unit_ps
            break
    if start_ps is None:
        raise SystemExit(f"error: {path} holds no values")
    if end_ps is None:
        with open(path, "rb") as tail_stream:
            tail_stream.seek(0, 2)
            tail_stream.seek(max(0, tail_stream.tell() - 65536))
            stamps = re.findall(rb"^#(\d+)", tail_stream.read(), re.M)
        end_ps = int(stamps[-1]) * unit_ps
    buckets = max(1, int((end_ps - start_ps) // bucket_ps) + 1)
    signals = {code: Bit(buckets) if width == 1 else Signal(width, buckets) for code, (width, _) in named.items()}

    time = start_ps
    for line in lines:
        head = line[0]
        if head == "#":
            time = int(line[1:]) * unit_ps
            if time >= end_ps:
                break
        elif head == "b":
            value, code = line[1:].split()
            signal = signals.get(code)
            if signal:
                signal.change(time, int(value.replace("x", "0").replace("z", "0"), 2), start_ps, bucket_ps)
        elif head in "01xz":
            signal = signals.get(line[1:].strip())
            if signal:
                signal.change(time, 1 if head == "1" else 0, start_ps, bucket_ps)
    stream.close()
    for signal in signals.values():
        signal.hold(end_ps, start_ps, bucket_ps)
    return named, signals, start_ps, end_ps


def window(args):
    top_registers = registers(args.top_netlist)
    slice_registers = registers(args.slice_netlist)
    prefix = args.scope + "."

    def keep(scope, reference, names):
        if scope != args.scope and not scope.startswith(prefix):
            return None
        local = scope[len(prefix):] if scope != args.scope else ""
        owner = "top"
        known = top_registers
        slice_match = re.match(r"u_slice(\d)(\.|$)", local)
        if slice_match:
            owner = f"slice{slice_match[1]}"
            known = slice_registers
            local = local[len(slice_match[0]):]
        path = f"{local}." if local else ""
        bits = [f"{path}{name}" for name in names]
        # a one-bit vector keeps no index in the netlist
        if len(bits) == 1 and bits[0] not in known and bits[0].endswith("[0]"):
            bits = [bits[0][:-3]]
        # the simulator dumps an array of one word as that word alone
        if bits[0] not in known:
            element = f"{path}{reference}[0]"
            bits = [element + name[len(reference):] for name in names]
        if not all(bit in known for bit in bits):
            return None
        return owner, bits

    period_ps = args.period_ns * 1000.0
    bucket_ps = args.bucket_cycles * period_ps
    named, signals, start_ps, end_ps = read_vcd(args.vcd, keep, bucket_ps)

    per_bucket = None
    for code in named:
        toggles = signals[code].toggles.sum(axis=1)
        per_bucket = toggles if per_bucket is None else per_bucket + toggles
    if per_bucket is None:
        raise SystemExit("error: no register of the netlists is in the VCD")
    # The run's last bucket is cut short, and a window that took it in would
    # reach past the end of the run.
    per_bucket = per_bucket[: int((end_ps - start_ps) // bucket_ps)]
    span = max(1, args.window_cycles // args.bucket_cycles)
    if len(per_bucket) < span:
        raise SystemExit(f"error: the run is shorter than the window of {args.window_cycles} cycles")
    sums = numpy.convolve(per_bucket, numpy.ones(span), mode="valid")
    first = int(numpy.argmax(sums))
    chosen = slice(first, first + span)
    cycles = span * args.bucket_cycles

    status = 0
    lines = []
    rates = {}
    for owner, known in [("top", top_registers)] + [(f"slice{k}", slice_registers) for k in range(4)]:
        matched = set()
        toggles = 0
        for code, (_, entries) in named.items():
            for entry_owner, bits in entries:
                if entry_owner == owner:
                    matched.update(bits)
                    toggles += int(signals[code].toggles[chosen].sum())
        share = len(matched) / max(1, len(known))
        rate = toggles / max(1, len(matched)) / cycles
        rates[owner] = rate
        lines.append(f"{owner}: {len(matched)} of {len(known)} registers in the VCD, "
                     f"{rate:.4f} toggles a register and cycle")
        if share < args.min_matched:
            lines.append(f"error: {owner} has under {100 * args.min_matched:.0f}% of its registers in the VCD")
            status = 1
    busiest = max((owner for owner in rates if owner != "top"), key=rates.get)
    lines.append(f"busiest slice: u_{busiest}")
    from_ps = int(start_ps + first * bucket_ps)
    to_ps = int(from_ps + span * bucket_ps)
    with open(args.out, "w") as stream:
        stream.write(f"from_ps {from_ps}\nto_ps {to_ps}\ncycles {cycles}\nslice {busiest[len('slice'):]}\n")
        for line in lines:
            stream.write(f"# {line}\n")
    print(f"busiest window: {from_ps / 1000:.1f} ns to {to_ps / 1000:.1f} ns, {cycles} cycles")
    print("\n".join(lines))
    return status


def nets(args):
    copies = [f"{args.scope}.{name}" for name in args.instance]

    def keep(scope, reference, names):
        if scope == args.scope or scope in copies:
            return scope, names
        return None

    if args.window:
        with open(args.window) as stream:
            window_values = dict(line.split()[:2] for line in stream if not line.startswith("#"))
        from_ps, to_ps = float(window_values["from_ps"]), float(window_values["to_ps"])
        named, signals, start_ps, end_ps = read_vcd(args.vcd, keep, to_ps - from_ps + 1, end_ps=to_ps)
        if abs(start_ps - from_ps) > 1.0:
            raise SystemExit(f"error: {args.vcd} starts at {start_ps} ps, not at the window's {from_ps} ps")
    else:
        named, signals, from_ps, to_ps = read_vcd(args.vcd, keep, float("inf"))
    if to_ps <= from_ps:
        raise SystemExit(f"error: {args.vcd} spans no time")
    window_ns = (to_ps - from_ps) / 1000.0

    rows = {scope: {} for scope in [args.scope] + copies}
    for code, (_, entries) in named.items():
        toggles = signals[code].toggles.sum(axis=0)
        high = signals[code].high.sum(axis=0) / (to_ps - from_ps)
        for scope, names in entries:
            for bit, name in enumerate(names):
                rows[scope][name.lstrip("\\")] = (toggles[bit] / window_ns, float(high[bit]))
    for scope, found in rows.items():
        if not found:
            print(f"error: no net of {scope} is in {args.vcd}")
            return 1

    # the slice copy whose nets change most often stands for all four
    totals = {scope: sum(density for density, _ in rows[scope].values()) for scope in copies}
    busiest = max(copies, key=totals.get)
    for scope in copies:
        print(f"{scope}: {len(rows[scope])} nets, {totals[scope]:.1f} transitions a ns")
    for scope, path in [(args.scope, args.out_top), (busiest, args.out_slice)]:
        with open(path, "w") as stream:
            stream.write(f"# {window_ns:.1f} ns from {from_ps / 1000:.1f} ns of {scope} in {args.vcd}\n")
            for name, (density, duty) in sorted(rows[scope].items()):
                stream.write(f"net {name} {density:.6g} {duty:.4f}\n")
        print(f"{path}: {len(rows[scope])} nets of {scope} over {window_ns:.1f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pick = commands.add_parser("window", help="the busiest window of an RTL run")
    pick.add_argument("--vcd", required=True)
    pick.add_argument("--scope", required=True, help="the design under test, dotted")
    pick.add_argument("--top-netlist", required=True)
    pick.add_argument("--slice-netlist", required=True)
    pick.add_argument("--period-ns", type=float, required=True)
    pick.add_argument("--window-cycles", type=int, default=1000)
    pick.add_argument("--bucket-cycles", type=int, default=100)
    pick.add_argument("--min-matched", type=float, default=0.95)
    pick.add_argument("--out", required=True)

    take = commands.add_parser("nets", help="net activity of a netlist run in the window")
    take.add_argument("--vcd", required=True)
    take.add_argument("--window", help="the file that the window command wrote; default: the whole run")
    take.add_argument("--scope", required=True, help="the top's netlist, dotted")
    take.add_argument("--instance", required=True, nargs="+", help="slice copies, of which the busiest is taken")
    take.add_argument("--out-top", required=True)
    take.add_argument("--out-slice", required=True)

    args = parser.parse_args()
    return window(args) if args.command == "window" else nets(args)


if __name__ == "__main__":
    sys.exit(main())
