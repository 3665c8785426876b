import os
import re
import sys

MEASURED = re.compile(r"^latency outside backpressure (\d+) cycles over (\d+) elements")
FROM_ELEMENT = re.compile(r"^latency from the element's transfer (\d+) cycles over (\d+) elements")
WINDOWS = re.compile(r"^worst latency (\d+) cycles over (\d+) elements: (.*)$")
CASE = re.compile(r"^latency case (.+): (\d+) cycles over (\d+) elements \((specified|at most) (\d+)\)$")

limit = int(sys.argv[1])
status = 0
worst = {}


def fail(code):
    global status
    status = max(status, code)


def judge(name, cycles, elements, bound, exact=False, relation="limit"):
    if elements == 0:
        print(f"ERROR {name}: no element was measured")
        fail(2)
        return
    passed = cycles == bound if exact else cycles <= bound
    if not passed:
        fail(1)
    if exact:
        relation = "specified"
    print(f"{'PASS' if passed else 'FAIL'} {name}: {cycles} cycles over {elements} elements ({relation} {bound})")


for path in sys.argv[2:]:
    run = os.path.splitext(os.path.basename(path))[0]
    found = {"latency outside backpressure": False, "latency from the element's transfer": False}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"ERROR latency: cannot read {path}: {error.strerror}")
        fail(2)
        continue

    for line in lines:
        line = line.strip()
        match = MEASURED.match(line)
        if match:
            cycles, elements = int(match[1]), int(match[2])
            found["latency outside backpressure"] = True
            judge(f"{run}, from the later of element and descriptor", cycles, elements, limit)
            if elements:
                worst["latency"] = max(worst.get("latency", 0), cycles)
            continue
        match = FROM_ELEMENT.match(line)
        if match:
            cycles, elements = int(match[1]), int(match[2])
            found["latency from the element's transfer"] = True
            if elements:
                judge(f"{run}, from the element with its descriptor taken ahead", cycles, elements, limit)
                worst["element_latency"] = max(worst.get("element_latency", 0), cycles)
            continue
        match = WINDOWS.match(line)
        if match:
            cycles, elements = int(match[1]), int(match[2])
            judge(f"{run}, every element, commit windows included ({match[3]})", cycles, elements, limit)
            worst["latency"] = max(worst.get("latency", 0), cycles)
            continue
        match = CASE.match(line)
        if match:
            judge(f"{run}, case {match[1]}", int(match[2]), int(match[3]), int(match[5]),
                  exact=match[4] == "specified", relation="at most")

    for name, seen in found.items():
        if not seen:
            print(f"ERROR latency: {path} has no line on the {name}")
            fail(2)

for name in ("latency", "element_latency"):
    if name not in worst:
        print(f"ERROR latency: no {name.replace('_', ' ')} was measured in any run")
        fail(2)
        continue
    print(f"FIGURE {name}_cycles {worst[name]}")

sys.exit(status)
