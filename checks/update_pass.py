#!/usr/bin/env python3
import json
import os
import re
import sys
import tomllib
from pathlib import Path

LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "phecda.limits.toml"
FIGURE = "update_cycles"


def verdict(passed, headline):
    print(("PASS " if passed else "FAIL ") + headline)
    sys.exit(0 if passed else 1)


def cycle_limit():
    with open(LIMITS, "rb") as file:
        goals = tomllib.load(file).get("goal", [])
    for goal in goals:
        if goal.get("figure") == "bench_" + FIGURE and "max" in goal:
            return goal["max"]
    verdict(False, f"update_pass no bench_{FIGURE} goal in {LIMITS}")


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else os.environ.get("SIGNOFF_OUT", "build/signoff/phecda"))
    limit = cycle_limit()
    figures = {}

    # BENCH LOG
    # The sustained run prints the largest PASS_CYCLES it read. A run that did not end in
    # BENCH PASS may have stopped before its last pass, so its figure is not taken.
    log = out / "bench" / "run.test=sustained.log"
    if log.is_file():
        text = log.read_text(errors="replace")
        lines = [line.strip() for line in text.splitlines() if line.strip()]
        found = re.findall(rf"^FIGURE {FIGURE} (\S+)$", text, re.M)
        print(f"{log}: {len(found)} FIGURE {FIGURE} lines")
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            verdict(False, f"update_pass sustained run did not pass ({log})")
        if found:
            figures["log"] = float(found[-1])

    # SIGN-OFF FIGURES
    report = out / "report.json"
    if report.is_file():
        try:
            value = json.loads(report.read_text()).get("figures", {}).get("bench_" + FIGURE)
        except json.JSONDecodeError as error:
            verdict(False, f"update_pass {report} unreadable: {error}")
        print(f"{report}: bench_{FIGURE} {value}")
        if value is not None:
            figures["report"] = float(value)

    if not figures:
        verdict(False, f"update_pass no {FIGURE} figure under {out}")
    if len(set(figures.values())) > 1:
        verdict(False, f"update_pass log and report disagree: {figures}")

    cycles = next(iter(figures.values()))
    verdict(cycles <= limit, f"update_pass {cycles:.0f} cycles (limit {limit})")


if __name__ == "__main__":
    main()
