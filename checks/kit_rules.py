"""The kit's recommended rule TM2.bR on a GDS: TopMetal2 lines at least 5.0 um apart where one
of them is wider than 5.0 um and they run side by side for more than 50.0 um. The sign-off DRC
run executes the deck's TM2.bR but reports no marker where the layout breaks the rule.

Two parts, and both must find nothing:
- the kit's KLayout deck, its TopMetal2 table with recommended rules on (TM2.a, TM2.b, TM2.bR);
- the rule measured as its text says, on the merged TopMetal2 drawing of the whole chip: every
  pair of facing edges closer than 5.0 um with a projection over 50.0 um, kept where the line
  on either side is wider than 5.0 um there. With KLayout 0.30.8 the deck's TM2.bR, a
  separation from the wide part of the same layer, finds no marker between two 10 um lines
  4 um apart, so the deck alone is no proof.

PASS only when the deck ran, wrote its marker database, that database holds no marker, and the
measurement finds no pair. Any other outcome (a missing GDS or deck, a crash, a time-out, an
unread database) fails.
"""
import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--table", action="append", default=[])
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()
tables = args.table or ["topmetal2"]

deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for path, what in ((Path(args.gds), "GDS"), (deck, "kit deck")):
    if not path.is_file():
        print(f"FAIL kit_rules: {what} {path} is missing")
        sys.exit(1)

command = [sys.executable, str(deck), f"--path={args.gds}", f"--topcell={args.top}", f"--run_dir={out}"]
command += [f"--table={table}" for table in tables]
print("command:", " ".join(command))
start = time.time()
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout)
except subprocess.TimeoutExpired:
    print(f"FAIL kit_rules: the deck ran past {args.timeout} s")
    sys.exit(1)
(out / "deck.log").write_text(result.stdout)
print(f"deck exit status {result.returncode} after {time.time() - start:.0f} s")
if "RECOMMENDED enabled: true" not in result.stdout:
    print("FAIL kit_rules: the deck's log does not say that recommended rules ran")
    sys.exit(1)

databases = sorted(out.glob("*.lyrdb"))
if result.returncode != 0 or not databases:
    print(result.stdout[-2000:])
    print(f"FAIL kit_rules: the deck ended with status {result.returncode} and {len(databases)} marker databases")
    sys.exit(1)

counts = {}
places = {}
for database in databases:
    try:
        root = ElementTree.parse(database).getroot()
    except ElementTree.ParseError as error:
        print(f"FAIL kit_rules: {database} cannot be read: {error}")
        sys.exit(1)
    items = root.find("items")
    if items is None:
        print(f"FAIL kit_rules: {database} has no items section")
        sys.exit(1)
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        values = item.find("values")
        text = values.findtext("value") if values is not None else ""
        places.setdefault(rule, []).append(text)
    print(f"read {database.name}")

print(f"tables {', '.join(tables)}, recommended rules on")
for rule in sorted(counts):
    print(f"{rule} {counts[rule]} markers")
    for place in places[rule][:10]:
        print(f"  {place}")

# THE RULE AS WRITTEN
import klayout.db as kdb  # noqa: E402

SPACE, WIDE, RUN = 5.0, 5.0, 50.0
layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    print(f"FAIL kit_rules: no cell {args.top} in {args.gds}")
    sys.exit(1)
unit = lambda value: int(round(value / layout.dbu))  # noqa: E731
metal = kdb.Region(top.begin_shapes_rec(layout.layer(134, 0)))
metal.merge()
if metal.is_empty():
    print("FAIL kit_rules: no TopMetal2 (134/0) drawn")
    sys.exit(1)
wide = metal.sized(-unit(WIDE / 2)).sized(unit(WIDE / 2))
pairs = metal.space_check(unit(SPACE), False, kdb.Metrics.Projection, None, unit(RUN) + 1, None)


def wide_behind(edge, other):
    """Whether the line behind edge, on the side away from other, is wider than WIDE there."""
    middle = kdb.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    facing = kdb.Point((other.p1.x + other.p2.x) // 2, (other.p1.y + other.p2.y) // 2)
    step = 10
    if edge.dx() == 0:
        probe = kdb.Point(middle.x + (step if middle.x > facing.x else -step), middle.y)
    else:
        probe = kdb.Point(middle.x, middle.y + (step if middle.y > facing.y else -step))
    return not (kdb.Region(kdb.Box(probe, probe).enlarged(1, 1)) & wide).is_empty()


found = []
for pair in pairs.each():
    if wide_behind(pair.first, pair.second) or wide_behind(pair.second, pair.first):
        centre = pair.bbox().center()
        found.append(f"({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f}) space {pair.distance() * layout.dbu:.2f} um")
print(f"TopMetal2 measured: {pairs.count()} facing pairs under {SPACE} um over more than {RUN} um, "
      f"{len(found)} beside a line wider than {WIDE} um")
for place in found:
    print(f"  TM2.bR measured at {place}")
if found:
    counts["TM2.bR (measured)"] = len(found)

total = sum(counts.values())
if total:
    print(f"FAIL kit_rules: {total} markers ({', '.join(f'{rule} {count}' for rule, count in sorted(counts.items()))})")
    sys.exit(1)
print(f"PASS kit_rules: 0 markers in table {', '.join(tables)} with recommended rules, TM2.bR measured 0 pairs")
