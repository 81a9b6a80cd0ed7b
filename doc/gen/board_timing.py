#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift", "capture")
HERE = os.path.dirname(os.path.abspath(__file__))

LANE0 = r"lane0_data\[\d+\]"
LANE1 = r"lane1_data\[\d+\]"
SCAN_IN = r"lane[01]_data\[[0-3]\]"
DEPTH = r"depth_data\[\d+\]|depth_valid"
CUT_SYNCHRONIZED = "cut, synchronized on chip"
CUT_LEVEL = "cut, read as a level"

# INTERFACES
# Each row names its ports (a regular expression), the clock edge that captures them, the
# specification's budget at the pads and the SDC constraint that stands for it. A check is
# a set of timer roles, or a reason why the SDC does not time it. Delays are min and max in
# ns, and are compared with the run's SDC.
ROWS = [
    dict(mode="func", interface="Lane 0 data, rising edge", ports=LANE0, clock="lane0_clk", edge="rise",
         budget="stable 3.0 ns before to 3.0 ns after the edge", delays=(3.0, 7.0),
         setup={"setup"}, hold={"hold"}),
    dict(mode="func", interface="Lane 0 data, falling edge", ports=LANE0, clock="lane0_clk", edge="fall",
         budget="stable 3.0 ns before to 3.0 ns after the edge", delays=(3.0, 7.0),
         setup={"setup"}, hold={"hold"}),
    dict(mode="func", interface="Lane 1 data, rising edge", ports=LANE1, clock="lane1_clk", edge="rise",
         budget="stable 3.0 ns before to 3.0 ns after the edge", delays=(3.0, 7.0),
         setup={"setup"}, hold={"hold"}),
    dict(mode="func", interface="Lane 1 data, falling edge", ports=LANE1, clock="lane1_clk", edge="fall",
         budget="stable 3.0 ns before to 3.0 ns after the edge", delays=(3.0, 7.0),
         setup={"setup"}, hold={"hold"}),
    dict(mode="func", interface="Depth port, data and valid", ports=DEPTH, clock="depth_clk", edge="rise",
         budget="within 1.5 ns of depth_clk, 8 pF", delays=(1.5, -1.5),
         setup={"output setup"}, hold={"output hold"}),
    dict(mode="func", interface="Ring input", ports=r"ring_in", clock="ring_clk", edge="rise",
         budget="40 ns input delay of 100 ns", delays=(0.0, 40.0),
         setup={"setup"}, hold={"hold"}),
    dict(mode="func", interface="Ring output", ports=r"ring_out", clock="ring_clk", edge="rise",
         budget="50 ns output delay of 100 ns", delays=(0.0, 50.0),
         setup={"output setup"}, hold={"output hold"}),
    dict(mode="func", interface="frame_start", ports=r"frame_start", clock="clk_core", edge="rise",
         budget="asynchronous, each level at least 3 core cycles", delays=None,
         constraint="set_max_delay {bound} ns to its synchronizer",
         setup={"setup"}, hold=CUT_SYNCHRONIZED),
    dict(mode="func", interface="frame_done", ports=r"frame_done", clock="-", edge="-",
         budget="level, no clock relation", delays=None,
         constraint="set_max_delay {bound} ns to the pad",
         setup={"setup"}, hold=CUT_LEVEL),
    dict(mode="func", interface="rst_n", ports=r"rst_n", clock=None, edge=None,
         budget="asynchronous assertion, at least 200 ns low", delays=None,
         constraint="set_max_delay {bound} ns to its synchronizers",
         setup={"setup", "recovery"}, hold=CUT_SYNCHRONIZED),
    dict(mode="shift", interface="Scan inputs", ports=SCAN_IN, clock="clk_core", edge=None,
         budget="change 0 to 20 ns after the clk_core edge, 40 ns period", delays=(0.0, 20.0),
         setup={"setup"}, hold={"hold"}),
    dict(mode="shift", interface="Other tester inputs", ports=r"lane[01]_data\[([4-9]|1[01])\]|frame_start|ring_in",
         clock="clk_core", edge=None,
         budget="change 0 to 20 ns after the clk_core edge, 40 ns period", delays=(0.0, 20.0),
         setup={"setup"}, hold={"hold"}),
    dict(mode="shift", interface="Scan outputs", ports=r"depth_data\[\d+\]", clock="clk_core", edge=None,
         budget="strobed 20 ns after the clk_core edge", delays=(0.0, 20.0),
         setup={"output setup"}, hold={"output hold"}),
    dict(mode="shift", interface="Other tester outputs", ports=r"depth_valid|depth_clk|frame_done|ring_out",
         clock="clk_core", edge=None,
         budget="strobed 20 ns after the clk_core edge", delays=(0.0, 20.0),
         setup={"output setup"}, hold={"output hold"}),
    dict(mode="capture", interface="Tester inputs", ports=r"lane[01]_data\[\d+\]|frame_start|ring_in",
         clock="clk_core", edge=None,
         budget="change 10 to 20 ns after the clk_core edge, 40 ns period", delays=(10.0, 20.0),
         setup={"setup"}, hold={"hold"}),
    dict(mode="capture", interface="Tester outputs", ports=r"depth_data\[\d+\]|depth_valid|depth_clk|frame_done|ring_out",
         clock="clk_core", edge=None,
         budget="strobed within 20 ns of the clk_core edge", delays=(0.0, 20.0),
         setup={"output setup"}, hold={"output hold"}),
]

CHECK_NAMES = {
    frozenset({"setup", "recovery"}): "recovery, max delay",
    frozenset({"recovery"}): "recovery",
    frozenset({"removal"}): "removal",
}

MODE_TITLES = {
    "func": "Functional mode",
    "shift": "Scan shift",
    "capture": "Scan capture",
}


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    with open(path) as stream:
        return stream.read().splitlines()


# RUN'S SDC
# write_sdc splits long commands over lines that end in a backslash.
def sdc_commands(path):
    commands = []
    current = ""
    for line in read_lines(path):
        current += line.rstrip("\\").strip() + " "
        if not line.endswith("\\"):
            if current.strip() and not current.startswith("#"):
                commands.append(current.strip())
            current = ""
    return commands


def port_delays(commands, kind):
    delays = {}
    pattern = re.compile(rf"^{kind} (-?[\d.]+) -clock \[get_clocks \{{(\S+)\}}\](.*)\[get_ports \{{(\S+)\}}\]$")
    for command in commands:
        if not command.startswith(kind + " "):
            continue
        match = pattern.match(command)
        if not match:
            raise Failure(f"cannot parse {command!r}")
        value, clock, options, port = match.groups()
        side = "min" if "-min" in options else "max" if "-max" in options else None
        if side is None:
            raise Failure(f"{command!r} gives neither -min nor -max")
        delays.setdefault(port, {}).setdefault(side, set()).add(float(value))
    return delays


def board_model(commands):
    cells = set()
    loads = set()
    for command in commands:
        if command.startswith("set_driving_cell "):
            match = re.search(r"-lib_cell (\S+)", command)
            if not match:
                raise Failure(f"cannot parse {command!r}")
            cells.add(match.group(1))
        elif command.startswith("set_load "):
            match = re.match(r"set_load -pin_load ([\d.]+) ", command)
            if not match:
                raise Failure(f"cannot parse {command!r}")
            loads.add(float(match.group(1)) / 1000.0)
    if not cells or not loads:
        raise Failure("the SDC sets no driving cell or no load")
    return cells, loads


# The bound of each asynchronous port follows the speed grade, so it is read from the run.
def port_bounds(commands):
    bounds = {}
    for command in commands:
        if not command.startswith("set_max_delay "):
            continue
        value = float(command.split()[-1])
        for port in re.findall(r"\[get_ports \{(\S+?)\}\]", command):
            bounds.setdefault(port, set()).add(value)
    return bounds


# SPEED GRADE
# The grade of a run is that of its functional core clock, which sign-off reports as a figure.
def run_grade(report_path, grade):
    try:
        with open(report_path) as stream:
            period = json.load(stream).get("figures", {}).get("period_clk_core_ns")
    except (OSError, json.JSONDecodeError) as error:
        raise Failure(f"{report_path} unreadable: {error}")
    if period is None:
        raise Failure(f"{report_path} has no period_clk_core_ns figure")
    if round(1000.0 / period) != grade:
        raise Failure(f"{report_path} times clk_core at {period} ns, not at the {grade} MHz grade")
    return period


# SIGN-OFF'S OWN TABLE
# sta.tsv holds the worst path of every endpoint and its startpoint.
def signoff_slacks(path):
    slacks = {}
    for line in read_lines(path):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise Failure(f"{path}: cannot parse {line!r}")
        _, side, role, _, slack, end, start = fields
        key = (side, end, start)
        slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    if not slacks:
        raise Failure(f"{path} holds no slack")
    return slacks


# TIMING SESSION
def run_session(signoff, mode, corner, work, threads):
    folder = os.path.join(signoff, "timing", mode, corner)
    out = os.path.join(work, f"{mode}.{corner}.tsv")
    environment = dict(os.environ,
                       BOARD_ODB=os.path.join(signoff, "layout", "final.odb"),
                       BOARD_SPEF=os.path.join(signoff, "parasitics", f"{corner}.spef"),
                       BOARD_SDC=os.path.join(folder, "effective.sdc"),
                       BOARD_CORNER=corner,
                       BOARD_OUT=out)
    log = os.path.join(work, f"{mode}.{corner}.log")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(HERE, "board_timing.tcl")]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"timing session {mode} {corner} did not run: {error}")
    lines = read_lines(out)
    if status != 0 or not lines or not lines[-1].startswith("PASS "):
        last = lines[-1] if lines else "no output"
        raise Failure(f"timing session {mode} {corner} failed ({last}), see {log}")
    paths = []
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 9:
            raise Failure(f"{out}: cannot parse {line!r}")
        port, direction, side, role, clock, edge, slack, end, start = fields
        paths.append(dict(port=port, direction=direction, side=side, role=role, clock=clock,
                          edge=edge, slack=float(slack), end=end, start=start))
    return paths


def cross_check(paths, slacks, mode, corner):
    compared = 0
    for path in paths:
        theirs = slacks.get((path["side"], path["end"], path["start"]))
        if theirs is None:
            continue
        compared += 1
        if abs(theirs - path["slack"]) > 0.001:
            raise Failure(f"{mode} {corner}: {path['start']} -> {path['end']} has {path['slack']:.4f} ns here "
                          f"and {theirs:.4f} ns in sign-off's table")
    if compared == 0:
        raise Failure(f"{mode} {corner}: no port path could be compared with sign-off's table")
    return compared


def select(paths, row, check):
    side = "max" if check == "setup" else "min"
    roles = row[check]
    chosen = []
    for path in paths:
        if path["side"] != side or path["role"] not in roles:
            continue
        if not re.fullmatch(row["ports"], path["port"]):
            continue
        if row["clock"] not in (None, "-") and path["clock"] != row["clock"]:
            continue
        if row["edge"] not in (None, "-") and path["edge"] != row["edge"]:
            continue
        chosen.append(path)
    return chosen


def check_delays(row, delays, mode):
    if row["delays"] is None:
        return
    ports = [port for port in delays if re.fullmatch(row["ports"], port)]
    if not ports:
        raise Failure(f"{mode}: the SDC sets no delay on {row['interface']}")
    low, high = row["delays"]
    for port in ports:
        if delays[port].get("min") != {low} or delays[port].get("max") != {high}:
            raise Failure(f"{mode}: {port} has delays {delays[port]} in the run's SDC, "
                          f"the sheet states min {low} and max {high} ns")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def slack_text(value):
    return f"{value:+.3f}"


def ns_text(value):
    return f"{value:.1f}" if value == round(value, 1) else f"{value:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--grade", required=True, type=int, help="speed grade of the run in MHz")
    parser.add_argument("--commit", required=True, help="commit whose flow the run judged")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True, help="folder for the timing sessions")
    parser.add_argument("--not-run", action="append", default=[], choices=MODES,
                        help="a mode that the run did not time, marked as not yet run")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for name in ("layout/final.odb", "report.json"):
        if not os.path.isfile(os.path.join(args.signoff, name)):
            raise Failure(f"{os.path.join(args.signoff, name)} not found")
    period = run_grade(os.path.join(args.signoff, "report.json"), args.grade)

    timed = [mode for mode in MODES if os.path.isdir(os.path.join(args.signoff, "timing", mode))]
    for mode in MODES:
        if mode not in timed and mode not in args.not_run:
            raise Failure(f"{args.signoff} holds no timing of mode {mode}")

    # SESSIONS
    results = {}
    models = {}
    compared = {}
    bounds = {}
    for mode in timed:
        for corner in CORNERS:
            folder = os.path.join(args.signoff, "timing", mode, corner)
            commands = sdc_commands(os.path.join(folder, "effective.sdc"))
            delays = {}
            delays.update(port_delays(commands, "set_input_delay"))
            delays.update(port_delays(commands, "set_output_delay"))
            for row in ROWS:
                if row["mode"] == mode:
                    check_delays(row, delays, mode)
            models[(mode, corner)] = board_model(commands)
            for port, values in port_bounds(commands).items():
                bounds.setdefault((mode, port), set()).update(values)
            slacks = signoff_slacks(os.path.join(folder, "sta.tsv"))
            paths = run_session(args.signoff, mode, corner, args.work, args.threads)
            compared[(mode, corner)] = cross_check(paths, slacks, mode, corner)
            results[(mode, corner)] = paths
            print(f"{mode} {corner}: {len(paths)} port paths, {compared[(mode, corner)]} agree with sign-off's table")

    # DOCUMENT
    run_name = os.path.normpath(args.signoff)
    title = f"Phecda-DSP board timing at {args.grade} MHz"
    lines = [
        title,
        "=" * len(title),
        "",
        "This sheet gives the slack at the pads of every interface in each mode and corner for",
        f"the {args.grade} MHz grade, at which ``clk_core`` runs at {ns_text(period)} ns in the functional",
        "mode. It is generated from one sign-off run by ``make docs`` and is not edited by hand.",
        "The command was::",
        "",
        "   python3 " + shlex.join(sys.argv),
        "",
        f"- Sign-off run: ``{run_name}``",
        f"- Flow of commit {args.commit}",
        "",
        "The figures are read by OpenSTA from the run's own database, parasitics and SDC",
        "(``layout/final.odb``, ``parasitics/CORNER.spef`` and ``timing/MODE/CORNER/effective.sdc``),",
        "with one corner loaded per session, propagated clocks, on-chip variation and the",
        "recovery, removal and clock gating checks enabled, as sign-off times them. Sign-off's",
        "own tables keep only the worst path of each endpoint, so the script lists every path",
        "from an input port and to an output port. Where an endpoint's worst path in",
        "sign-off's table starts at the same port, the two slacks must agree within 1 ps, and",
        "the script fails otherwise.",
        "",
        "Budgets are those of the interface specification (Pads, Sensor lanes, Depth port,",
        "Ring) and of the implementation plan (Timing budgets). The input and output delays",
        "shown are compared with the run's SDC, and the script fails on a difference. Slack",
        "is in ns and includes 0.26 ns of setup and 0.05 ns of hold uncertainty and the 5%",
        "derate on cells and nets.",
        "",
        "Drive and load",
        "--------------",
        "",
        "Every input is driven through a library buffer and every output carries a fixed",
        "load, standing in for the module board. The values below are read from the run's SDC.",
        "",
    ]
    model_rows = []
    for mode in MODES:
        corners = [corner for corner in CORNERS if (mode, corner) in models]
        if not corners:
            model_rows.append([mode, "not yet run", "not yet run"])
            continue
        cells = set().union(*(models[(mode, corner)][0] for corner in corners))
        loads = set().union(*(models[(mode, corner)][1] for corner in corners))
        model_rows.append([mode, ", ".join(f"``{cell}``" for cell in sorted(cells)),
                           ", ".join(f"{load:g} pF" for load in sorted(loads))])
    lines += table(["Mode", "Input driver", "Output load"], model_rows) + [""]

    header = ["Interface", "Clock, edge", "Budget at the pads", "Constraint", "Check",
              "slow", "typ", "fast", "Worst at"]
    for mode in MODES:
        title = MODE_TITLES[mode]
        lines += [title, "-" * len(title), ""]
        if not any((mode, corner) in results for corner in CORNERS):
            lines += [f"Not yet run. The sign-off run ``{run_name}`` did not time mode ``{mode}``,",
                      "so this section is empty until a run that does.", ""]
            continue
        rows = []
        for row in [row for row in ROWS if row["mode"] == mode]:
            if row["delays"] is None:
                found = set()
                for port in [port for (where, port) in bounds if where == mode]:
                    if re.fullmatch(row["ports"], port):
                        found |= bounds[(mode, port)]
                if len(found) != 1:
                    raise Failure(f"{mode}: {row['interface']} has the bounds {sorted(found)} in the run's SDC")
                constraint = row["constraint"].format(bound=ns_text(found.pop()))
            else:
                kind = "output" if row["setup"] & {"output setup"} else "input"
                constraint = f"{kind} delay min {row['delays'][0]:g}, max {row['delays'][1]:g} ns"
            edge = "falling" if row["edge"] == "fall" else "rising"
            if row["clock"] == "-":
                clock = "none"
            elif row["clock"] is None:
                clock = f"each domain's clock, {edge}"
            else:
                clock = f"``{row['clock']}``, {edge}"
            for check in ("setup", "hold"):
                cells = []
                worst = None
                if isinstance(row[check], str):
                    cells = [row[check]] * 3
                else:
                    for corner in CORNERS:
                        chosen = select(results[(mode, corner)], row, check)
                        if not chosen:
                            raise Failure(f"{mode} {corner}: no {check} path for {row['interface']}")
                        path = min(chosen, key=lambda item: item["slack"])
                        cells.append(slack_text(path["slack"]))
                        if worst is None or path["slack"] < worst["slack"]:
                            worst = path
                at = f"``{worst['port']}``" if worst else ""
                label = CHECK_NAMES.get(frozenset(row[check]), check) if isinstance(row[check], set) else check
                first = [row["interface"], clock, row["budget"], constraint] if check == "setup" else [""] * 4
                rows.append(first + [label] + cells + [at])
        lines += table(header, rows) + [""]
        counts = ", ".join(f"{compared[(mode, corner)]} at {corner.split('_')[0]}" for corner in CORNERS)
        lines += [f"Port paths checked against sign-off's table: {counts}.", ""]

    lines += [
        "Notes",
        "-----",
        "",
        "- The depth port's data and clock leave on the same ``clk_core`` edge, so its setup",
        "  and hold are the 1.5 ns window around the rising edge of ``depth_clk`` at the pads.",
        "  The receiver samples on the falling edge, half a ``depth_clk`` period later.",
        "- ``frame_start`` and ``rst_n`` are synchronized on chip, so only their delay to the",
        "  synchronizers is bounded, and ``frame_done`` is a level that the host reads without",
        "  a clock. Their hold is cut in the SDC.",
        "- In scan shift and capture ``rst_n`` is held high by the tester and is not timed.",
        "- The lane and ring clock pads reach nothing in test mode, where ``clk_core`` clocks",
        "  every domain.",
        "",
    ]

    temporary = args.out + ".part"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(temporary, args.out)
    print(f"PASS board_timing: {args.out} from {run_name}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL board_timing: {failure}")
        sys.exit(1)
