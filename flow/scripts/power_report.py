import argparse
import csv
import hashlib
import json
import math
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

from power_ratios import LIMITS_PCT, RUNS

UNIT_COLUMNS = ["instance", "cell", "unit", "kind", "network", "depth"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]
CLOCK_KINDS = ("clock buffer", "clock gate", "flop or latch")
KINDS = {
    "clock buffer": "Clock buffers and inverters",
    "clock gate": "Clock gates",
    "flop or latch": "Flops and latches",
    "logic": "Logic",
    "physical": "Filler and antenna cells",
}

# the free-running clock network in the idle run, against full load (specification, Clock tree)
FREE_BUDGET_PCT = 4.0

# the map and the runs must hold the same instances, and the summed instances must give report.json's figure
INSTANCE_TOLERANCE = 0
TOTAL_TOLERANCE_PCT = 0.5


class InputError(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    rows = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != columns:
            raise InputError(f"{path} starts with {header}, not the columns {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise InputError(f"{path} line {number} has {len(row)} fields, not {len(columns)}")
            if row[0] in rows:
                raise InputError(f"{path} line {number} repeats instance {row[0]}")
            rows[row[0]] = row[1:]
    if not rows:
        raise InputError(f"{path} holds no instances")
    return rows


def read_power(path):
    rows = read_table(path, POWER_COLUMNS)
    power = {}
    for name, (cell, *values) in rows.items():
        try:
            total = float(values[-1])
        except ValueError:
            total = math.nan
        if not math.isfinite(total):
            raise InputError(f"{path} gives instance {name} the power {values[-1]!r}")
        power[name] = (cell, total)
    return power


def read_run(path, test, database):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise InputError(f"{path} is no JSON ({error})")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise InputError(f"{path} has no power check section")
    if check.get("status") != "pass":
        raise InputError(f"{path}: the power check is {check.get('status')}")

    figures = {}
    for name in FIGURES:
        value = check.get("figures", {}).get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path} has no figure {name} in its power check")
        figures[name] = float(value)

    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    for name in ("total", "annotated"):
        if name not in items:
            raise InputError(f"{path} has no item {name} in its power check")
    match = re.search(r"on the run (?P<plusargs>.+), mode (?P<mode>\S+), corner (?P<corner>\S+)$", items["total"])
    if not match:
        raise InputError(f"{path} names no run, mode and corner in {items['total']!r}")
    if f"+test={test} " not in match["plusargs"] + " ":
        raise InputError(f"{path} is the run {match['plusargs']}, not test={test}")

    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    if list(databases.values()) != [database["digest"]]:
        made_on = ", ".join(f"{name} ({digest[:12]})" for name, digest in databases.items()) or "no database"
        raise InputError(f"{path} was made on {made_on}, not on {database['path']} ({database['digest'][:12]})")

    annotated = re.match(r"([\d.]+) %.* of (\d+) pins", items["annotated"])
    activity = (f"bench run, {annotated[1]}% of {int(annotated[2]):,} pins annotated" if annotated
                else items["annotated"])
    return dict(figures, plusargs=match["plusargs"], mode=match["mode"], corner=match["corner"],
                activity=activity, notes=check.get("notes", []),
                cells_mw=figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"])


def sum_run(load, units, power):
    failures = []
    only_map = sorted(set(units) - set(power))
    only_run = sorted(set(power) - set(units))
    for names, where in ((only_map, "the map alone"), (only_run, "the run alone")):
        if len(names) > INSTANCE_TOLERANCE:
            failures.append(f"{load}: {len(names)} instances are in {where}, e.g. {', '.join(names[:3])}")
    differ = sorted(name for name in set(units) & set(power) if units[name][0] != power[name][0])
    if differ:
        failures.append(f"{load}: {len(differ)} instances have another cell in the run, e.g. {differ[0]}")

    by_unit = defaultdict(float)
    by_kind = defaultdict(float)
    by_free = defaultdict(float)
    by_depth = defaultdict(float)
    for name, (cell, total) in power.items():
        if name not in units:
            continue
        unit, kind, network, depth = units[name][1:]
        by_kind[kind] += total * 1e3
        if kind != "macro":
            by_unit[unit] += total * 1e3
        if network == "free-running":
            by_free[kind] += total * 1e3
        if kind in CLOCK_KINDS and depth != "-":
            by_depth[(unit, int(depth))] += total * 1e3
    return by_unit, by_kind, by_free, by_depth, failures


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row)]
    return lines + [""]


def mw(value):
    return f"{value:.3f}"


# no share of a power that shows as zero
def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole >= 0.0005 else "-"


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def heading(text, mark="="):
    return [text, mark * len(text), ""]


def document(args, database, runs, units, by_unit, by_kind, by_free, by_depth, totals):
    loads = [load for load, _ in RUNS]
    source = f"the final database of the {args.run}" if args.run else "the final database"
    title = "Three-run power report"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(
        f"Standard-cell power of ``weipa_demod`` is measured by the sign-off power check in three runs of the "
        f"testbench on {source} (``{database['path'].name}``, SHA-256 ``{database['digest'][:12]}``). Each run's "
        f"power is summed here by unit and by cell kind from the check's power per instance. The limits on the "
        f"ratios are those of the specification, Power.")
    lines += paragraph(
        "This document is generated by ``make power-report`` after ``make power`` "
        "(``python3 flow/scripts/power_report.py``) and is not edited by hand.")

    lines += heading("Runs")
    rows = [[load, f"``test={test}``", f"``{runs[load]['plusargs']}``", f"{runs[load]['workload_ns']:,.0f}",
             runs[load]["activity"], f"{runs[load]['corner']}, mode {runs[load]['mode']}"] for load, test in RUNS]
    lines += table("Power runs", ["Load", "Bench run", "Plusargs", "Length (ns)", "Activity", "Corner"], rows)
    notes = defaultdict(list)
    for load in loads:
        for note in runs[load]["notes"]:
            notes[note].append(load)
    if notes:
        lines += ["The power check adds these notes:", ""]
        lines += [f"* {note} ({', '.join(given)})" for note, given in notes.items()] + [""]

    rows = []
    for load in loads:
        difference = 100.0 * (totals[load] - runs[load]["cells_mw"]) / runs[load]["cells_mw"]
        rows.append([load, mw(totals[load]), mw(runs[load]["cells_mw"]), f"{abs(difference):.3f}%",
                     mw(runs[load]["macro_power_mw"]), mw(runs[load]["pad_power_mw"]), mw(runs[load]["power_mw"])])
    lines += paragraph(
        f"Standard-cell power is the sum over the instances of the run. It is held within {TOTAL_TOLERANCE_PCT}% "
        f"of the check's total less its macro and pad power.")
    lines += table("Totals (mW)", ["Load", "Cells, by instance", "Cells, by the check", "Difference",
                                   "Macros", "Pads", "Total"], rows)

    lines += heading("Power by unit")
    full = by_unit["full"]
    named = sorted((unit for unit in full if unit not in ("top", "shared clock")), key=lambda unit: -full[unit])
    cells = defaultdict(int)
    for _, unit, kind, _, _ in units.values():
        if kind not in ("macro", "physical"):
            cells[unit] += 1
    rows = []
    for unit in named + [unit for unit in ("top", "shared clock") if unit in full]:
        label = unit if unit in ("top", "shared clock") else f"``{unit}``"
        rows.append([label, f"{cells[unit]:,}"] + [mw(by_unit[load][unit]) for load in loads]
                    + [share(by_unit[load][unit], full[unit]) for load in ("partial", "idle")])
    rows.append(["All units", f"{sum(cells.values()):,}"] + [mw(totals[load]) for load in loads]
                + [share(totals[load], totals["full"]) for load in ("partial", "idle")])
    lines += paragraph("Standard-cell power by unit, with the SRAM macros left out. The cell counts leave out "
                       "filler and antenna cells, which belong to the top level.")
    lines += table("Standard-cell power by unit (mW)",
                   ["Unit", "Cells", "Full", "Partial", "Idle", "Partial/full", "Idle/full"], rows)

    lines += heading("Power by cell kind")
    counts = defaultdict(int)
    for _, unit, kind, _, _ in units.values():
        counts[kind] += 1
    rows = [[label, f"{counts[kind]:,}"] + [mw(by_kind[load][kind]) for load in loads]
            + [share(by_kind[load][kind], by_kind["full"][kind]) for load in ("partial", "idle")]
            for kind, label in KINDS.items()]
    rows.append(["Standard cells", f"{sum(counts[kind] for kind in KINDS):,}"] + [mw(totals[load]) for load in loads]
                + [share(totals[load], totals["full"]) for load in ("partial", "idle")])
    rows.append(["SRAM macros", f"{counts['macro']:,}"] + [mw(by_kind[load]["macro"]) for load in loads]
                + [share(by_kind[load]["macro"], by_kind["full"]["macro"]) for load in ("partial", "idle")])
    lines += table("Power by cell kind (mW)",
                   ["Kind", "Cells", "Full", "Partial", "Idle", "Partial/full", "Idle/full"], rows)

    lines += heading("Free-running clock network")
    counts = defaultdict(int)
    for _, unit, kind, network, _ in units.values():
        if network == "free-running":
            counts[kind] += 1
    free_kinds = [kind for kind in KINDS if counts[kind]]
    rows = [[KINDS[kind], f"{counts[kind]:,}"] + [mw(by_free[load][kind]) for load in loads] for kind in free_kinds]
    free_totals = {load: sum(by_free[load].values()) for load in loads}
    rows.append(["Free-running network", f"{sum(counts.values()):,}"] + [mw(free_totals[load]) for load in loads])
    lines += paragraph(
        "The free-running network holds the buffers and inverters that a clock port reaches through buffers and "
        "inverters alone, and the clock gates, flops and latches whose clock pin they drive. It runs in every "
        "cycle whatever the load.")
    lines += table("Free-running clock network by cell kind (mW)", ["Kind", "Cells", "Full", "Partial", "Idle"], rows)
    idle_share = 100.0 * free_totals["idle"] / runs["full"]["cells_mw"]
    lines += paragraph(
        f"In the idle run the free-running network takes {free_totals['idle']:.3f} mW, {idle_share:.1f}% of "
        f"full-load standard-cell power, against a budget of {FREE_BUDGET_PCT:.0f}% "
        f"({'met' if idle_share <= FREE_BUDGET_PCT else 'missed'}).")

    lines += heading("Clock power by gate depth")
    counts = defaultdict(int)
    for _, unit, kind, _, depth in units.values():
        if kind in CLOCK_KINDS and depth != "-":
            counts[(unit, int(depth))] += 1
    rows = []
    for unit in named + [unit for unit in ("top", "shared clock") if unit in full]:
        label = unit if unit in ("top", "shared clock") else f"``{unit}``"
        for depth in sorted(level for name, level in counts if name == unit):
            key = (unit, depth)
            rows.append([label, str(depth), f"{counts[key]:,}"] + [mw(by_depth[load][key]) for load in loads]
                        + [share(by_depth[load][key], by_depth["full"][key]) for load in ("partial", "idle")])
    lines += paragraph(
        "Clock buffers and inverters, the clock pins of clock gates, and flops and latches, by unit and by the "
        "number of clock gates between their clock input and the clock port. Depth 0 is the free-running network. "
        "In a unit with a unit gate, depth 1 lies below it and above the leaf gates, and runs in every cycle in which "
        "the unit gate is open, and depth 2 lies below a leaf gate. In a unit without one, depth 1 lies below a leaf "
        "gate. The power of a flop or latch is its whole power, not only that of its clock pin.")
    lines += table("Clock power by unit and gate depth (mW)",
                   ["Unit", "Depth", "Cells", "Full", "Partial", "Idle", "Partial/full", "Idle/full"], rows)

    lines += heading("Ratios")
    rows = []
    for load, limit in LIMITS_PCT.items():
        ratio = 100.0 * runs[load]["cells_mw"] / runs["full"]["cells_mw"]
        rows.append([f"{load}/full", f"{ratio:.1f}%", f"{limit:.0f}%", "met" if ratio <= limit else "missed"])
    lines += paragraph("The ratios are formed from the check's standard-cell power, as ``make power`` forms them.")
    lines += table("Standard-cell power against full load", ["Ratio", "Cells", "Limit", "Result"], rows)

    lines += heading("Attribution")
    lines += paragraph(
        "Each instance of the database is given a unit and a kind by ``flow/scripts/power_units.tcl``. Units are "
        "the top-level instances of ``weipa_demod``, and the top level itself is ``top``.")
    rules = [
        "Flops, latches and macros belong to the top-level instance that their name begins with.",
        "Buffers, inverters and clock gates on the nets of the ``core_clk`` and ``fabric_clk`` networks, the delay "
        "buffers included, belong to the unit whose flops, latches and macros they clock. Those that clock more "
        "than one unit are counted as shared clock. The unit clock gates (``tracker_gate`` and the others) thus "
        "count to the units they clock.",
        "Logic, with tie cells and hold buffers, belongs to the unit of the nearest flop, latch, macro or clock "
        "gate input that it drives, counted in cells, and a tie goes to the sink first in the database. Enable "
        "logic of a clock gate that clocks more than one unit, and logic that drives only output ports, count to "
        "the top level.",
        "Filler and antenna cells belong to the top level.",
    ]
    for rule in rules:
        lines += textwrap.wrap(rule, 100, initial_indent="* ", subsequent_indent="  ")
    lines.append("")
    allowed = f", with at most {INSTANCE_TOLERANCE} left over in either," if INSTANCE_TOLERANCE else ""
    lines += paragraph(f"The map and each run must hold the same instances{allowed} with the same cells, or no "
                       f"document is written.")
    return "\n".join(lines) + "\n"


def fail(failures, output):
    print("\n".join(f"FAIL {failure}" for failure in failures))
    print(f"FAIL no power report written to {output}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", type=Path)
    parser.add_argument("database", type=Path)
    parser.add_argument("power", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--run", default="", help="name of the run that made the figures")
    args = parser.parse_args()

    args.output.unlink(missing_ok=True)
    failures = []
    runs = {}
    by_unit = {}
    by_kind = {}
    by_free = {}
    by_depth = {}
    totals = {}
    try:
        if not args.database.is_file():
            raise InputError(f"{args.database} is missing")
        database = {"path": args.database, "digest": hashlib.sha256(args.database.read_bytes()).hexdigest()}
        units = read_table(args.units, UNIT_COLUMNS)
        strange = sorted({kind for _, _, kind, _, _ in units.values()} - set(KINDS) - {"macro"})
        networks = sorted({network for *_, network, _ in units.values()} - {"free-running", "-"})
        depths = sorted({depth for *_, depth in units.values()} - {"-"} - {str(level) for level in range(8)})
        if depths:
            raise InputError(f"{args.units} has the unknown gate depths {', '.join(depths)}")
        if networks:
            raise InputError(f"{args.units} has the unknown networks {', '.join(networks)}")
        if strange:
            raise InputError(f"{args.units} has the unknown kinds {', '.join(strange)}")
    except InputError as error:
        fail([str(error)], args.output)

    for load, test in RUNS:
        try:
            runs[load] = read_run(args.power / test / "report.json", test, database)
            power = read_power(args.power / test / "power" / "instances.tsv")
        except InputError as error:
            failures.append(f"{load}: {error}")
            continue
        by_unit[load], by_kind[load], by_free[load], by_depth[load], missed = sum_run(load, units, power)
        failures += missed
        totals[load] = sum(by_unit[load].values())
        difference = 100.0 * (totals[load] - runs[load]["cells_mw"]) / runs[load]["cells_mw"]
        if abs(difference) > TOTAL_TOLERANCE_PCT:
            failures.append(f"{load}: the instances sum to {totals[load]:.3f} mW of standard cells, "
                            f"{difference:+.2f}% from the check's {runs[load]['cells_mw']:.3f} mW")

    if failures:
        fail(failures, args.output)
    args.output.write_text(document(args, database, runs, units, by_unit, by_kind, by_free, by_depth, totals))
    for load in totals:
        print(f"{load:<8} cells {totals[load]:8.3f} mW by instance, {runs[load]['cells_mw']:8.3f} mW by the check")
    print(f"PASS power report written to {args.output}")


if __name__ == "__main__":
    main()
