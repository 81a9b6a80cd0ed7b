#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURE = "update_cycles"


def verdict(passed, headline):
    print(("PASS " if passed else "FAIL ") + headline)
    sys.exit(0 if passed else 1)


# LEVEL
# A level's configuration names its workload run, whose figure sign-off takes, and includes
# the limits file that holds the cycle bound. Its paths count from the project's root.
def level_settings(config):
    root = Path(config).resolve().parent.parent
    try:
        with open(config, "rb") as file:
            level = tomllib.load(file)
        includes = level.get("include", [])
        goals = []
        for name in [includes] if isinstance(includes, str) else includes:
            with open(root / name, "rb") as file:
                goals += tomllib.load(file).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        verdict(False, f"update_pass {config} unreadable: {error}")
    run = level.get("power", {}).get("workload")
    if not run:
        verdict(False, f"update_pass {config} names no workload run")
    for goal in goals:
        if goal.get("figure") == "bench_" + FIGURE and "max" in goal:
            return run, goal["max"]
    verdict(False, f"update_pass no bench_{FIGURE} goal in the limits of {config}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off run folder")
    parser.add_argument("--level", required=True, help="the level's sign-off configuration")
    args = parser.parse_args()
    out = Path(args.signoff)
    run, limit = level_settings(args.level)
    figures = {}

    # BENCH LOG
    # The sustained run prints the largest PASS_CYCLES it read. A run that did not end in
    # BENCH PASS may have stopped before its last pass, so its figure is not taken.
    log = out / "bench" / f"run.{run}.log"
    if not log.is_file():
        verdict(False, f"update_pass no log of the run {run} in {out / 'bench'}")
    text = log.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    found = re.findall(rf"^FIGURE {FIGURE} (\S+)$", text, re.M)
    print(f"{log}: {len(found)} FIGURE {FIGURE} lines")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        verdict(False, f"update_pass {run} did not pass ({log})")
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
    verdict(cycles <= limit, f"update_pass {cycles:.0f} cycles in {run} (limit {limit})")


if __name__ == "__main__":
    main()
