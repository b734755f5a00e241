#!/usr/bin/env python3
"""Hold sign-off's count of rerouted nets on the ECO top to the ECO's own list of nets.

The frozen check reports how many nets differ from the start layout but judges no bound on it.
The ECO stage writes the nets it changed, one a line. The two must agree, or the route moved a
net that the ECO did not touch. A missing or unreadable report, or one without the figure,
fails.

Seen to fail: with a copy of the list that lacked one net, it printed
"FAIL nets_rerouted 13, the ECO changed 12 nets" and exited 1.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report.json of the ECO top's sign-off run")
    parser.add_argument("--nets", required=True, help="the ECO's changed nets, one a line")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print(f"FAIL no readable sign-off report: {error}")
        return 1
    rerouted = report.get("figures", {}).get("nets_rerouted")
    if not isinstance(rerouted, int):
        print(f"FAIL {args.report} has no nets_rerouted figure")
        return 1
    try:
        with open(args.nets) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        print(f"FAIL no list of ECO nets: {error}")
        return 1
    if not names or len(set(names)) != len(names):
        print(f"FAIL {args.nets} is empty or names a net twice")
        return 1
    if rerouted != len(names):
        print(f"FAIL nets_rerouted {rerouted}, the ECO changed {len(names)} nets")
        return 1
    print(f"PASS nets_rerouted {rerouted}, the ECO's own {len(names)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
