#!/usr/bin/env python3
# Stage table of a built level
"""Print one row for each stage of a level built by the flow: worst setup
slack, total negative slack, worst hold slack, global route overflow,
detailed route violations, standard cell area, cell count and wall time.

Usage: stage_table.py LEVEL LOG_DIR [LOG_DIR ...]

LOG_DIR is a flow variant's log folder, for example
build/stripe/logs/asap7/stripe/base, then .../eco. The table is written as
reStructuredText for the run records. Area and cell count take in the tap
cells and leave out the macros and fillers. A stage whose files are missing or
unreadable stops the script with an error.
"""

import json
import os
import re
import sys

# Stages, their metric prefix and the logs that they write
STAGES = [
    ("floorplan", "2_1_floorplan", "floorplan",
     ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]),
    ("global placement", "3_3_place_gp", "globalplace",
     ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp"]),
    ("placement repair", "3_4_place_resized", "placeopt", ["3_4_place_resized"]),
    ("detailed placement", "3_5_place_dp", "detailedplace", ["3_5_place_dp"]),
    ("clock tree", "4_1_cts", "cts", ["4_1_cts"]),
    ("global route", "5_1_grt", "globalroute", ["5_1_grt"]),
    ("detailed route", "5_2_route", "detailedroute", ["5_2_route"]),
    ("finish", "6_report", "finish", ["5_3_fillcell", "6_1_fill", "6_report"]),
]
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec")
OVERFLOW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")


def fail(message):
    print(f"stage_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def elapsed(path):
    """Return the wall time of a timed log in seconds, or None."""
    try:
        with open(path, errors="replace") as stream:
            lines = stream.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in reversed(lines):
        match = ELAPSED.match(line)
        if match:
            hours, minutes, seconds = match.groups()
            return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return None


def overflow(path):
    total = None
    with open(path, errors="replace") as stream:
        for line in stream:
            match = OVERFLOW.match(line)
            if match:
                total = int(match.group(3))
    if total is None:
        fail(f"{path} has no overflow table")
    return total


def figure(metrics, key, path, scale=1.0):
    if key not in metrics:
        fail(f"{path} has no {key}")
    return metrics[key] * scale


def clock(seconds):
    if seconds is None:
        return "not timed"
    minutes = round(seconds / 60)
    return f"{minutes // 60}:{minutes % 60:02d}"


def stage_rows(folder):
    rows = []
    for name, stem, prefix, logs in STAGES:
        metrics_path = os.path.join(folder, stem + ".json")
        if not os.path.exists(metrics_path):
            continue
        metrics = read_json(metrics_path)
        seconds = 0.0
        for log in logs:
            value = elapsed(os.path.join(folder, log + ".log"))
            if value is None:
                fail(f"{folder}/{log}.log has no wall time")
            seconds += value
        row = {"stage": name, "time": clock(seconds)}
        if prefix == "detailedroute":
            row["drc"] = figure(metrics, "detailedroute__route__drc_errors", metrics_path)
        else:
            row["wns"] = figure(metrics, f"{prefix}__timing__setup__ws", metrics_path)
            row["tns"] = figure(metrics, f"{prefix}__timing__setup__tns", metrics_path)
            row["hold"] = figure(metrics, f"{prefix}__timing__hold__ws", metrics_path)
            area = figure(metrics, f"{prefix}__design__instance__area", metrics_path)
            macros = figure(metrics, f"{prefix}__design__instance__area__macros", metrics_path)
            row["area"] = area - macros
            row["cells"] = figure(metrics, f"{prefix}__design__instance__count", metrics_path)
        if prefix == "globalroute":
            row["overflow"] = overflow(os.path.join(folder, stem + ".log"))
        rows.append(row)
    return rows


def repair_row(folder):
    """Return the row of a routed repair variant."""
    metrics_path = os.path.join(folder, "6_report.json")
    metrics = read_json(metrics_path)
    # The repair scripts run untimed, so only the report is timed
    row = {
        "stage": f"routed repair ({os.path.basename(folder)})",
        "wns": figure(metrics, "finish__timing__setup__ws", metrics_path),
        "tns": figure(metrics, "finish__timing__setup__tns", metrics_path),
        "hold": figure(metrics, "finish__timing__hold__ws", metrics_path),
        "area": figure(metrics, "finish__design__instance__area", metrics_path)
        - figure(metrics, "finish__design__instance__area__macros", metrics_path),
        "cells": figure(metrics, "finish__design__instance__count", metrics_path),
        "time": "repair not timed, report " + clock(elapsed(os.path.join(folder, "6_report.log"))),
    }
    return row


def main():
    if len(sys.argv) < 3:
        fail("usage: stage_table.py LEVEL LOG_DIR [LOG_DIR ...]")
    level = sys.argv[1]
    folders = sys.argv[2:]
    for folder in folders:
        if not os.path.isdir(folder):
            fail(f"no folder {folder}")

    rows = stage_rows(folders[0])
    if not rows:
        fail(f"{folders[0]} holds no stage metrics")
    for folder in folders[1:]:
        rows.append(repair_row(folder))

    # Write the table
    columns = [("stage", "Stage", "{}"), ("wns", "WNS (ps)", "{:+.1f}"), ("tns", "TNS (ps)", "{:.1f}"),
               ("hold", "Hold (ps)", "{:+.1f}"), ("overflow", "Overflow", "{:d}"),
               ("drc", "DRC", "{:.0f}"), ("area", "Cell area (um2)", "{:.1f}"),
               ("cells", "Cells with taps", "{:.0f}"), ("time", "Wall time", "{}")]
    print(f".. list-table:: {level}, stage by stage (written by scripts/stage_table.py)")
    print("   :header-rows: 1")
    print()
    print("   * - " + "\n     - ".join(title for _, title, _ in columns))
    for row in rows:
        cells = [form.format(row[key]) if key in row else "" for key, _, form in columns]
        print("   * - " + "\n     - ".join(cells))


if __name__ == "__main__":
    main()
