"""Print the verdict of make signoff: each layout's sign-off and own checks.

The design is signed off when each report says PASS, every set of own checks
passed and the pending list has no row. A report that says OPEN (only
pending items failed), or an own check that is listed as open, lets make
signoff pass but is printed as not signed off. A missing or unreadable
report, status or pending list fails.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own-status", required=True, action="append", metavar="SET=STATUS",
                        help="a set of own checks and the file holding its exit status, once for each set")
    parser.add_argument("--pending", required=True,
                        help="the pending list, whose rows are open items")
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT",
                        help="each level's report.json of the sign-off command")
    arguments = parser.parse_args()

    failed = False
    verdicts = []
    for entry in arguments.reports:
        level, _, path = entry.partition("=")
        try:
            with open(path) as stream:
                verdict = json.load(stream)["verdict"]
        except (OSError, ValueError, KeyError) as error:
            print(f"ERROR cannot read the verdict of {level} from {path}: {error}")
            failed = True
            continue
        verdicts.append((level, verdict))
        if verdict not in ("PASS", "OPEN"):
            failed = True
    own = []
    for entry in arguments.own_status:
        name, _, path = entry.partition("=")
        try:
            with open(path) as stream:
                status = int(stream.read().strip())
        except (OSError, ValueError) as error:
            print(f"ERROR cannot read the status of the {name} own checks from {path}: {error}")
            status = 1
        own.append((name, status))
        if status != 0:
            failed = True

    try:
        with open(arguments.pending) as stream:
            pending = [line for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"ERROR cannot read the pending list {arguments.pending}: {error}")
        pending = ["unread"]
        failed = True

    levels = ", ".join(f"{level} {verdict}" for level, verdict in verdicts)
    own_text = ", ".join(f"{name} {'pass or open' if status == 0 else 'FAIL'}" for name, status in own)
    print(f"sign-off: {levels}; own checks: {own_text}")
    signed_off = not failed and all(verdict == "PASS" for _, verdict in verdicts) \
        and len(verdicts) == len(arguments.reports) and not pending
    print("signed off" if signed_off else f"not signed off ({len(pending)} pending rows)" if pending
          else "not signed off")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
