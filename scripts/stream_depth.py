#!/usr/bin/env python3
import argparse
import json
import re
import time
from pathlib import Path

import own_check
from own_check import CheckFailure, ROOT

CORE = ROOT / "rtl" / "pyrite_core.v"
DEPTH = re.compile(r"\bparameter\s+STORE_BUFFER_ENTRIES\s*=\s*8\b")
RATE = re.compile(r"^(\w+): ([\d.]+) bus cycles per store", re.M)
RUN_SECONDS = 300


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entries", type=int, default=16)
    parser.add_argument("--tests", default="store_stream_fetched_lines isa l1i_dropped_refill")
    parser.add_argument("--work", default="")
    return parser.parse_args()


def core_copy(entries, work):
    # The bench sets no parameter, so the depth goes into a copy of the core.
    text, count = DEPTH.subn(f"parameter STORE_BUFFER_ENTRIES = {entries}", CORE.read_text())
    if count != 1:
        raise CheckFailure(f"could not run: {count} matches of 'parameter STORE_BUFFER_ENTRIES = 8' in rtl/pyrite_core.v, expected 1")
    work.mkdir(parents=True, exist_ok=True)
    return own_check.write_if_changed(work / "pyrite_core.v", text)


def bench_binary(entries, work):
    design = json.loads(own_check.DESIGN.read_text())
    rtl = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    for file in rtl + bench:
        own_check.need_file(file, "design or testbench file")
    if CORE not in rtl:
        raise CheckFailure("could not run: design.json lists no rtl/pyrite_core.v")
    copy = core_copy(entries, work / "rtl")
    rtl = [copy if file == CORE else file for file in rtl]
    flags = [f"-I{ROOT / folder}" for folder in design["bench"].get("inc", [])]
    sources = own_check.cell_models(work / "models") + rtl + bench
    binary = own_check.verilate("pyrite_tb", sources, work / "build", "bench", flags)
    return binary, design["clocks"][0]["period_ns"]


def judge(log, status, rated):
    text = log.read_text(errors="replace")
    # Verilator's own lines come after $finish
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    rates = RATE.findall(text)
    if not lines or not any(line.startswith("BENCH ") for line in lines):
        return False, rates, f"no bench verdict (exit status {status}), see {log}"
    if status != 0 or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        first = next((line for line in lines if "BENCH FAIL" in line or line.startswith("%")), "")
        first = first or (f"exit status {status}" if status else f"last line {lines[-1]!r}")
        return False, rates, f"{first}, see {log}"
    if rated and not rates:
        return False, rates, f"no bus cycles per store figure, see {log}"
    return True, rates, ""


def check():
    options = arguments()
    if options.entries < 1:
        raise CheckFailure(f"could not run: {options.entries} store buffer entries")
    work = Path(options.work or ROOT / "build" / "tests" / f"stream_depth_{options.entries}").resolve()

    start = time.monotonic()
    binary, period = bench_binary(options.entries, work)
    print(f"{options.entries} store buffer entries, bench ready after {time.monotonic() - start:.0f} s", flush=True)

    figures = []
    failed = []
    for test in options.tests.split():
        log = work / f"{test}.log"
        start = time.monotonic()
        status = own_check.run([str(binary), f"+test={test}", f"+period_ns={period}"], log, timeout=RUN_SECONDS)
        # the isa run and the store streams give a rate; other tests pass on their own checks
        passed, rates, reason = judge(log, status, test == "isa" or test.startswith("store_stream"))
        for name, value in rates:
            print(f"{test}: {name} {value} bus cycles per store", flush=True)
        print(f"{test}: {'BENCH PASS' if passed else reason} after {time.monotonic() - start:.0f} s", flush=True)
        figures += [f"{name} {value}" for name, value in rates]
        if not passed:
            failed.append(test)

    summary = f"{options.entries} entries, bus cycles per store: {', '.join(figures) or 'none'}"
    if failed:
        return False, f"{summary}; {' and '.join(failed)} failed"
    return True, summary


if __name__ == "__main__":
    own_check.main("stream-depth:", check)
