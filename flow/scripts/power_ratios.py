import json
import math
import sys
import tomllib
from pathlib import Path

RUNS = [("full", "workload"), ("partial", "partial"), ("idle", "idle")]
LIMITS_PCT = {"idle": 15.0, "partial": 45.0}
FIGURES = ["power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]


def main():
    folder = Path(sys.argv[1])
    settings = tomllib.loads(Path(sys.argv[2]).read_text()).get("power", {})
    window = f"from {settings.get('from_ns', 'the start')} to {settings.get('to_ns', 'the end')} of each run"
    failures = []
    rows = {}
    notes = []
    sources = []

    for load, test in RUNS:
        path = folder / test / "report.json"
        if not path.is_file():
            failures.append(f"{load}: {path} is missing")
            continue
        try:
            report = json.loads(path.read_text())
            check = report["checks"]["power"]
        except (ValueError, KeyError) as error:
            failures.append(f"{load}: {path} holds no power check ({error!r})")
            continue
        databases = [f"{name} ({digest[:12]})" for name, digest in report.get("inputs", {}).items()
                     if name.endswith((".odb", ".def"))]
        items = [item["text"] for item in check.get("items", []) if item.get("name") in ("total", "annotated")]
        sources.append(f"{load}: {', '.join(databases) or 'no database named'}; " + "; ".join(items))

        if not any(f"test={test}" in item for item in items):
            failures.append(f"{load}: {path} does not name the run test={test}")
        if check.get("status") != "pass":
            items = "; ".join(item.get("text", item.get("name", "")) for item in check.get("items", []))
            failures.append(f"{load}: the power check of test={test} is {check.get('status')}: {items}")
        notes += [f"{load}: {note}" for note in check.get("notes", [])]

        figures = check.get("figures", {})
        values = {}
        for name in FIGURES:
            value = figures.get(name)
            if isinstance(value, dict):
                value = value.get("value")
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                failures.append(f"{load}: figure {name} is missing from {path}")
            else:
                values[name] = float(value)
        if len(values) == len(FIGURES):
            values["cells_mw"] = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
            if values["cells_mw"] <= 0.0 or values["workload_ns"] <= 0.0:
                failures.append(f"{load}: standard-cell power {values['cells_mw']:.4f} mW over "
                                f"{values['workload_ns']:.0f} ns cannot be judged")
            else:
                rows[load] = dict(values, test=test)

    lines = [f"Standard-cell power from the sign-off power check, one run of the testbench each, in {folder}",
             f"Window {window}, configured in {sys.argv[2]}", ""]
    lines.append(f"{'load':<8} {'bench run':<14} {'length ns':>12} {'total mW':>10} {'macro mW':>10} "
                 f"{'pad mW':>8} {'cells mW':>10}")
    for load, test in RUNS:
        if load in rows:
            row = rows[load]
            lines.append(f"{load:<8} {'test=' + test:<14} {row['workload_ns']:>12.0f} {row['power_mw']:>10.3f} "
                         f"{row['macro_power_mw']:>10.3f} {row['pad_power_mw']:>8.3f} {row['cells_mw']:>10.3f}")
        else:
            lines.append(f"{load:<8} {'test=' + test:<14} {'missing':>12}")

    lines += ["", f"{'ratio':<14} {'cells':>8} {'limit':>8}"]
    for load, limit in LIMITS_PCT.items():
        if load in rows and "full" in rows:
            ratio = 100.0 * rows[load]["cells_mw"] / rows["full"]["cells_mw"]
            lines.append(f"{load + '/full':<14} {ratio:>7.1f}% {limit:>7.0f}%")
            if ratio > limit:
                failures.append(f"{load}/full standard-cell power is {ratio:.1f}%, over the limit of {limit:.0f}%")
        else:
            lines.append(f"{load + '/full':<14} {'missing':>8} {limit:>7.0f}%")
            failures.append(f"{load}/full cannot be formed")

    lines += ["", "runs"] + [f"  {source}" for source in sources]
    if notes:
        lines += ["", "notes of the power check"] + [f"  {note}" for note in notes]
    lines += [""] + [f"FAIL {failure}" for failure in failures] + ["PASS" if not failures else "FAIL"]

    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
