#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT_PS = 20.0
SESSIONS = 3
THREADS = 4


class Missing(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is not a number")


def lines_of(path):
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    return path.read_text().splitlines()


def corner_libraries(setup):
    found = re.search(r"set corner_cells \{([^}]*)\}", setup.read_text())
    if not found:
        raise Missing(f"{setup} has no corner_cells")
    words = found.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


# sign-off

def signoff_figures(folder, modes, corners, main_mode):
    report = folder / "report.json"
    if not report.is_file():
        raise Missing(f"{report} does not exist")
    try:
        figures = json.loads(report.read_text()).get("figures", {})
    except json.JSONDecodeError as problem:
        raise Missing(f"{report} cannot be read ({problem})")

    def figure(key):
        if key not in figures or not isinstance(figures[key], (int, float)):
            raise Missing(f"{folder}/report.json has no figure {key}")
        return float(figures[key])

    worst = {}
    for mode in modes:
        for corner, library in corners.items():
            worst[mode, corner] = (figure(f"setup_slack_{mode}_{library}_ns"),
                                   figure(f"hold_slack_{mode}_{library}_ns"))

    endpoints = {}
    sinks = {}
    for corner, library in corners.items():
        facts = folder / "timing" / main_mode / library / "sta.tsv"
        rows = [line.split("\t") for line in lines_of(facts)]
        if not rows or rows[-1] != ["end"]:
            raise Missing(f"{facts} is cut short (no end line)")
        for row in rows:
            if row[0] == "slack" and row[1] == "max" and corner == "slow":
                if len(row) != 7:
                    raise Missing(f"{facts}: cannot read '{' '.join(row)}'")
                name = row[5]
                slack = number(row[4], facts)
                if name not in endpoints or slack < endpoints[name][0]:
                    endpoints[name] = (slack, row[2])
            elif row[0] == "sink":
                if len(row) != 4:
                    raise Missing(f"{facts}: cannot read '{' '.join(row)}'")
                sinks.setdefault((corner, row[1]), []).append(number(row[3], facts))
        if not any(key[0] == corner for key in sinks):
            raise Missing(f"{facts} lists no clock sinks")
    if not endpoints:
        raise Missing(f"sign-off lists no setup endpoint in {main_mode} at {corners['slow']}")
    ranked = sorted(endpoints.items(), key=lambda item: (item[1][0], item[0]))[:10]

    clocks = {}
    for (corner, clock), values in sinks.items():
        clocks[corner, clock] = (len(values), max(values), max(values) - min(values))
    for corner in corners:
        values = [value for (where, _), times in sinks.items() if where == corner for value in times]
        clocks[corner, "both"] = (len(values), max(values), max(values) - min(values))
    headline = (figure("clock_latency_ns"), figure("clock_skew_ns"))
    return worst, ranked, clocks, headline


# flow

def run_sessions(args, modes, corners, endpoint_file):
    work = args.work
    environment = dict(os.environ, BLOCK_DIR=f"flow/{args.design}", FLOW_DIR="flow", BUILD_DIR=str(work),
                       NUM_THREADS=str(THREADS), CORR_DB=args.db, CORR_SPEF=args.spef,
                       CORR_ENDPOINTS=str(endpoint_file))

    def session(job):
        mode, corner = job
        log = work / f"{mode}.{corner}.log"
        with log.open("w") as output:
            command = ["openroad", "-no_init", "-exit", "-threads", str(THREADS), "scripts/correlation.tcl"]
            result = subprocess.run(command, env=dict(environment, CORR_MODES=mode, CORR_CORNER=corner),
                                    stdout=output, stderr=subprocess.STDOUT, cwd=args.root)
        return job, result.returncode, log

    jobs = [(mode, corner) for corner in corners for mode in modes]
    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        for (mode, corner), code, log in pool.map(session, jobs):
            if code != 0:
                raise Missing(f"the {mode} session at {corner} ended with exit code {code} (see {log})")


def flow_figures(work, modes, corners, main_mode):
    worst = {}
    endpoints = {}
    named = {}
    for mode in modes:
        for corner, library in corners.items():
            log = work / f"{mode}.{corner}.log"
            ended = False
            for line in lines_of(log):
                words = line.split()
                if not words or words[0] != "correlation":
                    continue
                if words[1] == "worst" and len(words) == 9:
                    if words[4] != library:
                        raise Missing(f"{log} timed {words[4]}, sign-off's corner is {library}")
                    worst[mode, corner] = (number(words[6], log), number(words[8], log))
                elif words[1] == "endpoint" and len(words) == 7:
                    if mode == main_mode and corner == "slow":
                        endpoints[words[6]] = number(words[4], log)
                elif words[1] == "named" and len(words) == 6:
                    if mode == main_mode and corner == "slow":
                        named[words[5]] = None if words[4] == "none" else number(words[4], log)
                elif words[1] == "end":
                    ended = True
                else:
                    raise Missing(f"{log}: cannot read '{line}'")
            if (mode, corner) not in worst or not ended:
                raise Missing(f"{log} has no worst slack or is cut short")
    return worst, endpoints, named


def clock_report_figures(path, corners):
    clocks = {}
    verdicts = set()
    corner = None
    for line in lines_of(path):
        found = re.match(r"^corner (\S+) \(", line)
        if found:
            corner = found.group(1)
            continue
        found = re.match(r"^(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if found and corner is not None:
            name, count, _, latest, skew = found.groups()
            clocks[corner, name] = (int(count), number(latest, path), number(skew, path))
            continue
        found = re.match(r"^verdict (\S+) (PASS|FAIL) insertion ", line)
        if found:
            if found.group(1) != corner:
                raise Missing(f"{path}: verdict for {found.group(1)} inside the {corner} block")
            verdicts.add(corner)
            corner = None
    for corner in corners:
        if corner not in verdicts or (corner, "both") not in clocks:
            raise Missing(f"{path} has no figures for the {corner} corner")
    return clocks


# table

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# in ps, rounded so that no difference prints as -0.0
def apart(flow, signoff):
    return round((flow - signoff) * 1000.0, 1) + 0.0


def mark(*differences):
    return "yes" if any(abs(value) > LIMIT_PS for value in differences) else "no"


def main():
    parser = argparse.ArgumentParser(description="flow against sign-off, one final database")
    parser.add_argument("--signoff", required=True, type=Path,
                        help="sign-off output folder, such as build/signoff/izola_rms")
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--spef", required=True, help="SPEF prefix of the flow's extraction, read as PREFIX.CORNER.spef")
    parser.add_argument("--modes", required=True, help="modes, main mode first, such as 'func shift'")
    parser.add_argument("--clock-report", required=True, type=Path, help="saved output of scripts/clock_report.tcl")
    parser.add_argument("--work", required=True, type=Path, help="folder for the session logs")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText written here")
    parser.add_argument("--design", default="izola_rms")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--no-run", action="store_true", help="read the session logs already in the work folder")
    args = parser.parse_args()
    args.work = args.work.resolve()
    modes = args.modes.split()
    main_mode = modes[0]

    try:
        if not args.signoff.is_dir():
            raise Missing(f"sign-off folder {args.signoff} does not exist")
        corners = corner_libraries(Path(args.root) / "flow" / args.design / "setup.tcl")
        signoff_worst, signoff_ends, signoff_clocks, headline = signoff_figures(args.signoff, modes, corners, main_mode)
        flow_clocks = clock_report_figures(args.clock_report, corners)

        args.work.mkdir(parents=True, exist_ok=True)
        endpoint_file = args.work / "endpoints.txt"
        if not args.no_run:
            endpoint_file.write_text("".join(f"{name}\n" for name, _ in signoff_ends))
            run_sessions(args, modes, corners, endpoint_file)
        flow_worst, flow_ends, flow_named = flow_figures(args.work, modes, corners, main_mode)

        worst_rows = []
        for mode in modes:
            for corner in corners:
                flow_setup, flow_hold = flow_worst[mode, corner]
                signoff_setup, signoff_hold = signoff_worst[mode, corner]
                setup_apart = apart(flow_setup, signoff_setup)
                hold_apart = apart(flow_hold, signoff_hold)
                worst_rows.append([mode, corner, f"{flow_setup:.3f}", f"{signoff_setup:.3f}", f"{setup_apart:+.1f}",
                                   f"{flow_hold:.3f}", f"{signoff_hold:.3f}", f"{hold_apart:+.1f}",
                                   mark(setup_apart, hold_apart)])

        end_rows = []
        for rank, (name, (signoff_slack, check)) in enumerate(signoff_ends, 1):
            if flow_named.get(name) is None:
                raise Missing(f"the flow has no setup slack at sign-off's endpoint {name}")
            difference = apart(flow_named[name], signoff_slack)
            end_rows.append([str(rank), f"``{name}``", check, f"{flow_named[name]:.3f}", f"{signoff_slack:.3f}",
                             f"{difference:+.1f}", mark(difference)])
        shared = len(set(flow_ends) & {name for name, _ in signoff_ends})

        clock_rows = []
        for corner in corners:
            names = {name for where, name in signoff_clocks if where == corner}
            for clock in sorted(names, key=lambda name: (name == "both", name)):
                if (corner, clock) not in flow_clocks:
                    raise Missing(f"{args.clock_report} has no {clock} row at the {corner} corner")
                flow_count, flow_latest, flow_skew = flow_clocks[corner, clock]
                signoff_count, signoff_latest, signoff_skew = signoff_clocks[corner, clock]
                latest_apart = apart(flow_latest, signoff_latest)
                skew_apart = apart(flow_skew, signoff_skew)
                clock_rows.append([corner, clock, f"{flow_count} / {signoff_count}",
                                   f"{flow_latest:.3f}", f"{signoff_latest:.3f}", f"{latest_apart:+.1f}",
                                   f"{flow_skew:.3f}", f"{signoff_skew:.3f}", f"{skew_apart:+.1f}",
                                   mark(latest_apart, skew_apart)])
    except Missing as problem:
        print(f"FAIL correlation: {problem}")
        return 1

    text = ["Worst slack", "~~~~~~~~~~~", "",
            "Slack in ns, and the flow's figure less sign-off's in ps. The last column marks a difference over "
            f"{LIMIT_PS:.0f} ps.", ""]
    text += table(["mode", "corner", "setup flow", "setup sign-off", "ps", "hold flow", "hold sign-off", "ps",
                   f"over {LIMIT_PS:.0f} ps"], worst_rows)
    text += ["", "Worst setup endpoints", "~~~~~~~~~~~~~~~~~~~~~", "",
             f"Sign-off's ten worst endpoints in {main_mode} at {corners['slow']}, with the flow's slack at the same pin. "
             f"{shared} of them are also among the flow's own ten worst.", ""]
    text += table(["rank", "endpoint", "check", "flow", "sign-off", "ps", f"over {LIMIT_PS:.0f} ps"], end_rows)
    text += ["", "Clock tree", "~~~~~~~~~~", "",
             "Latest sink arrival and spread of each clock in ns. The flow's figures are from ``clock_report.tcl``, "
             "which counts the SRAM clock pins and takes the late arrival without derates. Sign-off's are from the "
             f"sink latencies of its {main_mode} timing report, which leave the SRAMs out and lie midway between the "
             "early and late arrival with the SDC's derates. Sign-off's own figures are a clock latency of "
             f"{headline[0]:.3f} ns, the largest mean arrival of a clock, and a clock skew of {headline[1]:.3f} ns, "
             "the largest spread within one clock.", ""]
    text += table(["corner", "clock", "sinks flow / sign-off", "latest flow", "latest sign-off", "ps",
                   "skew flow", "skew sign-off", "ps", f"over {LIMIT_PS:.0f} ps"], clock_rows)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text) + "\n")
    print("\n".join(text))

    marked = sum(row[-1] == "yes" for row in worst_rows + end_rows + clock_rows)
    print(f"correlation: {marked} rows over {LIMIT_PS:.0f} ps, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
