"""Print the verdict of make signoff: both levels' sign-off and the own checks.

The design is signed off when each level's report says PASS, every own check
passed and the pending list has no row. A level whose report says OPEN (only
pending items failed), or an own check that is listed as open, lets make
signoff pass but is printed as not signed off. A missing or unreadable
report, status or pending list fails.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own-status", required=True,
                        help="file holding the exit status of make own-checks")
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
    try:
        with open(arguments.own_status) as stream:
            own = int(stream.read().strip())
    except (OSError, ValueError) as error:
        print(f"ERROR cannot read the own checks' status from {arguments.own_status}: {error}")
        own = 1
    if own != 0:
        failed = True

    try:
        with open(arguments.pending) as stream:
            pending = [line for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"ERROR cannot read the pending list {arguments.pending}: {error}")
        pending = ["unread"]
        failed = True

    levels = ", ".join(f"{level} {verdict}" for level, verdict in verdicts)
    own_text = "pass or open" if own == 0 else "FAIL"
    print(f"sign-off: {levels}; own checks {own_text}")
    signed_off = not failed and own == 0 and all(verdict == "PASS" for _, verdict in verdicts) \
        and len(verdicts) == len(arguments.reports) and not pending
    print("signed off" if signed_off else f"not signed off ({len(pending)} pending rows)" if pending
          else "not signed off")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
