#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TIME_LIMIT = 300
LATENCY = re.compile(r"^LATENCY triangles (\d+) checked (\d+) late (\d+) worst (-?\d+)$", re.M)
MACRO_CLOCK = re.compile(r"^MACRO CLOCK (.+) accesses (\d+) edges (\d+) faults (\d+)$", re.M)
MACRO_CLOCK_FAULT = re.compile(r"^.*MACRO CLOCK .+ at \d+.*$", re.M)
MACRO_PORTS = {"u_write_clock": "write", "u_read_clock": "read", "u_clock": "clock"}


def sources(design, replaced, extra, netlist, cells):
    if netlist:
        models = ["tests/netlist/sequential_cells.sv"] + sorted(str(path) for path in Path(cells).glob("*.v"))
        if len(models) == 1:
            raise SystemExit(f"bench runs: FAIL, no cell models in {cells}")
        design_files = models + [f"sim/{macro}.sv" for macro in design["macros"]] + [netlist]
    else:
        design_files = design["files"] + sorted(str(path) for path in Path("sim").glob("*.sv"))
    files = design["bench"]["files"] + extra + design_files
    return [replaced.get(name, name) for name in files]


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9=]+", "_", plusargs.replace("+", " ").strip())


# a failed bench check is printed and leaves the exit code at 0, so the log is read too
def judge(log, status):
    if status != 0:
        return f"exit code {status}"
    if re.search(r"^BENCH FAIL.*$", log, re.M):
        return re.search(r"^BENCH FAIL.*$", log, re.M).group(0)
    if re.search(r"^ERROR", log, re.M):
        return re.search(r"^ERROR.*$", log, re.M).group(0)
    if not re.search(r"^BENCH PASS$", log, re.M):
        return "no BENCH PASS"
    return None


def macro_name(path):
    macro, monitor = path.strip().removeprefix("mangalore_bin_tb.dut.").rsplit(".", 1)
    return f"{macro} {MACRO_PORTS.get(monitor, monitor)}"


def judge_macro_clocks(log, fault, detail, expected, totals):
    monitors = MACRO_CLOCK.findall(log)
    accesses = sum(int(item[1]) for item in monitors)
    edges = sum(int(item[2]) for item in monitors)
    detail += f", {accesses} macro accesses, {edges} gated edges"
    first = MACRO_CLOCK_FAULT.search(log)
    if first:
        fault = first.group(0).strip()
    if len(monitors) != expected:
        fault = fault or f"{len(monitors)} macro clock monitors reported, {expected} expected"
    for path, access_count, edge_count, fault_count in monitors:
        if int(fault_count) or int(access_count) != int(edge_count):
            fault = fault or f"{macro_name(path)}: {access_count} accesses, {edge_count} edges, {fault_count} faults"
        total = totals.setdefault(macro_name(path), [0, 0])
        total[0] += int(access_count)
        total[1] += int(edge_count)
    return fault, detail


# a port that no run accessed was never judged
def report_macro_clocks(totals, expected):
    faulty = 0
    for name, (accesses, edges) in sorted(totals.items()):
        print(f"macro clock {name}: {accesses} accesses, {edges} edges")
        if accesses == 0 or accesses != edges:
            faulty += 1
    if len(totals) != expected:
        print(f"macro clock: FAIL, {len(totals)} macro ports reported, {expected} expected")
        return 1
    if faulty:
        print(f"macro clock: FAIL, {faulty} ports without accesses or with unequal counts")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json",
                        help="design description, whose first clock gives the period of every run")
    parser.add_argument("--run", action="append", help="plusargs of one run; default: every run of the design description")
    parser.add_argument("--extra", action="append", default=[], help="a further source file")
    parser.add_argument("--replace", action="append", default=[], help="FILE=COPY, a changed copy of a source")
    parser.add_argument("--netlist", help="a netlist in place of the RTL")
    parser.add_argument("--cells", help="folder of the kit's combinational cell models, for a netlist")
    parser.add_argument("--latency", action="store_true", help="judge the latency monitor's counts too")
    parser.add_argument("--macro-clocks", type=int, help="judge the macro clock monitors, of which every run prints this many")
    parser.add_argument("--figure", help="a FIGURE that every run must print")
    parser.add_argument("--at-least", type=float, help="the least value of --figure")
    args = parser.parse_args()

    if args.netlist and not (Path(args.netlist).is_file() and args.cells):
        print(f"bench runs: FAIL, netlist {args.netlist} or its cell models are missing")
        return 1
    command = shlex.split(os.environ.get("CHECK_SIM", ""))
    if not command:
        print("bench runs: FAIL, CHECK_SIM names no simulator")
        return 1
    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    replaced = dict(item.split("=", 1) for item in args.replace)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "sources.f"
    file_list.write_text("\n".join(sources(design, replaced, args.extra, args.netlist, args.cells)) + "\n")

    failures = 0
    totals = [0, 0, 0, -1]
    latency_seen = 0
    macro_totals = {}
    for plusargs in args.run or design["bench"]["plusargs"]:
        name = run_name(plusargs)
        log_path = out / f"{name}.log"
        call = command + ["-f", str(file_list)] + plusargs.split() + [f"+period_ns={period}"]
        try:
            result = subprocess.run(call, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=TIME_LIMIT)
            log, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            log, status = expired.stdout or "", f"time-out after {TIME_LIMIT} s"
            log = log.decode() if isinstance(log, bytes) else log
        log_path.write_text(" ".join(call) + "\n" + log)
        fault = judge(log, status) if isinstance(status, int) else status

        detail = ""
        if args.latency:
            counts = LATENCY.search(log)
            if counts is None:
                fault = fault or "no LATENCY line"
            else:
                triangles, checked, late, worst = (int(value) for value in counts.groups())
                latency_seen += 1
                totals = [totals[0] + triangles, totals[1] + checked, totals[2] + late, max(totals[3], worst)]
                detail = f", {checked} of {triangles} triangles checked, {late} late, worst {worst}"
                if late:
                    fault = fault or f"{late} triangles over the bound"

        if args.macro_clocks:
            fault, detail = judge_macro_clocks(log, fault, detail, args.macro_clocks, macro_totals)

        if args.figure:
            value = re.search(rf"^FIGURE {re.escape(args.figure)} (\S+)$", log, re.M)
            if value is None:
                fault = fault or f"no FIGURE {args.figure} line"
            else:
                detail += f", {args.figure} {value.group(1)}"
                if args.at_least is not None and float(value.group(1)) < args.at_least:
                    fault = fault or f"below the least value {args.at_least}"

        if fault:
            failures += 1
            print(f"run {name}: FAIL, {fault}{detail}")
        else:
            print(f"run {name}: pass{detail}")

    # an assertion that never saw a triangle proves nothing
    if args.latency:
        print(f"latency: {totals[1]} of {totals[0]} triangles checked, {totals[2]} late, "
              f"worst {totals[3]} cycles beyond the extra windows")
        if latency_seen == 0 or totals[1] == 0:
            print("latency: FAIL, no triangle reached the latency assertion with its fast mark")
            failures += 1
    if args.macro_clocks:
        failures += report_macro_clocks(macro_totals, args.macro_clocks)
    print(f"bench runs: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
