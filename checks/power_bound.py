#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of one sign-off run")
parser.add_argument("--max-mw", type=float, required=True)
arguments = parser.parse_args()

try:
    with open(arguments.report) as stream:
        report = json.load(stream)
    figures = report["figures"]
    total = float(figures["power_mw"])
    clock = float(figures["clock_power_mw"])
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL power cannot read the figures of {arguments.report}: {error}")
    sys.exit(1)

print(f"level {report.get('name')}, workload power {total:.2f} mW, clock network {clock:.2f} mW")
if total > arguments.max_mw:
    print(f"FAIL power {total:.2f} mW, over {arguments.max_mw:.1f} mW")
    sys.exit(1)
print(f"PASS power {total:.2f} mW, at most {arguments.max_mw:.1f} mW")
