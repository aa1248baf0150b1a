import json
import math
import sys
import tomllib

# usage: group_power.py TOP_CONFIG.toml MACRO GROUP_REPORT.json
config_path, macro, report_path = sys.argv[1], sys.argv[2], sys.argv[3]
problems = []


def milliwatts(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        return None
    return float(value)


# configured figure
configured = None
try:
    with open(config_path, "rb") as handle:
        power = tomllib.load(handle).get("power")
    macro_mw = power.get("macro_mw") if isinstance(power, dict) else None
    entry = macro_mw.get(macro) if isinstance(macro_mw, dict) else None
    configured = milliwatts(entry)
    if configured is None:
        problems.append(f"no power.macro_mw.{macro} in {config_path}" if entry is None else
                        f"power.macro_mw.{macro} = {entry!r} in {config_path} is not a power")
except (OSError, tomllib.TOMLDecodeError) as error:
    problems.append(f"unreadable {config_path} ({error})")

# measured figure
measured = None
try:
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures") if isinstance(report, dict) else None
    entry = figures.get("power_mw") if isinstance(figures, dict) else None
    measured = milliwatts(entry)
    if isinstance(report, dict) and report.get("name") != macro:
        problems.append(f"{report_path} is the report of {report.get('name')!r}, not of {macro}")
    elif measured is None:
        problems.append(f"no figures.power_mw in {report_path}" if entry is None else
                        f"figures.power_mw = {entry!r} in {report_path} is not a power")
except (OSError, ValueError) as error:
    problems.append(f"unreadable {report_path} ({error})")

if configured is not None and measured is not None and configured < measured:
    problems.append("configured below measured")


def shown(value):
    return "none" if value is None else f"{value:.3f} mW"


verdict = "FAIL" if problems else "PASS"
print(f"group_power: {verdict} {macro} configured {shown(configured)}, measured {shown(measured)}"
      + "".join(f", {problem}" for problem in problems))
sys.exit(1 if problems else 0)
