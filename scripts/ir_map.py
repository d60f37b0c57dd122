#!/usr/bin/env python3
import argparse
import csv
import re
import tomllib
from pathlib import Path

import own_check
import power_reports
from own_check import CheckFailure, ROOT

NETS = ["VDD", "VSS"]


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="")
    parser.add_argument("--instances", default="", help="per-instance power of the full load, from power-reports")
    parser.add_argument("--scale", type=float, default=1.25, help="times the full-load power")
    parser.add_argument("--config", default="signoff/pyrite.toml")
    parser.add_argument("--layer", default="Metal1", help="layer of the drop map")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--work", default="build/ir_map")
    parser.add_argument("--case", default="")
    return parser.parse_args()


def limit_pct(config):
    # the limit file holds the drop at full-load power
    settings = tomllib.loads((ROOT / config).read_text())
    include = settings.get("include")
    if include:
        settings = {**tomllib.loads(own_check.need_file(ROOT / include, "limit file").read_text()), **settings}
    value = settings.get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise CheckFailure(f"could not run: no ir_drop_pct in {config} or its include")
    return float(value)


def kit_resistances():
    # sheet resistance of each routing layer and resistance of each cut, from the kit's technology LEF
    lef = own_check.need_file(own_check.kit() / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", "technology LEF")
    values = []
    layer = None
    for line in lef.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        start = re.match(r"^LAYER\s+(\S+)$", line)
        if start:
            layer = start.group(1)
            continue
        if layer and line == f"END {layer}":
            layer = None
            continue
        value = re.match(r"^RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;", line)
        if layer and value:
            values += [layer, value.group(1)]
    if not values:
        raise CheckFailure(f"could not run: no layer resistance in {lef}")
    return values


def worst(voltages, net, supply):
    with open(voltages) as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise CheckFailure(f"could not run: no node voltages for {net} in {voltages}")
    drop = (lambda row: supply - float(row["Voltage"])) if net != "VSS" else (lambda row: float(row["Voltage"]))
    row = max(rows, key=drop)
    return drop(row), row


def ir_map():
    options = arguments()
    own_check.need_tool("openroad")
    database = own_check.need_file(options.database, "database")
    table = own_check.need_file(options.instances, "per-instance power table of the full load (make power-reports)")
    _, _, corner, corner_name = power_reports.power_settings(options.config)
    volts = float(re.search(r"(\d+)p(\d+)V", corner_name).expand(r"\1.\2"))
    limit = limit_pct(options.config) * options.scale
    work = Path(options.work).resolve()
    if options.case:
        work = work / f"case_{Path(options.case).stem}"
    work.mkdir(parents=True, exist_ok=True)
    if options.case:
        text = own_check.apply_case(options.case, table.read_text(), "power table")
        table = own_check.write_if_changed(work / table.name, text)

    # pads are left out as in the sign-off, since their own current does not flow in the core grid
    powers = work / "powers.tsv"
    total = 0.0
    count = 0
    with open(table) as file, open(powers, "w") as output:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["group"] == "pad":
                continue
            watts = float(row["total"]) * options.scale
            total += watts
            count += 1
            output.write(f"{row['instance']}\t{watts:.6e}\n")
    if count == 0 or total <= 0.0:
        raise CheckFailure(f"could not run: no instance power in {table}")

    for net in NETS:
        for suffix in (".png", ".voltage.csv"):
            (work / f"{net}{suffix}").unlink(missing_ok=True)
    log = work / "ir_map.log"
    env = {
        "DATABASE": str(database),
        "RESISTANCES": " ".join(kit_resistances()),
        "VOLTS": str(volts),
        "POWERS": str(powers),
        "NETS": " ".join(NETS),
        "WORK": str(work),
        "MAP_LAYER": options.layer,
        "MAP_WIDTH": str(options.width),
        "THREADS": own_check.THREADS,
        "QT_QPA_PLATFORM": "offscreen",
    }
    status = own_check.run(["openroad", "-exit", "-no_init", "-threads", own_check.THREADS,
                            str(own_check.SCRIPTS / "ir_map.tcl")], log, env=env, timeout=3600)
    text = log.read_text(errors="replace")
    applied = re.search(r"^POWER (\d+) of (\d+) instances (\S+) W", text, re.M)
    if status != 0 or not applied:
        raise CheckFailure(f"could not run: the grid analysis stopped, see {log}:\n{own_check.tail(log)}")
    if applied.group(1) != applied.group(2):
        raise CheckFailure(f"could not run: {applied.group(1)} of {applied.group(2)} instances of {table.name}"
                           f" found in {database.name}")

    print(f"{corner_name} at {volts:.2f} V, {options.scale:g} times the full load: {total * 1e3:.2f} mW"
          f" in {count} instances (pads left out), from {table}")
    lines = []
    failed = []
    for net in NETS:
        sources = re.search(rf"^SOURCES {net} (\d+)", text, re.M)
        image = work / f"{net}.png"
        voltages = work / f"{net}.voltage.csv"
        if not sources or not voltages.is_file() or not image.is_file() or image.stat().st_size == 0:
            raise CheckFailure(f"could not run: no drop map or voltages for {net}, see {log}")
        drop, row = worst(voltages, net, volts)
        percent = drop / volts * 100
        where = (f"{row['Instance']}/{row['Terminal']} on {row['Layer']} at"
                 f" ({float(row['X location']):.1f}, {float(row['Y location']):.1f}) um")
        verdict = "within" if percent <= limit else "over"
        lines.append(f"IR {net}: worst drop {percent:.2f}% ({drop * 1e3:.1f} mV), {verdict} the {limit:.1f}% limit,"
                     f" at {where}, fed from {sources.group(1)} pad pins, map {image}")
        if percent > limit:
            failed.append(f"{net} {percent:.2f}%")
    print("\n".join(lines))
    if failed:
        return False, f"drop over {limit:.1f}% at {options.scale:g} times the full load: {', '.join(failed)}"
    return True, f"worst drop within {limit:.1f}% on {' and '.join(NETS)} at {options.scale:g} times the full load"


if __name__ == "__main__":
    own_check.main("ir-map", ir_map)
