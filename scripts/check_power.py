#!/usr/bin/env python3
import argparse
import json
import os
import re
from pathlib import Path

import own_check
from own_check import CheckFailure, ROOT

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.60
WORKLOADS = [("full", "workload"), ("idle", "idle"), ("partial", "partial")]
SCOPE = "power_trace_top/bench/dut"
# share of the netlist's cell pins that the simulation must give an activity
ANNOTATED_SHARE = 0.9


def source_parser():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="")
    parser.add_argument("--netlist", default="", help="simulated netlist, by default written from the database")
    return parser


def arguments():
    parser = source_parser()
    parser.add_argument("--spef", default="auto", help="auto, or the typical parasitics ({corner} is typ)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--case", default="")
    return parser.parse_args()


def bench_binary(netlist, work):
    design = json.loads(own_check.DESIGN.read_text())
    bench = [ROOT / name for name in design["bench"]["files"]]
    for file in bench:
        own_check.need_file(file, "testbench file")
    includes = [f"-I{ROOT / folder}" for folder in design["bench"].get("inc", [])]
    sources = own_check.cell_models(work / "models") + [netlist] + bench + [own_check.SCRIPTS / "power_trace_top.sv"]
    # Verilator leaves names that start with an underscore out of a trace, and most of
    # the netlist's nets are named so
    flags = ["--trace-vcd", "--trace-underscore", *includes]
    period = design["clocks"][0]["period_ns"]
    return own_check.verilate("power_trace_top", sources, work / "build", "bench", flags), period


def window(log, test):
    text = log.read_text(errors="replace")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))
    start = figures.get(f"{test}_start_ns")
    end = figures.get(f"{test}_end_ns")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    return (float(start) if start else None), (float(end) if end else None), passed


def group_power(report):
    groups = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
    if "Total" not in groups:
        raise CheckFailure(f"could not run: no power total in {report}")
    return groups


def instance_power(report):
    total = 0.0
    count = 0
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and re.match(r"^-?\d", fields[3]):
            total += float(fields[3])
            count += 1
    return total, count


def analyse(name, database, activity, spef, sdc, work, liberty=None, instances=None):
    env = {
        "DATABASE": str(database),
        "LIBERTY": " ".join(str(file) for file in liberty or own_check.liberty_files("typ")),
        "SDC": str(sdc),
        "SPEF": str(spef) if spef else "",
        "RC_SETTINGS": str(Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"),
        "ACTIVITY": str(activity),
        "SCOPE": SCOPE,
        "REPORT": str(work / name),
        "INSTANCES": str(instances) if instances else "",
    }
    if not spef:
        own_check.need_file(env["RC_SETTINGS"], "layer RC settings of the platform")
    log = work / f"{name}.power.log"
    status = own_check.run(["openroad", "-exit", "-no_init", "-threads", own_check.THREADS,
                            str(own_check.SCRIPTS / "power_report.tcl")], log, env=env, timeout=3600)
    text = log.read_text(errors="replace")
    counts = re.search(r"INSTANCES (\d+) macros (\d+) pads", text)
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if status != 0 or not counts or not annotated or not unannotated:
        raise CheckFailure(f"could not run: the power analysis of {name} stopped, see {log}:\n{own_check.tail(log)}")
    groups = group_power(work / f"{name}.total.rpt")
    macros, macro_count = instance_power(work / f"{name}.macros.rpt")
    pads, pad_count = instance_power(work / f"{name}.pads.rpt")
    if macro_count != int(counts.group(1)) or pad_count != int(counts.group(2)):
        raise CheckFailure(f"could not run: {macro_count} macros and {pad_count} pads in the reports of {name},"
                           f" {counts.group(1)} and {counts.group(2)} in the database")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    return {
        "groups": groups,
        "cells": groups["Total"] - macros - pads,
        "macros": macros,
        "pads": pads,
        "annotated": share,
        "estimated": "PARASITICS estimated" in text,
        "ideal": "CLOCKS ideal" in text,
    }


def trace(binary, period, name, test, work):
    # the first run finds the window, and the second dumps the activity over it
    log = work / f"{name}.run.log"
    own_check.run([str(binary), f"+test={test}", f"+period_ns={period}"], log, timeout=3600)
    start, end, passed = window(log, test)
    if start is None or end is None or end <= start:
        raise CheckFailure(f"could not run: +test={test} printed no window ({test}_start_ns, {test}_end_ns), see {log}")
    activity = work / f"{name}.vcd"
    trace_log = work / f"{name}.trace.log"
    own_check.run([str(binary), f"+test={test}", f"+period_ns={period}", f"+trace_from_ns={start}",
                   f"+trace_to_ns={end}", f"+trace_file={activity}"], trace_log, timeout=3600)
    if f"TRACE {start:.1f} {end:.1f}" not in trace_log.read_text(errors="replace") or not activity.exists():
        raise CheckFailure(f"could not run: no activity over {start} to {end} ns from +test={test}, see {trace_log}")
    return start, end, passed, activity


def ratios(results):
    full, idle, partial = results["full"], results["idle"], results["partial"]
    idle_ratio = idle["cells"] / full["cells"]
    partial_ratio = (partial["cells"] + partial["macros"]) / (full["cells"] + full["macros"])
    return idle_ratio, partial_ratio


def check():
    options = arguments()
    own_check.need_tool("openroad")
    database = own_check.snapshot(options.database, Path(options.work) / "database")
    sdc = own_check.need_file(ROOT / options.sdc, "constraints")
    spef = own_check.parasitics(options.spef, "typ", database)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    netlist = own_check.netlist_from(database, options.netlist, work / "netlist")
    label = netlist.name
    build = work / "bench"
    if options.case:
        text = own_check.apply_case(options.case, netlist.read_text(), "netlist")
        work = work / f"case_{Path(options.case).stem}"
        build = work
        work.mkdir(parents=True, exist_ok=True)
        netlist = own_check.write_if_changed(work / f"{Path(options.case).stem}.v", text)
        label += f" with case {Path(options.case).name}"
    binary, period = bench_binary(netlist, build)

    problems = []
    results = {}
    for name, test in WORKLOADS:
        start, end, passed, activity = trace(binary, period, name, test, work)
        if not passed:
            problems.append(f"+test={test} fails on {label}, see {work / f'{name}.run.log'}")
        result = analyse(name, database, activity, spef, sdc, work)
        result["window"] = (start, end)
        results[name] = result
        activity.unlink()
        if result["annotated"] < ANNOTATED_SHARE:
            problems.append(f"{name}: only {result['annotated']:.1%} of the pins have an activity from the simulation")

    estimated = any(result["estimated"] for result in results.values())
    mark = " (estimate)" if estimated else ""
    print(f"typical corner, activity of {label} on {database.name},"
          f" {'parasitics estimated from placement' if estimated else 'extracted parasitics'}"
          f"{', clocks ideal (no tree yet)' if results['full']['ideal'] else ''}")
    print(f"  {'workload':9} {'window ns':>19} {'cells mW':>10} {'macros mW':>10} {'pads mW':>10} {'annotated':>10}")
    for name, result in results.items():
        start, end = result["window"]
        print(f"  {name:9} {start:9.1f}-{end:9.1f} {result['cells'] * 1e3:10.4f} {result['macros'] * 1e3:10.4f}"
              f" {result['pads'] * 1e3:10.4f} {result['annotated']:10.1%}")

    full, idle, partial = results["full"], results["idle"], results["partial"]
    idle_ratio, partial_ratio = ratios(results)
    for label_name, value in [("full load, standard cells", full["cells"]),
                              ("full load, cells and macros", full["cells"] + full["macros"]),
                              ("idle, standard cells", idle["cells"]),
                              ("idle, cells and macros", idle["cells"] + idle["macros"]),
                              ("partial load, standard cells", partial["cells"]),
                              ("partial load, cells and macros", partial["cells"] + partial["macros"])]:
        print(f"FIGURE {label_name}: {value * 1e3:.4f} mW{mark}")
    print(f"RATIO idle over full load, standard cells: {idle_ratio:.1%} (limit {IDLE_LIMIT:.0%}){mark}")
    print(f"RATIO partial over full load, cells and macros: {partial_ratio:.1%} (limit {PARTIAL_LIMIT:.0%}){mark}")

    if idle_ratio > IDLE_LIMIT:
        problems.append(f"idle standard-cell power is {idle_ratio:.1%} of full load, limit {IDLE_LIMIT:.0%}")
    if partial_ratio > PARTIAL_LIMIT:
        problems.append(f"partial-load power of cells and macros is {partial_ratio:.1%} of full load, limit {PARTIAL_LIMIT:.0%}")
    summary = f"idle {idle_ratio:.1%} of full (limit 15%), partial {partial_ratio:.1%} of full (limit 60%){mark}, {label}"
    if problems:
        return False, "; ".join(problems) + f" [{summary}]"
    return True, summary


if __name__ == "__main__":
    own_check.main("power", check)
