#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

import own_check
from own_check import CheckFailure, ROOT

IDENTITY = "50590001"
SCRATCH = "12345678"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="", help="a synthesized or later netlist, run after the RTL")
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--case", default="", help="a case that breaks one RTL file in a copy")
    return parser.parse_args()


def rtl_sources(work, case):
    design = json.loads(own_check.DESIGN.read_text())
    files = [ROOT / name for name in design["files"]]
    for file in files:
        own_check.need_file(file, "RTL file")
    if not case:
        return files
    scope = {}
    exec(compile(Path(case).read_text(), case, "exec"), scope)
    target = ROOT / scope["FILE"]
    copy = work / "case_rtl" / target.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    own_check.write_if_changed(copy, own_check.apply_case(case, target.read_text(), scope["FILE"]))
    return [copy if file == target else file for file in files]


def probes(work, view):
    lines = []
    for bit in range(39):
        if view == "rtl":
            pin = f"dut.gen_mem_dq[{bit}].u_pad.u_cell.c2p_en"
        else:
            pin = f"dut.\\gen_mem_dq[{bit}].u_pad.u_cell .c2p_en"
        lines.append(f"    assign pad_enables[{bit}] = {pin};")
    folder = work / view
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "xprop_probes.vh").write_text("\n".join(lines) + "\n")
    return folder


def simulate(view, sources, work):
    folder = probes(work, view)
    binary = folder / "xprop.vvp"
    build_log = folder / "build.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-I", str(folder), "-o", str(binary)]
    status = own_check.run(command + [str(source) for source in sources], build_log, timeout=1800)
    if status != 0:
        raise CheckFailure(f"could not run: Icarus build of the {view} failed, see {build_log}:\n{own_check.tail(build_log)}")
    log = folder / "xprop.log"
    status = own_check.run(["vvp", "-n", str(binary)], log, timeout=3600)
    text = log.read_text(errors="replace")
    summary = re.search(r"XPROP SUMMARY unknown (\d+) writes (\d+) reads (\d+) writes_after_core_reset (\d+)"
                        r" identity (\S+) scratch (\S+)", text)
    if status != 0 or not summary:
        raise CheckFailure(f"could not run: the {view} simulation stopped early, see {log}")
    for line in text.splitlines():
        if line.startswith("XPROP UNKNOWN"):
            print(f"{view}: {line[len('XPROP UNKNOWN '):]}")
    unknown, writes, reads, late_writes = (int(value) for value in summary.groups()[:4])
    identity, scratch = summary.groups()[4:]
    print(f"{view}: {writes} bus writes ({late_writes} after the core reset), {reads} bus reads,"
          f" ID read {identity}, SCRATCH read back {scratch}, {unknown} unknown control samples")

    # a run in which the design did nothing proves nothing about its outputs
    idle = []
    if writes < 16 or reads < 4 or late_writes < 4:
        idle.append(f"too little bus traffic ({writes} writes, {reads} reads, {late_writes} after the core reset)")
    if identity.lower() != IDENTITY:
        idle.append(f"ID read as {identity}")
    if scratch.lower() != SCRATCH:
        idle.append(f"SCRATCH read back as {scratch}")
    return unknown, idle


def check():
    options = arguments()
    own_check.need_tool("iverilog")
    own_check.need_tool("vvp")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    models = own_check.cell_models(work / "models")
    bench = own_check.SCRIPTS / "xprop_tb.v"

    runs = []
    runs.append(("rtl", models + rtl_sources(work, options.case) + [bench]))
    if options.netlist:
        netlist = own_check.need_file(options.netlist, "netlist")
        encoder = [] if "module secded_encode" in netlist.read_text() else [ROOT / "rtl" / "secded_encode.v"]
        runs.append((f"netlist {netlist.name}", models + [netlist] + encoder + [bench]))

    problems = []
    for view, sources in runs:
        unknown, idle = simulate(view.split()[0], sources, work)
        if unknown:
            problems.append(f"{view}: a control output is unknown after reset in {unknown} samples")
        if idle:
            problems.append(f"{view}: the run is not valid: " + ", ".join(idle))
    views = " and ".join(view for view, _ in runs)
    if options.case:
        views += f" with case {Path(options.case).name}"
    if problems:
        return False, "; ".join(problems)
    return True, f"no control output unknown after the resets, on the {views}"


if __name__ == "__main__":
    own_check.main("xprop", check)
