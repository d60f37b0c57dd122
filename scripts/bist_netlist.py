#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

import own_check
from own_check import CheckFailure, ROOT

MONITOR = own_check.SCRIPTS / "bist_status_monitor.sv"
RUN_SECONDS = 600
FAIL_FIELD = 0x1FFF << 16


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--tests", default="bist bist_fault")
    parser.add_argument("--faulted", default="bist_fault", help="tests of --tests whose BIST must report a failure")
    parser.add_argument("--starts", default="1 2 3 ones", help="random seeds, or ones for a start of all ones")
    parser.add_argument("--work", default="build/checks/bist_netlist")
    parser.add_argument("--case", default="")
    return parser.parse_args()


def bench_binary(netlist, build, models):
    design = json.loads(own_check.DESIGN.read_text())
    bench = [ROOT / name for name in design["bench"]["files"]]
    flags = [f"-I{ROOT / folder}" for folder in design["bench"].get("inc", [])]
    defines = design["bench"].get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    flags += [f"-D{define}" for define in defines]

    # the probe build, whose probes are bound by cell name and so reach the netlist's macros too
    top = next((file for file in bench if file.name == "pyrite_tb.sv"), ROOT / "tb" / "pyrite_tb.sv")
    probes = top.parent / "probes.sv"
    if probes.is_file():
        if probes not in bench:
            bench.insert(bench.index(top) if top in bench else len(bench), probes)
        flags.append("-DBENCH_PROBES")
    for file in bench:
        own_check.need_file(file, "testbench file")

    # random start values, as on silicon, so that a missing reset shows
    flags += ["--x-assign", "unique", "--x-initial", "unique"]
    # Cells take their Liberty functions. The kit's cell Verilog feeds its inner nets only from
    # $setuphold outputs, which Verilator ignores.
    sources = own_check.cell_models(models) + [netlist] + bench + [MONITOR]
    binary = own_check.verilate("pyrite_tb", sources, build, "bench", flags)
    return binary, design["clocks"][0]["period_ns"]


def describe(status):
    if status & 0b11 != 0b10:
        return f"0x{status:08x} (busy)"
    if status & 0b100 and not status & FAIL_FIELD:
        return f"0x{status:08x} (pass)"
    bits = [str(16 + bit) for bit in range(13) if status >> (16 + bit) & 1]
    return f"0x{status:08x} (fail, bit {', '.join(bits) or 'none'})"


def judge(test, faulted, log, exit_status):
    text = log.read_text(errors="replace")
    if re.search(rf"unknown test {re.escape(test)}\b", text):
        return False, f"the testbench has no test {test}, so this case is pending"
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    crashed = exit_status != 0 or re.search(r"^%Error|Assertion failed", text, re.M)
    bench_passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in text and not crashed
    summary = next((line for line in lines if line.startswith(f"test {test}: ") and "failures" in line), "")

    statuses = [int(value, 16) for value in re.findall(r"^BIST_STATUS 0x([0-9a-fA-F]{8})", text, re.M)]
    finished = [status for status in statuses if status & 0b11 == 0b10]
    passes = [status for status in finished if status & 0b100 and not status & FAIL_FIELD]
    failures = [status for status in finished if not status & 0b100 and status & FAIL_FIELD]
    ends = ", ".join(describe(status) for status in finished) or "none"

    if not verdicts:
        return False, f"could not run: no bench verdict (exit status {exit_status}), see {log}"
    if not bench_passed:
        first = next((line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")), verdicts[-1])
        return False, f"the testbench fails: {first} [BIST runs end with {ends}], see {log}"
    if not finished:
        return False, f"no finished BIST run was read over SPI, see {log}"
    if test in faulted:
        if not failures:
            return False, f"the faulted run reports no failure, BIST runs end with {ends}, see {log}"
        return True, f"the fault is reported, BIST runs end with {ends}; {summary}"
    if len(passes) != len(finished):
        return False, f"BIST runs end with {ends}, see {log}"
    return True, f"BIST runs end with {ends}; {summary}"


def check():
    options = arguments()
    tests = options.tests.split()
    faulted = set(options.faulted.split())
    starts = options.starts.split()
    if not tests or not starts:
        raise CheckFailure("could not run: no test or no start given")
    if any(not start.isdigit() and start != "ones" for start in starts):
        raise CheckFailure(f"could not run: starts must be seeds or ones, not {options.starts}")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = own_check.need_file(options.netlist, "netlist")
    label = str(netlist)
    build = work / "build"
    if options.case:
        name = Path(options.case).stem
        text = own_check.apply_case(options.case, netlist.read_text(), "netlist")
        work = work / f"case_{name}"
        build = work / "build"
        work.mkdir(parents=True, exist_ok=True)
        netlist = own_check.write_if_changed(work / f"{name}.v", text)
        label += f" with case {Path(options.case).name}"

    binary, period = bench_binary(netlist, build, Path(options.work) / "models")
    print(f"{label}: zero-delay simulation with Liberty cell functions, no SDF timing,"
          f" starts {', '.join(starts)}", flush=True)

    failed = []
    for test in tests:
        results = []
        for start in starts:
            log = work / f"{test}.{start}.log"
            reset = ["+verilator+rand+reset+1"] if start == "ones" else \
                ["+verilator+rand+reset+2", f"+verilator+seed+{int(start)}"]
            try:
                exit_status = own_check.run([str(binary), f"+test={test}", f"+period_ns={period}", *reset],
                                            log, timeout=RUN_SECONDS)
                results.append((start, *judge(test, faulted, log, exit_status)))
            except CheckFailure as failure:
                results.append((start, False, str(failure)))
        bad = [(start, text) for start, passed, text in results if not passed]
        kind = "faulted" if test in faulted else "clean"
        if bad:
            start, text = bad[0]
            others = f" ({len(bad)} of {len(starts)} starts fail)" if len(bad) > 1 else ""
            print(f"BIST FAIL {test} ({kind}): start {start}: {text}{others}", flush=True)
            failed.append(test)
        else:
            print(f"BIST PASS {test} ({kind}), {len(starts)} starts: {results[0][2]}", flush=True)

    if failed:
        return False, f"{', '.join(failed)} failed on {label} (zero-delay, no SDF)"
    return True, f"{', '.join(tests)} passed on {label} (zero-delay, no SDF)"


if __name__ == "__main__":
    own_check.main("bist-netlist", check)
