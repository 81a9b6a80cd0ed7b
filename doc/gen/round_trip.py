#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys
import tomllib

CORNERS = ("slow", "typ", "fast")
STAGES = ("request", "bank", "sram_in", "sram_read", "return")
BANKS = 8
PORTS = 4
ROUND_TRIP = 6

STAGE_CYCLES = {
    "request": "0 to 1",
    "bank": "1 to 4",
    "sram_in": "1 to 2, 4 to 5",
    "sram_read": "2 to 3",
    "return": "4 to 5",
}


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    with open(path) as stream:
        return stream.read().splitlines()


def ns_text(value):
    return f"{value:.1f}" if value == round(value, 1) else f"{value:g}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


# BANK SLACK
# One table per corner, as checks/bank_slack.tcl writes it. Every line must be one of its
# known forms.
def bank_slack(folder, corner):
    path = os.path.join(folder, f"func.{corner}.txt")
    lines = read_lines(path)
    slacks = {}
    negative = []
    verdict = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if re.match(rf"^bank_slack func {corner} \(\S+\), slack in ns$", line):
            continue
        if re.match(r"^bank\s+stage\s+(setup\s+hold|check\s+slack\s+path)$", line):
            continue
        match = re.match(r"^(\d+)\s+(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if match:
            bank, stage, setup, hold = match.groups()
            if stage not in STAGES:
                raise Failure(f"{path}:{number}: unknown stage {stage}")
            slacks[(int(bank), stage)] = (float(setup), float(hold))
            continue
        match = re.match(r"^(\d+)\s+(\w+)\s+(setup|hold)\s+(-?[\d.]+)\s+(\S+) -> (\S+)$", line)
        if match:
            negative.append(match.groups())
            continue
        match = re.match(rf"^(PASS|FAIL) bank_slack func {corner}: (.*)$", line)
        if match and number == len(lines):
            verdict = match.groups()
            continue
        raise Failure(f"{path}:{number}: cannot parse {line!r}")
    if verdict is None:
        raise Failure(f"{path} has no verdict line")
    if verdict[1].startswith("cannot run"):
        raise Failure(f"{path}: the check did not run ({verdict[1]})")
    missing = [(bank, stage) for bank in range(BANKS) for stage in STAGES if (bank, stage) not in slacks]
    if missing:
        raise Failure(f"{path} lacks {len(missing)} bank stages, first {missing[0]}")
    return slacks, negative, verdict


# MEASURED ROUND TRIP
# The round-trip bench prints one line per port, with the cycle count of every bank (a range
# where reads differed) and the number of reads.
def measured(path):
    lines = read_lines(path)
    counts = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if re.match(r"^ROUND TRIP cycles from ", line):
            continue
        if re.match(r"^ROUND TRIP port(\s+bank\d)+\s+reads$", line):
            if len(re.findall(r"bank\d", line)) != BANKS:
                raise Failure(f"{path}:{number}: {line!r} does not name {BANKS} banks")
            continue
        match = re.match(r"^ROUND TRIP\s+(\d+)\s+(.*)$", line)
        if not match:
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
        cells = re.findall(r"\d+\s*-\s*\d+|\d+|-", match.group(2))
        if len(cells) != BANKS + 1 or re.sub(r"[\d\s-]", "", match.group(2)):
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
        counts[int(match.group(1))] = ([re.sub(r"\s", "", cell) for cell in cells[:BANKS]], cells[BANKS])
    if sorted(counts) != list(range(PORTS)):
        raise Failure(f"{path} gives ports {sorted(counts)}, not 0 to {PORTS - 1}")
    return counts


# A level's configuration names its workload run and includes the limits file that holds the
# cycle bound. Its paths count from the project's root.
def level_settings(config):
    root = os.path.dirname(os.path.dirname(os.path.abspath(config)))
    try:
        with open(config, "rb") as stream:
            level = tomllib.load(stream)
        includes = level.get("include", [])
        goals = []
        for name in [includes] if isinstance(includes, str) else includes:
            with open(os.path.join(root, name), "rb") as stream:
                goals += tomllib.load(stream).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{config} unreadable: {error}")
    run = level.get("power", {}).get("workload")
    if not run:
        raise Failure(f"{config} names no workload run")
    for goal in goals:
        if goal.get("figure") == "bench_update_cycles" and "max" in goal:
            return run, goal["max"]
    raise Failure(f"the limits of {config} have no bench_update_cycles goal")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--grade", required=True, type=int, help="speed grade of the run in MHz")
    parser.add_argument("--bank-slack", required=True, help="bank_slack tables of the same run")
    parser.add_argument("--level", required=True, help="the level's sign-off configuration")
    parser.add_argument("--round-trip", required=True,
                        help="table of the round-trip bench, or 'none' while it has not run")
    parser.add_argument("--commit", required=True, help="commit whose flow the run judged")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # INPUTS
    tables = {corner: bank_slack(args.bank_slack, corner) for corner in CORNERS}
    counts = None if args.round_trip == "none" else measured(args.round_trip)
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        raise Failure(f"{report_path} not found")
    try:
        report = json.load(open(report_path))
    except json.JSONDecodeError as error:
        raise Failure(f"{report_path} unreadable: {error}")
    period = report.get("figures", {}).get("period_clk_core_ns")
    if period is None:
        raise Failure(f"{report_path} has no period_clk_core_ns figure")
    if round(1000.0 / period) != args.grade:
        raise Failure(f"{report_path} times clk_core at {period} ns, not at the {args.grade} MHz grade")
    update_cycles = report.get("figures", {}).get("bench_update_cycles")
    if update_cycles is None:
        raise Failure(f"{report_path} has no bench_update_cycles figure")
    bench_items = {item["name"]: item for item in report.get("checks", {}).get("bench", {}).get("items", [])}
    run, limit = level_settings(args.level)
    sustained = bench_items.get(f"run/{run}")
    if sustained is None:
        raise Failure(f"{report_path} has no result of the bench run {run}")

    # DOCUMENT
    run_name = os.path.normpath(args.signoff)
    checks_name = os.path.normpath(args.bank_slack)
    title = f"Phecda-DSP round trip and update pass at {args.grade} MHz"
    lines = [
        title,
        "=" * len(title),
        "",
        "An RDCLR from any crossbar port to any histogram bank must return in exactly",
        f"{ROUND_TRIP} core cycles on an idle crossbar, and the update pass must end within",
        f"{limit:,.0f} core cycles of the end of the exposure. This sheet gives the timing slack",
        "behind every stage of the round trip, the cycle counts measured in simulation and the",
        f"update-pass count of the workload run, for the {args.grade} MHz grade (``clk_core`` at",
        f"{ns_text(period)} ns). It is generated by ``make docs`` and is not edited by hand. The command",
        "was::",
        "",
        "   python3 " + shlex.join(sys.argv),
        "",
        f"- Sign-off run: ``{run_name}``, flow of commit {args.commit}",
        f"- Bank slack tables of that run: ``{checks_name}``",
        f"- Round-trip bench table: {'not yet run' if counts is None else '``' + args.round_trip + '``'}",
        "",
        "Stage slack",
        "-----------",
        "",
        "The own check ``bank_slack`` times each stage of the uncontended round trip for",
        "every bank at the three corners in the functional mode (Phecda-DSP verification,",
        "Bank round trip). A stage spans the cycles below, counted from the port request",
        "register (cycle 0) to the port response register (cycle 6). The last step, from the",
        "return register at the crossbar centre to the port response register, is common to",
        "all banks and is timed by sign-off only.",
        "",
    ]
    lines += table(["Stage", "Cycles", "Paths"], [
        ["``request``", STAGE_CYCLES["request"], "crossbar registers to bank registers and clock gate enable"],
        ["``bank``", STAGE_CYCLES["bank"], "bank registers to bank registers and clock gate enable"],
        ["``sram_in``", STAGE_CYCLES["sram_in"], "any register to the SRAM address, data, mask and enable pins"],
        ["``sram_read``", STAGE_CYCLES["sram_read"], "SRAM clock through ``A_DOUT`` to the DOUT register"],
        ["``return``", STAGE_CYCLES["return"], "bank registers to crossbar registers"],
    ]) + [""]

    verdicts = [[corner, tables[corner][2][0].lower(), tables[corner][2][1]] for corner in CORNERS]
    lines += table(["Corner", "Result", "Check's summary"], verdicts) + [""]

    rows = []
    for bank in range(BANKS):
        for stage in STAGES:
            setups = [f"{tables[corner][0][(bank, stage)][0]:.3f}" for corner in CORNERS]
            holds = [f"{tables[corner][0][(bank, stage)][1]:.3f}" for corner in CORNERS]
            rows.append([str(bank), f"``{stage}``"] + setups + holds)
    lines += ["Slack is in ns.", ""]
    lines += table(["Bank", "Stage", "Setup slow", "Setup typ", "Setup fast",
                    "Hold slow", "Hold typ", "Hold fast"], rows) + [""]

    negative = [[corner] + list(item[:4]) + [f"``{item[4]}`` to ``{item[5]}``"]
                for corner in CORNERS for item in tables[corner][1]]
    if negative:
        lines += ["Negative slacks:", ""]
        lines += table(["Corner", "Bank", "Stage", "Check", "Slack (ns)", "Path"], negative) + [""]

    # A clearly marked place for the bench's table, filled when its output is given.
    lines += ["Measured round trip", "-------------------", ""]
    if counts is None:
        lines += [
            "Not yet run. The round-trip bench (``tests/round_trip``) drives RDCLRs from every",
            "port to every bank of the crossbar on an idle crossbar and prints the cycle count",
            "of each pair. Its table is filled in here when ``make docs`` is given its output",
            "(``ROUND_TRIP``).",
            "",
        ]
    else:
        exact = sum(1 for port in counts for cell in counts[port][0] if cell == str(ROUND_TRIP))
        lines += [
            "Cycles from the port request register to the port response register for an RDCLR",
            f"on an idle crossbar, from ``{args.round_trip}``. A range means that reads of one",
            f"pair differed. {exact} of {PORTS * BANKS} port and bank pairs take exactly {ROUND_TRIP} cycles.",
            "",
        ]
        rows = [[str(port)] + counts[port][0] + [counts[port][1]] for port in range(PORTS)]
        lines += table(["Port"] + [f"Bank {bank}" for bank in range(BANKS)] + ["Reads"], rows) + [""]

    lines += [
        "Update pass",
        "-----------",
        "",
        f"The workload run ``{run}`` keeps both lanes at full rate over three frames and",
        "reports the longest ``PASS_CYCLES`` it read, from the end of the exposure to the end of",
        "the pass, as sign-off's figure ``bench_update_cycles``.",
        "",
    ]
    lines += table(["Figure", "Measured", "Limit", "Workload run"], [
        ["``bench_update_cycles``", f"{update_cycles:,.0f} cycles", f"{limit:,.0f} cycles",
         f"{sustained['status']} ({sustained.get('text', '')})"],
    ]) + [""]

    temporary = args.out + ".part"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(temporary, args.out)
    print(f"PASS round_trip: {args.out} from {run_name} and {checks_name}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL round_trip: {failure}")
        sys.exit(1)
