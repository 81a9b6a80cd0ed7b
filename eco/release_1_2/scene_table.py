"""Worst setup and hold path of each mode and corner, base against ECO, from the corner reports."""
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])


def worst_path(path):
    """Start point, end point and slack of the first path in a report_checks file."""
    text = path.read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", text, re.M)
    if not (start and end and slack):
        raise SystemExit(f"FAIL: no path in {path}")
    return start.group(1), end.group(1), float(slack.group(1))


print(f"{'mode':8} {'corner':6} {'check':6} {'base ns':>8} {'eco ns':>8} {'change':>8}  worst path after the ECO")
for mode in ("func", "shift", "capture"):
    for corner in ("slow", "typ", "fast"):
        for check in ("setup", "hold"):
            base = worst_path(folder / f"base.{mode}.{corner}.{check}.txt")
            eco = worst_path(folder / f"eco.{mode}.{corner}.{check}.txt")
            print(f"{mode:8} {corner:6} {check:6} {base[2]:8.3f} {eco[2]:8.3f} {eco[2] - base[2]:+8.3f}  {eco[0]} -> {eco[1]}")
            if base[:2] != eco[:2]:
                print(f"{'':31} base path: {base[0]} -> {base[1]}")
