import csv
import math
import sys

# usage: ir_workload.py RAIL SCALE LIMIT_PCT GROUP_VOLTAGES.csv TOP_VOLTAGES.csv
SUPPLY_VOLTS = 1.2
REFERENCE_VOLTS = {"VDD": SUPPLY_VOLTS, "VSS": 0.0}

rail, scale, limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
paths = {"group": sys.argv[4], "top": sys.argv[5]}
problems = []


def worst_drop_pct(path):
    worst = None
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if not reader.fieldnames or "Voltage" not in reader.fieldnames:
                problems.append(f"no Voltage column in {path}")
                return None
            for row in reader:
                try:
                    if None in row or None in row.values():
                        raise ValueError
                    voltage = float(row["Voltage"])
                    if not math.isfinite(voltage):
                        raise ValueError
                except ValueError:
                    problems.append(f"unparsed line {reader.line_num} in {path}")
                    return None
                drop = abs(REFERENCE_VOLTS[rail] - voltage) / SUPPLY_VOLTS * 100
                worst = drop if worst is None else max(worst, drop)
    except (OSError, csv.Error) as error:
        problems.append(f"unreadable {path} ({error})")
        return None
    if worst is None:
        problems.append(f"no voltages in {path}")
    return worst


if rail not in REFERENCE_VOLTS:
    print(f"ir_workload: FAIL unknown rail {rail}")
    sys.exit(1)

drops = {level: worst_drop_pct(path) for level, path in paths.items()}
total = None if None in drops.values() else (drops["group"] + drops["top"]) * scale
if total is not None and total >= limit:
    problems.append("at or over the limit")


def shown(value):
    return "none" if value is None else f"{value:.3f}%"


verdict = "FAIL" if problems else "PASS"
print(f"ir_workload: {verdict} {rail} both levels {shown(total)} at {scale:g} times the power (limit {limit:g}%), "
      f"group {shown(drops['group'])} and top {shown(drops['top'])} at the workload's power"
      + "".join(f", {problem}" for problem in problems))
sys.exit(1 if problems else 0)
