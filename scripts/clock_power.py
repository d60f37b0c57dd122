#!/usr/bin/env python3
import argparse
import csv
import re
from collections import defaultdict
from pathlib import Path

import own_check

KINDS = ["flop clock pins", "tree buffers", "balancing buffers", "fanout splitters", "clock gates", "other"]
ENABLE = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
GROUPS = [
    ("register file", r"^u_core\.u_cpu\.u_regfile\."),
    ("store buffer entries", r"^u_core\.u_store_buffer\.entry_"),
    ("instruction queue", r"^u_core\.u_cpu\.queue_"),
    ("configuration registers", r"^u_core\.u_config\."),
    ("control and status registers", r"^u_core\.u_cpu\.u_csr\."),
    ("counters", r"(^|\.)count_|_count(\[|\$|$)"),
]


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", action="append", required=True, help="workload=instances.tsv")
    parser.add_argument("--period", type=float, default=8.695, help="core clock period in ns")
    return parser.parse_args()


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit(name):
    parts = plain(name).split(".")
    if parts[0] == "u_core" and len(parts) > 2 and re.search(r"_(por|reset|sync)$", parts[1]):
        return "synchronizers"
    if parts[0] == "u_core" and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[1]
    if parts[0] == "u_core":
        return "u_core"
    return "top"


def kind(name, master):
    name = plain(name)
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_mux"):
        return "clock gates"
    if name.startswith("clkbuf_"):
        return "tree buffers"
    if name.startswith(("clkpad_", "clkeco_")):
        return "balancing buffers"
    if name.startswith("clkfan"):
        return "fanout splitters"
    return "other"


def read_table(path):
    with open(path) as file:
        return {row["instance"]: row for row in csv.DictReader(file, delimiter="\t")}


def group(name):
    for label, pattern in GROUPS:
        if re.search(pattern, plain(name)):
            return label
    return ""


def sink_shares(netlist, clock_cells, label):
    # each clock cell's share of the registers and macros below it, by label
    drives = {}
    loads = defaultdict(list)
    for master, name, pins, _ in own_check.instances(netlist):
        name = plain(name)
        for pin, net in pins.items():
            net = net.strip()
            if pin in OUTPUTS:
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    shares = {}

    def below(cell, seen):
        counts = defaultdict(int)
        for net in drives.get(cell, []):
            for load in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                if load in clock_cells:
                    for key, value in below(load, seen).items():
                        counts[key] += value
                else:
                    counts[label(load)] += 1
        return counts

    for cell in clock_cells:
        counts = below(cell, {cell})
        total = sum(counts.values())
        shares[cell] = {key: value / total for key, value in counts.items()} if total else {label(cell): 1.0}
    return shares


def main():
    options = arguments()
    tables = {}
    for item in options.table:
        workload, _, path = item.partition("=")
        tables[workload] = read_table(own_check.need_file(path, "instance table"))
    first = next(iter(tables.values()))
    clock_cells = {plain(name) for name, row in first.items() if row["group"] == "clock"}
    netlist = Path(options.netlist).read_text()
    shares = sink_shares(netlist, clock_cells, unit)
    group_shares = sink_shares(netlist, clock_cells, group)

    power = defaultdict(float)
    flops = defaultdict(int)
    enabled = defaultdict(int)
    for workload, table in tables.items():
        for name, row in table.items():
            if row["group"] == "sequential":
                power[(workload, unit(name), "flop clock pins")] += float(row["clock_pin_internal"])
                if workload == next(iter(tables)):
                    flops[unit(name)] += 1
                    enabled[unit(name)] += bool(ENABLE.search(name))
            elif row["group"] == "clock":
                for owner, share in shares[plain(name)].items():
                    power[(workload, owner, kind(name, row["master"]))] += share * float(row["total"])

    units = sorted({key[1] for key in power} | set(flops))
    header = f"{'unit':16} {'flops':>6} {'enable':>6}"
    for workload in tables:
        header += "".join(f" {workload[:4] + ' ' + kind.split()[0][:7]:>14}" for kind in KINDS) + f" {workload + ' mW':>11}"
    print(header)
    totals = defaultdict(float)
    for name in units:
        line = f"{name:16} {flops[name]:6} {enabled[name]:6}"
        for workload in tables:
            row = 0.0
            for item in KINDS:
                value = power[(workload, name, item)]
                totals[(workload, item)] += value
                row += value
                line += f" {value * 1e3:14.4f}"
            line += f" {row * 1e3:11.4f}"
        print(line)
    line = f"{'total':16} {sum(flops.values()):6} {sum(enabled.values()):6}"
    for workload in tables:
        line += "".join(f" {totals[(workload, item)] * 1e3:14.4f}" for item in KINDS)
        line += f" {sum(totals[(workload, item)] for item in KINDS) * 1e3:11.4f}"
    print(line)

    # toggles per core cycle of the register outputs, so that a low figure marks a held value
    print()
    print(f"{'register group':30} {'flops':>6} {'enable':>6}" + "".join(
        f" {workload + ' toggles':>15} {workload + ' pins mW':>15} {workload + ' tree mW':>15}" for workload in tables))
    for label, _ in GROUPS:
        members = [name for name, row in first.items() if row["group"] == "sequential" and group(name) == label]
        line = f"{label:30} {len(members):6} {sum(bool(ENABLE.search(name)) for name in members):6}"
        for workload, table in tables.items():
            toggles = sum(float(table[name]["output_density"]) for name in members) * options.period * 1e-9
            pins = sum(float(table[name]["clock_pin_internal"]) for name in members)
            tree = sum(group_shares[plain(name)].get(label, 0.0) * float(row["total"])
                       for name, row in table.items() if row["group"] == "clock")
            line += f" {toggles / max(len(members), 1):15.4f} {pins * 1e3:15.4f} {tree * 1e3:15.4f}"
        print(line)


if __name__ == "__main__":
    main()
