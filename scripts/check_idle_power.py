#!/usr/bin/env python3
import json
import os
import sys

LIMIT_PCT = 15.0
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")
GROUPS = ("clock tree", "root gate", "register", "macro")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RAILS = {"VDD": "VDD", "VDDARRAY": "VDD", "VSS": "VSS"}

results = []
reports = {}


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
    reports[label] = (path, figures, total[0])
    return cells


# Both runs are measured by the sign-off power check on the final netlist with extracted
# parasitics, each over its own window, so the two figures differ only in their activity.
# cells of the final database by clock branch, from scripts/power_groups.tcl
def read_groups(path):
    if not os.path.isfile(path):
        result("groups", False, f"no cell groups {path}; they come from scripts/power_groups.tcl on the final database")
        return None
    groups = {}
    supplies = {}
    try:
        with open(path) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header != ["instance", "group", "branch"]:
                raise ValueError(f"header {header}")
            for number, line in enumerate(file, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise ValueError(f"line {number} has {len(fields)} fields")
                name, group, branch = fields
                if group.startswith("supply "):
                    supplies.setdefault(name, {})[group.split(" ", 1)[1].rstrip("!")] = branch
                elif group in GROUPS:
                    groups[name] = (group, branch)
                else:
                    raise ValueError(f"line {number} has the unknown group {group}")
    except (OSError, ValueError) as error:
        result("groups", False, f"{path} is not a cell group table: {error}")
        return None
    counts = {group: sum(1 for entry in groups.values() if entry[0] == group) for group in GROUPS}
    empty = [group for group in ("clock tree", "root gate", "register", "macro") if counts[group] == 0]
    if empty:
        result("groups", False, f"{path} has no {', '.join(empty)}")
        return None
    result("groups", True, ", ".join(f"{counts[group]} {group}" for group in GROUPS))
    return groups, supplies


# power of every instance in one run, summed by group and branch
def grouped_power(label, groups):
    path, figures, total = reports[label]
    table = os.environ.get(f"{label.upper()}_INSTANCES", os.path.join(os.path.dirname(path), "power", "instances.tsv"))
    if not os.path.isfile(table):
        result(f"{label}/instances", False, f"no instance table {table}; the power check writes it")
        return None
    sums = {}
    found = set()
    try:
        with open(table) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header != INSTANCE_COLUMNS:
                raise ValueError(f"header {header}")
            for number, line in enumerate(file, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(INSTANCE_COLUMNS):
                    raise ValueError(f"line {number} has {len(fields)} fields")
                watts = [float(value) for value in fields[2:]]
                group, branch = groups.get(fields[0], ("other", ""))
                if group != "other":
                    found.add(fields[0])
                sums[(group, branch)] = sums.get((group, branch), 0.0) + 1e3 * watts[3]
    except (OSError, ValueError) as error:
        result(f"{label}/instances", False, f"{table} is not an instance table: {error}")
        return None
    missing = sorted(set(groups) - found)
    if missing:
        result(f"{label}/instances", False, f"{table} lacks {len(missing)} cells of the groups (first {missing[0]}); "
               "the groups must come from the database that the run measured")
        return None
    macros = sum(value for (group, _), value in sums.items() if group == "macro")
    cells = sum(sums.values()) - macros
    expected = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    for name, value, figure in (("standard cells", cells, expected), ("macros", macros, figures["macro_power_mw"])):
        if abs(value - figure) > 1e-4 * abs(figure) + 1e-6:
            result(f"{label}/instances", False, f"{table} sums its {name} to {value:.6g} mW, the report to {figure:.6g} mW")
            return None
    result(f"{label}/instances", True, f"{table} agrees with the report ({cells:.4g} mW standard cells, {macros:.4g} mW macros)")
    return sums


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

# breakdown
# The groups are taken from the final database and applied to both runs. A flop's clock pin is part
# of the flop's own instance power, so the clock tree here holds only the buffers, inverters and
# dummy loads of the trees and the root gate.
groups = read_groups(os.environ.get("CELL_GROUPS", "build/checks/idle_power/groups.tsv"))
if groups is not None and load is not None and idle is not None:
    cells, supplies = groups
    corners = {label: text.split("on the run ", 1)[-1].split(", ", 1)[-1] for label, (_, _, text) in reports.items()}
    result("corner", corners["idle"] == corners["load"] and "corner " in corners["idle"],
           f"idle at {corners['idle']}, load at {corners['load']}")
    powers = {label: grouped_power(label, cells) for label in ("idle", "load")}
    if all(value is not None for value in powers.values()):
        rows = sorted({key for value in powers.values() for key in value},
                      key=lambda key: (("clock tree", "root gate", "register", "other", "macro").index(key[0]), key[1]))
        print(f"{'group':<34}{'idle mW':>12}{'load mW':>12}")
        for key in rows:
            name = f"{key[0]} {key[1]}".strip()
            print(f"{name:<34}{powers['idle'].get(key, 0.0):12.4f}{powers['load'].get(key, 0.0):12.4f}")
        for label, total in (("idle", idle), ("load", load)):
            tree = sum(value for (group, _), value in powers[label].items() if group in ("clock tree", "root gate"))
            result(f"{label}/clock tree", total > 0, f"{tree:.4g} mW of {total:.4g} mW standard-cell power"
                   + (f" ({100.0 * tree / total:.1f}%)" if total > 0 else "") + " in the clock trees and the root gate")
        idle_tree = sum(value for (group, _), value in powers["idle"].items() if group in ("clock tree", "root gate"))
        load_tree = sum(value for (group, _), value in powers["load"].items() if group in ("clock tree", "root gate"))
        result("clock tree", load_tree > 0, f"idle {idle_tree:.4g} mW against the full load's {load_tree:.4g} mW"
               + (f" ({100.0 * idle_tree / load_tree:.1f}%)" if load_tree > 0 else ""))

    # rails
    # The SRAM Liberty relates all its power to VDD and gives one leakage figure per cell, so the
    # macros' VDD and VDDARRAY pins are reported together.
    wrong = [f"{name} {pin} on {net}" for name, pins in supplies.items() for pin, net in pins.items()
             if RAILS.get(pin) != net]
    if not supplies or wrong:
        result("rails", False, f"macro supply pins {', '.join(wrong[:3]) if wrong else 'not found'}")
    else:
        for label, total in (("idle", idle), ("load", load)):
            macros = reports[label][1]["macro_power_mw"]
            result(f"{label}/rails", True, f"VDD feeds {total:.4g} mW of standard cells and {macros:.4g} mW of "
                   f"{len(supplies)} macro{'' if len(supplies) == 1 else 's'} on their VDD and VDDARRAY pins together, returned on VSS")
finish()
