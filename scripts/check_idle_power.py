#!/usr/bin/env python3
import json
import os
import sys

LIMIT_PCT = 15.0
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")

results = []


def result(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if results and all(results) else 1)


# power of one run, as the power check of its own sign-off configuration measured it
def standard_cell_power(label, path, run):
    if not os.path.isfile(path):
        result(f"{label}/report", False, f"no report {path}; it comes from make {label}-power-run")
        return None
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        result(f"{label}/report", False, f"{path} is not a report: {error}")
        return None
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        result(f"{label}/report", False, f"{path} has no power check")
        return None
    items = power.get("items", [])
    failed = [item for item in items if item.get("status") != "pass"]
    if power.get("status") != "pass" or failed:
        first = failed[0] if failed else {"name": "status", "text": power.get("status")}
        result(f"{label}/run", False, f"the power check of {path} did not pass ({first.get('name')}: {first.get('text')})")
        return None
    total = [item.get("text", "") for item in items if item.get("name") == "total"]
    # the report names the run by its plusargs, with or without the leading '+'
    if not total or not any(f"on the run {name}," in total[0] + "," for name in (run, "+" + run)):
        result(f"{label}/run", False, f"{path} was not measured on the run {run} ({total[0] if total else 'no total item'})")
        return None
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        result(f"{label}/figures", False, f"{path} lacks {', '.join(missing)}")
        return None
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    window = figures.get("workload_ns")
    result(f"{label}/run", True, f"{total[0]}; standard cells {cells:.4g} mW of {figures['power_mw']:.4g} mW"
           + (f" over {window:.0f} ns" if isinstance(window, (int, float)) else ""))
    return cells


# Both runs are measured by the sign-off power check on the final netlist with extracted
# parasitics, each over its own window, so the two figures differ only in their activity.
load = standard_cell_power("load", os.environ.get("LOAD_REPORT", "build/checks/idle_power/load/report.json"), "test=workload")
idle = standard_cell_power("idle", os.environ.get("IDLE_REPORT", "build/checks/idle_power/idle/report.json"), "test=idle")
if load is not None and idle is not None:
    if load <= 0:
        result("ratio", False, f"the full load's standard-cell power is {load:.4g} mW")
    else:
        ratio = 100.0 * idle / load
        result("ratio", ratio <= LIMIT_PCT,
               f"idle {idle:.4g} mW is {ratio:.2f}% of the full load's {load:.4g} mW (at most {LIMIT_PCT:g}%)")
finish()
