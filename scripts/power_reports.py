#!/usr/bin/env python3
import csv
import tomllib
from pathlib import Path

import check_power
import own_check
from own_check import CheckFailure, ROOT

TESTS = dict(check_power.WORKLOADS)
TITLES = {"full": "full load", "idle": "idle, waiting in WFI", "partial": "partial load, loop from L1"}


def arguments():
    parser = check_power.source_parser()
    parser.add_argument("--spef", default="auto", help="auto, or the parasitics of the power corner ({corner} is its key)")
    parser.add_argument("--config", default="signoff/pyrite.toml")
    parser.add_argument("--activity", action="append", default=[], help="workload=file.vcd, instead of the bench")
    parser.add_argument("--work", default="build/power_reports")
    return parser.parse_args()


def power_settings(config):
    # the mode and corner of the sign-off power check: [power] if given, else the first mode and the typical corner
    settings = tomllib.loads(own_check.need_file(ROOT / config, "sign-off configuration").read_text())
    power = settings.get("power", {})
    modes = settings.get("mode", [])
    mode = next((item for item in modes if item["name"] == power.get("mode")), modes[0] if modes else None)
    corner = power.get("corner") or next((item["name"] for item in settings.get("corner", [])
                                          if item.get("role") == "typical"), None)
    if not mode or len(mode.get("sdc", [])) != 1:
        raise CheckFailure(f"could not run: the power mode in {config} needs exactly one SDC file")
    key = next((key for key, names in own_check.CORNERS.items() if names["signoff"] == corner), None)
    if key is None:
        raise CheckFailure(f"could not run: the power corner {corner} of {config} has no Liberty names here")
    return mode["name"], mode["sdc"][0], key, corner


def libraries(corner):
    # An SRAM without a view of its own at this corner is read at typical, so that its
    # figure is an estimate.
    typical = own_check.liberty_files("typ")
    if corner == "typ":
        return typical, []
    names = own_check.CORNERS
    files = []
    borrowed = []
    for file in typical:
        kind = "sram" if "sg13g2_sram" in file.parts else "io" if "sg13g2_io" in file.parts else "stdcell"
        own = file.with_name(file.name.replace(names["typ"][kind], names[corner][kind]))
        if kind == "sram" and not own.is_file():
            borrowed.append(file.name)
            own = file
        files.append(own_check.need_file(own, f"{corner} Liberty"))
    return files, borrowed


def register_clock_pins(table):
    with open(table) as file:
        return sum(float(row["clock_pin_internal"]) for row in csv.DictReader(file, delimiter="\t")
                   if row["group"] == "sequential")


def write_report(path, name, result, context):
    groups = result["groups"]
    total = groups["Total"]
    mark = " (estimate)" if result["estimate"] else ""
    rows = [
        ("total", total),
        ("standard cells", result["cells"]),
        ("  clock network", groups.get("Clock", 0.0)),
        ("  sequential", groups.get("Sequential", 0.0)),
        ("    of which register clock pins", result["clock_pins"]),
        ("  combinational", groups.get("Combinational", 0.0)),
        ("macros", result["macros"]),
        ("pads", result["pads"]),
    ]
    if result["window"]:
        start, end = result["window"]
        source = f"+test={TESTS[name]}, {start:.1f} to {end:.1f} ns"
    else:
        source = f"activity from {result['activity']}"
    lines = [f"Power of {TITLES[name]} ({source})",
             *context,
             f"activity of {result['annotated']:.2%} of the pins from the simulation",
             "",
             f"{'':34} {'mW':>10} {'share':>7}"]
    for label, value in rows:
        estimate = mark if label in ("total", "macros") else ""
        lines.append(f"{label:34} {value * 1e3:10.4f} {value / total:7.1%}{estimate}")
    if result["borrowed"]:
        lines.append(f"macros read at typical, no view at this corner: {', '.join(result['borrowed'])}")
    path.write_text("\n".join(lines) + "\n")
    return lines


def reports():
    options = arguments()
    own_check.need_tool("openroad")
    mode, sdc, corner, corner_name = power_settings(options.config)
    sdc = own_check.need_file(ROOT / sdc, "constraints")
    work = Path(options.work)
    database = own_check.snapshot(options.database, work / "database")
    for old in [*work.glob("*.report.txt"), work / "ratios.txt"]:
        old.unlink(missing_ok=True)
    spef = own_check.parasitics(options.spef, corner, database)
    if spef is None:
        raise CheckFailure(f"could not run: no extracted {corner_name} parasitics of {database.name}"
                           f" (--spef {options.spef})")
    liberty, borrowed = libraries(corner)

    given = {}
    for item in options.activity:
        name, _, path = item.partition("=")
        if name not in TESTS:
            raise CheckFailure(f"could not run: no workload {name}, only {', '.join(TESTS)}")
        given[name] = own_check.need_file(path, f"activity file of {name}")

    netlist = own_check.netlist_from(database, options.netlist, work / "netlist")
    binary = period = None
    if len(given) < len(TESTS):
        binary, period = check_power.bench_binary(netlist, work / "bench")

    models = sorted(file.name for file in liberty if "sg13g2_sram" in file.parts)
    context = [f"{mode} mode ({sdc.name}) at the {corner_name} corner, {netlist.name} of {database.name}",
               f"extracted parasitics {spef.name}",
               f"SRAM power from the kit's characterized models {', '.join(models)}"]
    results = {}
    for name, test in check_power.WORKLOADS:
        window = None
        if name in given:
            activity = given[name]
        else:
            start, end, passed, activity = check_power.trace(binary, period, name, test, work)
            window = (start, end)
            if not passed:
                raise CheckFailure(f"could not run: +test={test} fails on {netlist.name}, see {work / f'{name}.run.log'}")
        table = work / f"{name}.instances.tsv"
        result = check_power.analyse(name, database, activity, spef, sdc, work, liberty, table)
        if name not in given:
            activity.unlink()
        if result["annotated"] < check_power.ANNOTATED_SHARE:
            raise CheckFailure(f"could not run: {name} gives an activity to only {result['annotated']:.1%}"
                               f" of the pins, see {work / f'{name}.power.log'}")
        if result["ideal"] or result["estimated"]:
            raise CheckFailure(f"could not run: {database.name} has no clock tree or no extracted parasitics")
        result.update(window=window, activity=activity, borrowed=borrowed, estimate=bool(borrowed),
                      clock_pins=register_clock_pins(table))
        results[name] = result
        for line in write_report(work / f"{name}.report.txt", name, result, context):
            print(f"  {line}")
        print()

    # the idle ratio counts standard cells alone, so an SRAM view does not touch it
    idle_ratio, partial_ratio = check_power.ratios(results)
    mark = " (estimate)" if borrowed else ""
    summary = [
        f"RATIO idle over full load, standard cells: {idle_ratio:.1%} (limit {check_power.IDLE_LIMIT:.0%})",
        f"RATIO partial over full load, cells and macros: {partial_ratio:.1%}"
        f" (limit {check_power.PARTIAL_LIMIT:.0%}){mark}",
    ]
    (work / "ratios.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    over = []
    if idle_ratio > check_power.IDLE_LIMIT:
        over.append(f"idle {idle_ratio:.1%} of full, limit {check_power.IDLE_LIMIT:.0%}")
    if partial_ratio > check_power.PARTIAL_LIMIT:
        over.append(f"partial {partial_ratio:.1%} of full, limit {check_power.PARTIAL_LIMIT:.0%}{mark}")
    where = f"reports in {work}"
    if over:
        return False, "over the limit: " + "; ".join(over) + f", {where}"
    return True, f"idle {idle_ratio:.1%}, partial {partial_ratio:.1%}{mark} of full, {where}"


if __name__ == "__main__":
    own_check.main("power-reports", reports)
