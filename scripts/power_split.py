#!/usr/bin/env python3
"""Block power at the workload by cell group, from the sign-off power folders of the top and the partition."""

import csv
import json
import re
import sys
from pathlib import Path

HOLD_NAME = re.compile(r"^hold\d+$|_hold_\d+$")
TREE_DELAY_NAME = re.compile(r"^delaybuf_\d+_")
CLOCK_DELAY_NAME = re.compile(r"_clock_delay_\d+$|_clk_delay_\d+$|_clock_buffer$|_clock_late_\d+$")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def check_finished(path):
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "SCRIPT FINISHED":
        fail(f"{path} does not end with SCRIPT FINISHED")
    for number, line in enumerate(lines, 1):
        if line.startswith("Error"):
            fail(f"{path}:{number}: {line}")


def read_groups(folder):
    path = folder / "clocks.log"
    check_finished(path)
    groups = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("GROUP"):
            continue
        match = re.fullmatch(r"GROUP (clock|sequential) (\S.*)", line)
        if not match:
            fail(f"{path}:{number}: cannot parse {line!r}")
        groups.setdefault(match.group(2), set()).add(match.group(1))
    if not groups:
        fail(f"{path} holds no GROUP lines")
    return groups


def read_instances(folder):
    path = folder / "instances.tsv"
    check_finished(folder / "power.log")
    if not path.is_file():
        fail(f"missing {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}:1: unexpected header {header}")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                power = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {fields[2:]}")
            rows.append((fields[0], fields[1], power))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def signed_off_power(folder):
    path = folder.parent / "report.json"
    try:
        return float(json.loads(read_text(path))["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no figures/power_mw ({error})")


def unannotated(folder):
    return len(read_text(folder / "unannotated.txt").split())


def add(totals, group, power, counted=True):
    entry = totals.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += counted
    for index, value in enumerate(power):
        entry[index + 1] += value


def split_partition(folder):
    groups = read_groups(folder)
    totals = {}
    for name, cell, power in read_instances(folder):
        if cell.startswith("RM_"):
            group = "grid SRAMs"
        elif "clock" in groups.get(name, ()):
            group = "clock network"
        else:
            group = "rest"
        add(totals, group, power)
    return totals


def main():
    if len(sys.argv) != 3:
        fail("usage: power_split.py TOP_POWER_FOLDER PARTITION_POWER_FOLDER")
    top_folder = Path(sys.argv[1])
    lane_folder = Path(sys.argv[2])

    # Top by cell group
    groups = read_groups(top_folder)
    totals = {}
    lanes = 0
    for name, cell, power in read_instances(top_folder):
        kinds = groups.get(name, set())
        if cell == "dbs_lane":
            if any(power):
                fail(f"the top table gives {name} its own power, which would count the partition twice")
            lanes += 1
            continue
        if "clock" in kinds:
            if HOLD_NAME.search(name):
                fail(f"{name} matches a hold name but drives a clock")
            if cell.startswith("sg13g2_slgcp"):
                group = "clock gates"
            elif TREE_DELAY_NAME.search(name):
                group = "tree delay buffers (delaybuf_*)"
            elif CLOCK_DELAY_NAME.search(name):
                group = "partition, link and SRAM clock cells"
            else:
                group = "clock buffers and inverters"
        elif HOLD_NAME.search(name):
            group = "hold buffers and delay cells"
        elif cell.startswith("RM_"):
            group = "staging SRAMs"
        elif "sequential" in kinds:
            group = "flops"
        else:
            group = "other logic"
        add(totals, group, power, not cell.startswith("sg13g2_fill"))
    if lanes == 0:
        fail(f"no dbs_lane instance in {top_folder / 'instances.tsv'}")

    # Partitions from their own run
    lane_totals = split_partition(lane_folder)
    lane_power = [sum(entry[index] for entry in lane_totals.values()) for index in range(1, 5)]
    lane_expected = signed_off_power(lane_folder)
    if abs(lane_power[3] - lane_expected) > 0.01:
        fail(f"partition table sums to {lane_power[3]:.3f} mW, sign-off gives {lane_expected:.3f} mW")
    totals[f"partitions ({lanes} x own run)"] = [lanes] + [lanes * value for value in lane_power]

    block = sum(entry[4] for entry in totals.values())
    expected = signed_off_power(top_folder)
    if abs(block - expected) > 0.01:
        fail(f"groups sum to {block:.3f} mW, sign-off gives {expected:.3f} mW")

    # Report
    order = ["clock buffers and inverters", "tree delay buffers (delaybuf_*)", "clock gates",
             "partition, link and SRAM clock cells", "hold buffers and delay cells", "flops",
             "other logic", "staging SRAMs", f"partitions ({lanes} x own run)"]
    missing = set(totals) - set(order)
    if missing:
        fail(f"groups without a row: {sorted(missing)}")
    print(f"Power at the workload from {top_folder.resolve()} and {lane_folder.resolve()}, mW")
    print(f"{'group':40} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for group in order:
        cells, internal, switching, leakage, total = totals.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        print(f"{group:40} {cells:6d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {total:8.3f} {100 * total / block:5.1f}%")
    print(f"{'block':40} {'':6} {'':9} {'':9} {'':8} {block:8.3f}  (sign-off {expected:.3f})")
    clock = sum(totals.get(group, [0] * 5)[4] for group in order[:4])
    clock_switching = sum(totals.get(group, [0] * 5)[2] for group in order[:4])
    top = block - totals[f"partitions ({lanes} x own run)"][4]
    print(f"Top clock network {clock:.3f} mW, of which {clock_switching:.3f} mW is switching of the clock nets it drives")
    print(f"Top without partitions {top:.3f} mW")
    print("Partition, one instance: " + ", ".join(
        f"{group} {lane_totals[group][4]:.3f} mW" for group in ["clock network", "grid SRAMs", "rest"] if group in lane_totals))
    print(f"Pins without workload activity: top {unannotated(top_folder)}, partition {unannotated(lane_folder)}")


main()
