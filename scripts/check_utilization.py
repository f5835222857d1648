#!/usr/bin/env python3
import argparse
import os
import sys

import odb

TARGET_PCT = {"knn_tile": 54.0, "knn_selector": 52.0}
TOLERANCE_PCT = 1.0
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def load(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    return database.getChip().getBlock()


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES)


def areas(block):
    to_um = 1.0 / block.getDbUnitsPerMicron()
    found = {"cells": 0.0, "macros": 0.0, "physical": 0.0, "scan_flops": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * to_um * master.getHeight() * to_um
        if master.isBlock():
            found["macros"] += area
        elif is_physical(master):
            found["physical"] += area
        else:
            found["cells"] += area
            found["scan_flops"] += master.getName().startswith("SDF")
    core = block.getCoreArea()
    found["core_width"] = core.dx() * to_um
    found["core_height"] = core.dy() * to_um
    found["core"] = found["core_width"] * found["core_height"]
    return found


def read_area_report(path):
    values = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 2:
                values[fields[0]] = [float(field) for field in fields[1:]]
    return values


def check_level(build, level):
    misses = []
    target = TARGET_PCT[level]
    floorplan_path = os.path.join(build, level, "2_floorplan.odb")
    area_path = os.path.join(build, level, "2_floorplan.area")
    for path in (floorplan_path, area_path):
        if not os.path.exists(path):
            misses.append(f"{path} is missing")
    if misses:
        return misses

    # FLOORPLAN
    found = areas(load(floorplan_path))
    utilization = 100.0 * (found["cells"] + found["macros"]) / found["core"]
    print(f"{level}: cells {found['cells']:.1f} um2, macros {found['macros']:.1f} um2, core "
          f"{found['core_width']:.3f} x {found['core_height']:.3f} um, utilization {utilization:.2f}% "
          f"(target {target:.0f}% +/- {TOLERANCE_PCT:.0f})")
    if abs(utilization - target) > TOLERANCE_PCT:
        misses.append(f"{level} utilization {utilization:.2f}% is off the {target:.0f}% target by more than "
                      f"{TOLERANCE_PCT:.0f} point")
    # The floorplan must still be the synthesized netlist, or the figure is no longer the one the target means.
    if found["scan_flops"]:
        misses.append(f"{level} floorplan already holds {found['scan_flops']} scan flops")

    # AREA REPORT
    # A report that disagrees with its database is left from another run.
    report = read_area_report(area_path)
    expected = {
        "cell_area_um2": [found["cells"]],
        "macro_area_um2": [found["macros"]],
        "core_um": [found["core_width"], found["core_height"]],
        "utilization_pct": [utilization],
    }
    tolerance = {"cell_area_um2": 0.5, "macro_area_um2": 0.5, "core_um": 0.01, "utilization_pct": 0.1}
    for key, values in expected.items():
        given = report.get(key)
        if given is None or len(given) != len(values):
            misses.append(f"{area_path} has no {key}")
        elif any(abs(a - b) > tolerance[key] for a, b in zip(given, values)):
            misses.append(f"{area_path} gives {key} {' '.join(f'{v:g}' for v in given)}, the database "
                          f"{' '.join(f'{v:.3f}' for v in values)}")

    # FINAL DATABASE
    final_path = os.path.join(build, level, "6_final.odb")
    if os.path.exists(final_path):
        final = areas(load(final_path))
        logic = 100.0 * (final["cells"] + final["macros"]) / final["core"]
        with_taps = 100.0 * (final["cells"] + final["macros"] + final["physical"]) / final["core"]
        print(f"{level}: final cells {final['cells']:.1f} um2, macros {final['macros']:.1f} um2, utilization "
              f"{logic:.2f}% ({with_taps:.2f}% with taps and fill), for information")
    else:
        print(f"{level}: no final database yet")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", choices=sorted(TARGET_PCT))
    parser.add_argument("--build", default="build")
    arguments = parser.parse_args()

    misses = []
    for level in arguments.levels:
        misses += check_level(arguments.build, level)
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"UTILIZATION {'FAIL' if misses else 'PASS'}: {len(arguments.levels)} levels, {len(misses)} misses")
    sys.exit(1 if misses else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    # openroad's Python session exits 0 after an uncaught exception, so the failure is passed on here.
    print(f"UTILIZATION FAIL: check stopped: {error!r}")
    sys.exit(2)
